# ============================================================================
# kannur_csb.views.sdc  Mission constraints for the timing models
# ============================================================================

# write_timing_model counts an input's driving cell into every arc from the
# port, the clock ports' included, and the top adds its own driver again, so
# the models are written with set_driving_cell left out.
set ::csb_mode func
rename set_driving_cell csb_set_driving_cell
proc set_driving_cell {args} {}
try {
    source [file join [file dirname [info script]] kannur_csb.sdc]
} finally {
    rename set_driving_cell {}
    rename csb_set_driving_cell set_driving_cell
}
