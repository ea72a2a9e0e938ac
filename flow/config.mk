# ============================================================================
# config.mk  ORFS settings of the kannur_csb block
# ============================================================================

export DESIGN_NAME     = kannur_csb
export DESIGN_NICKNAME = kannur_csb
export PLATFORM        = asap7

export CSB_FLOW_DIR   := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

ifeq ($(strip $(VERILOG_FILES)),)
  $(error VERILOG_FILES is empty: run the flow through the Makefile at the top of the tree)
endif

# ============================================================================
# Libraries and macros
# ============================================================================

export ASAP7_USE_VT    = LVT RVT SLVT

MACRO_MASTERS          = fakeregfile_128x64 fakeregfile_64x64
MACRO_LIBS             = $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)
export ADDITIONAL_LEFS = $(foreach master,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS = $(MACRO_LIBS)

export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

export LAYER_PARASITICS_FILE = $(CSB_FLOW_DIR)/layer_rc.tcl

# ============================================================================
# Synthesis
# ============================================================================

export SYNTH_HDL_FRONTEND     = slang
export CORNER                 = WC
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 941
export SDC_FILE               = $(CSB_FLOW_DIR)/kannur_csb.sdc
export CSB_SDC_MODE           = flow

# Two lanes give the cell count nearest the planned 50,000
export VERILOG_TOP_PARAMS     = LOOP_LANES 2

# ============================================================================
# Floorplan
# ============================================================================

# Outline of the full block, from 'make derive-outline' on the floorplan of
# the frozen netlist with scan flops in: the 2:1 rectangle of whole row pairs
# whose core less keep-out the cells and macros fill to 51%. The reduced
# outline keeps this frame and raises the lower edge by the strip, which must
# stay a multiple of 8.64 um so that rows and the M2 to M9 tracks keep their
# grid; one unit removes about 6% of the free area, the nearest to 7%.
export OUTLINE      ?= full
export BLOCK_WIDTH   = 322.92
export BLOCK_HEIGHT  = 161.46
export BLOCK_MARGIN  = 1.08
export STRIP_HEIGHT  = 8.64

BLOCK_BOTTOM     = $(if $(filter reduced,$(OUTLINE)),$(STRIP_HEIGHT),0)
export DIE_AREA  = $(shell awk 'BEGIN { printf "0 %.3f %.3f %.3f", $(BLOCK_BOTTOM), $(BLOCK_WIDTH), $(BLOCK_HEIGHT) }')
export CORE_AREA = $(shell awk 'BEGIN { m = $(BLOCK_MARGIN); printf "%.3f %.3f %.3f %.3f", m, $(BLOCK_BOTTOM) + m, $(BLOCK_WIDTH) - m, $(BLOCK_HEIGHT) - m }')

export FLOORPLAN_UTILIZATION = 51

export FOOTPRINT_TCL       = $(CSB_FLOW_DIR)/footprint.tcl
export MACRO_PLACEMENT_TCL = $(CSB_FLOW_DIR)/macros.tcl
export MACRO_HALO          = 2.16
export MACRO_PLACE_HALO    = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export POST_FLOORPLAN_TCL  = $(CSB_FLOW_DIR)/scan_swap.tcl
export PDN_TCL             = $(CSB_FLOW_DIR)/pdn.tcl

# The reduced outline copies its pins from the full outline's floorplan
ifeq ($(OUTLINE),reduced)
  export FOOTPRINT_TCL      = $(abspath $(CSB_FLOW_DIR)/../eco/reduced_footprint.tcl)
  export FULL_FLOORPLAN_DB ?= $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/full/2_floorplan.odb
endif

# ============================================================================
# Placement
# ============================================================================

# One site of padding on each side of every cell spreads the pin-dense
# selects of the register file and calendar: on the same floorplan it took
# the densest 10.8 um bin from 17.5 to 14.6 pins per um2. The reduced
# outline's padded cells need a density of 0.61 (run r13c), so its target is
# raised.
export PLACE_DENSITY                      = $(if $(filter reduced,$(OUTLINE)),0.65,0.60)
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1
export GPL_ROUTABILITY_DRIVEN             = 1
export PRE_GLOBAL_PLACE_TCL               = $(CSB_FLOW_DIR)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL              = $(CSB_FLOW_DIR)/post_global_place.tcl

# Slew is repaired to 80% of its limit, since routed wires added up to 12.5%
# to the slew that global-route parasitics gave in run r12
export SLEW_MARGIN                        = 20

# Chains per clock, in the order of the scan ports
export SCAN_CHAINS    = clk_core 15 clk_reg 1
export SCAN_END_AVOID = sync

# ============================================================================
# Clock tree
# ============================================================================

export PRE_CTS_TCL            = $(CSB_FLOW_DIR)/pre_cts.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(CSB_FLOW_DIR)/post_cts.tcl
export CSB_SDC_FILE           = $(CSB_FLOW_DIR)/kannur_csb.sdc
# Setup margin over the shift from estimated to routed parasitics measured
# in run r12 on the store's read data (35.8 ps). Hold keeps r12's margin: 20
# ps found 15,796 endpoints, and over 7,000 buffers had not repaired them.
export SETUP_SLACK_MARGIN     = 35
export HOLD_SLACK_MARGIN      = 10

# The stage reports time every path from the ports, and scan enable, free in
# the flow's constraints, reaches the clock gates: at 100,000 cells each
# stage's report took about seven minutes. signoff reports the final figures.
export SKIP_REPORT_METRICS    = 1

# ============================================================================
# Routing
# ============================================================================

export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export PRE_GLOBAL_ROUTE_TCL  = $(CSB_FLOW_DIR)/pre_global_route.tcl

# ============================================================================
# Finishing
# ============================================================================

export GDS_ALLOW_EMPTY = fake.*

# ============================================================================
# Checks
# ============================================================================

# Inputs bounded by set_max_delay alone, with no input delay
export ASYNC_INPUTS = rst_core_n rst_reg_n

# ============================================================================
# Reduced outline
# ============================================================================

# Global routing of the reduced outline runs its own hook, which sources the
# flow's and leaves out the setup repair's closing Vt swap (the hook gives
# the measurement). Its detailed routing runs a hook that takes the clock
# tree's non-default rules off first and keeps vias off the keep-out's west
# edge while the router runs (the hook gives the reasons). This section lies outside every stage's settings, so
# that the full outline's stamps stand; the Makefile adds the hook to the
# reduced outline's global-route and route inputs instead.
#
# Its scan chains keep the full outline's order, which the Makefile writes
# from the full outline's tree (eco/scan_order.tcl). Its own hooks stitch
# them before global placement, and the tree stage leaves them as they are.
ifeq ($(OUTLINE),reduced)
  export PRE_GLOBAL_PLACE_TCL  = $(abspath $(CSB_FLOW_DIR)/../eco/reduced_pre_global_place.tcl)
  export POST_GLOBAL_PLACE_TCL = $(abspath $(CSB_FLOW_DIR)/../eco/reduced_post_global_place.tcl)
  export PRE_GLOBAL_ROUTE_TCL  = $(abspath $(CSB_FLOW_DIR)/../eco/reduced_global_route.tcl)
  export PRE_DETAIL_ROUTE_TCL  = $(abspath $(CSB_FLOW_DIR)/../eco/reduced_detail_route.tcl)
  export POST_DETAIL_ROUTE_TCL = $(abspath $(CSB_FLOW_DIR)/../eco/reduced_detail_route_post.tcl)
  export SCAN_ORDER            = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/reduced/scan_order.txt
endif
