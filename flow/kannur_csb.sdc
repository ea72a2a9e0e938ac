# ============================================================================
# kannur_csb.sdc  Clocks, port budgets and exceptions (ps, fF)
# ============================================================================

# The mode wrappers set csb_mode. The flow reads this file directly and
# takes its mode from the environment.
if {![info exists ::csb_mode]} {
    if {[info exists ::env(CSB_SDC_MODE)]} {
        set ::csb_mode $::env(CSB_SDC_MODE)
    } else {
        set ::csb_mode func
    }
}

# ============================================================================
# Clocks
# ============================================================================

if {$::csb_mode in {func flow}} {
    set core_period 941
    set reg_period  4000
} else {
    set core_period 10000
    set reg_period  10000
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg  -period $reg_period  [get_ports clk_reg]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ============================================================================
# Mode
# ============================================================================

# Scan enable is held in each sign-off mode: low for mission traffic, high for
# shift. The flow leaves it free at mission clocks, so that shift paths get
# hold repair too and no clock gate stops the clock.
switch $::csb_mode {
    func  { set_case_analysis 0 [get_ports scan_en] }
    shift { set_case_analysis 1 [get_ports scan_en] }
}

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only, so they carry a wider derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg  [at_mean_arrival clk_reg]

# Ingress and GMP counts, west
set_input_delay {*}$core -max 380 [get_ports {in_* gmp_*}]
set_input_delay {*}$core -min 0   [get_ports {in_* gmp_*}]

# Egress, east
set_output_delay {*}$core -max 470 [get_ports out_*]
set_output_delay {*}$core -min 0   [get_ports out_*]

# Phase codes, south
set_output_delay {*}$core -max 520 [get_ports tx_*]
set_output_delay {*}$core -min 0   [get_ports tx_*]

# Register port, north
set_input_delay  {*}$reg -max 1800 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay  {*}$reg -min 0    [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$reg -max 1800 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg -min 0    [get_ports {reg_ack reg_rdata*}]

# Scan ports, on the clock of their chain (chain 15 holds the clk_reg flops)
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                              scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                              scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core -max [expr {0.4 * $core_period}] $core_scan_in
set_input_delay  {*}$core -min 0                           $core_scan_in
set_output_delay {*}$core -max [expr {0.4 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0                           $core_scan_out
set_input_delay  {*}$reg  -max [expr {0.4 * $reg_period}]  [get_ports {scan_in[15]}]
set_input_delay  {*}$reg  -min 0                           [get_ports {scan_in[15]}]
set_output_delay {*}$reg  -max [expr {0.4 * $reg_period}]  [get_ports {scan_out[15]}]
set_output_delay {*}$reg  -min 0                           [get_ports {scan_out[15]}]

# Scan enable, timed only where it is free
if {$::csb_mode eq "flow"} {
    set_input_delay {*}$core -max [expr {0.4 * $core_period}] [get_ports scan_en]
    set_input_delay {*}$core -min 0                           [get_ports scan_en]
    set_input_delay {*}$reg  -max [expr {0.4 * $reg_period}]  [get_ports scan_en] -add_delay
    set_input_delay {*}$reg  -min 0                           [get_ports scan_en] -add_delay

    # Scan enable switches only while the clocks are stopped or shifting at
    # 100 MHz, and the sign-off modes hold it constant, so it has no setup
    # check at mission clocks. Its hold check stays.
    set_false_path -setup -from [get_ports scan_en]
}

# ============================================================================
# Crossings and resets
# ============================================================================

# clk_core and clk_reg are asynchronous. Every crossing goes through a two-flop
# synchronizer or is data held stable under a synchronized handshake, so the
# paths are bounded to one core period and have no hold requirement.
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_max_delay -ignore_clock_latency 941 -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]

# The reset pins are asserted asynchronously and released through a two-flop
# synchronizer in their own domain, so they are bounded the same way.
set_max_delay -ignore_clock_latency 941 -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
