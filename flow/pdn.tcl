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

# Rails on M1 and M2, straps on M5 and M6 over the cells, and block pins on
# M9. M7 is left to signals and only carries vias.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4   -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4   -offset 0.513
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 17.28 -offset 4.32

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run east-west, so M6 reaches the mesh through stacks up to
# M9. One cut pitch serves every cut of the stack, and V8 (0.040 um cuts,
# 0.057 um apart) needs at least 0.097, so the stack takes the mesh's 0.114.
# At 0.078 the sign-off DRC of run r12 found 47,495 V8 spacing markers.
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Top mesh
# ============================================================================

# M8 is a grid of its own: inside the core grid, pdngen looks for M6 to
# cross M8 and reports every M6 strap as an unrepaired channel.
define_pdn_grid -name mesh -voltage_domains CORE

add_pdn_stripe -grid mesh -layer M8 -width 1.6 -spacing 1.6 -pitch 17.28 -offset 4.32
add_pdn_stripe -grid mesh -layer M9 -width 1.6 -spacing 1.6 -pitch 17.28 -offset 4.32

add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114}

# ============================================================================
# Macros
# ============================================================================

# The register files have their supply on M4 bars across the whole macro.
# Their own M5 straps drop a via on every bar and join the core M6 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro \
    -cells {fakeregfile_128x64 fakeregfile_64x64} -halo {2.16 2.16 2.16 2.16}

add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3

add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
