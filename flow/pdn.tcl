# ============================================================================
# pdn.tcl  Power grid of kannur_csb
# ============================================================================

# Global connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# Rails on M1 and M2, straps on M5 and M6 over the cells, M7 straps at half
# the M9 pitch, and the mesh on M8 and M9, whose M9 straps are the block pins
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

# Offsets count from the core's lower edge, which the reduced outline raises
# by its strip; the east-west straps are moved back so that they keep their
# places, as the north-south ones do
set block [ord::get_db_block]
set strip [expr {[[$block getCoreArea] yMin] / double([$block getDbUnitsPerMicron]) - 1.08}]
set m6_offset [format %.3f [expr {fmod(0.513 - $strip + 54.0, 5.4)}]]
set m8_offset [format %.3f [expr {fmod(4.32 - $strip + 172.8, 17.28)}]]

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4   -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4   -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.656 -pitch 8.64  -offset 4.32
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 17.28 -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 17.28 -offset 4.32

# M6 and M8 both run east-west, so M6 reaches the mesh through M7 straps of
# 0.544 um, the widest that M7 allows, every other pair under the M9 straps.
# Stacks of 1.6 um pads from M6 to M9 broke the M7 width limit. The cut pitches
# keep V6 and V8 arrays at their spacing rules. M7 at 8.64 um rather than
# 17.28: the macros draw 80% of the power, and with M7 at 17.28 their current
# crossed up to 8.6 um of 0.288 um M6 to reach it, which made run r14's worst
# VDD drop (3.07%, at a macro's supply); flow/ir_estimate.tcl on r14's cells
# gives 1.98% there and 1.29% with this pitch (see the specification, Floorplan
# and power).
# One V1 cut every 0.54 um along the rails: a cut at every 0.036 um made 4.4
# million fixed shapes, which held a third of the detailed router's memory
# in run r12, while the M1 and M2 rails stay coupled at this pitch
add_pdn_connect -grid core -layers {M1 M2} -cut_pitch {0.54 0.54}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Macros
# ============================================================================

# The register files have their supply on M4 bars across the whole macro.
# Their own M5 straps drop a via on every bar and join the core M6 straps.
# The halo clears the core straps beside the macros' pin edges only. Above and
# below a macro the core straps run up to its edge, because the rows there
# start within the halo and their rails would otherwise have no strap over the
# whole width of the store: run r12's worst drop lay on such a rail.
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells {fakeregfile_128x64 fakeregfile_64x64} -halo {2.16 0 2.16 0}

add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
