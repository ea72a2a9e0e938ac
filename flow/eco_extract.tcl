# ============================================================================
# eco_extract.tcl  Parasitics of the routed database for the ECO's repair
# ============================================================================

# Run through the flow's 'run' target ahead of flow/eco.tcl (make eco). It
# reads ECO_DB, extracts with the platform's rules and writes ECO_SPEF, and
# writes no database: extraction changes the wires that a database written
# afterwards carries, which made the router's first pass on run r14's routed
# block report 2,127,017 violations at 30% where the block as routed gives
# 1,216 (record of run r14, section 7).

# Liberty gives the units that the SPEF is written in
foreach lib $::env(SLOW_LIB_FILES) { read_liberty $lib }
read_db $::env(ECO_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
puts "ECO: parasitics written to $::env(ECO_SPEF), database left unwritten"
