# ============================================================================
# grid_only.tcl  Floorplan with its grid, macros and taps alone
# ============================================================================

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Unplaced cells sit at the origin and would hide the grid's own markers
set removed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} continue
    odb::dbInst_destroy $inst
    incr removed
}
puts "Grid only: $removed cells removed, [llength [$block getInsts]] kept"

write_db  $::env(GRID_RESULTS)/6_final.odb
write_def $::env(GRID_RESULTS)/6_final.def
write_verilog $::env(GRID_RESULTS)/1_2_yosys.v
