# ============================================================================
# ir_estimate.tcl  The flow's own estimate of grid drop, to compare grids
# ============================================================================

# Run through the flow's 'run' target (make ir-estimate). It reads IR_DB, a
# placed or routed database, and with IR_GRID set removes its supply wiring
# and builds the grid anew from that file (a variant of flow/pdn.tcl). The
# drop of VDD and VSS then comes from the grid analysis with the timer's power
# at the typical corner and default activity, which is not sign-off's power:
# on run r14 it gave 1.98% VDD where sign-off gave 3.07%, with the same worst
# nodes in the same order. Its figures compare grids on one placement; they
# are no sign-off result. Voltages go to IR_OUT.VDD.csv and IR_OUT.VSS.csv.

foreach lib [glob $::env(PLATFORM_DIR)/lib/NLDM/*VT_TT_nldm_2*.lib.gz] { read_liberty $lib }
foreach lib [glob $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_*.lib] { read_liberty $lib }
read_db $::env(IR_DB)
read_sdc $::env(IR_SDC)
set block [ord::get_db_block]
if {[info exists ::env(IR_GRID)] && $::env(IR_GRID) ne ""} {
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] { odb::dbSWire_destroy $swire }
    }
    source $::env(IR_GRID)
    pdngen
}
source $::env(LAYER_PARASITICS_FILE)
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach name {VDD VSS} {
    analyze_power_grid -net $name -voltage_file $::env(IR_OUT).$name.csv
}
