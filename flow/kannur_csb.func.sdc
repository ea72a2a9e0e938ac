# ============================================================================
# kannur_csb.func.sdc  Mission mode constraints
# ============================================================================

set ::csb_mode func
source [file join [file dirname [info script]] kannur_csb.sdc]
