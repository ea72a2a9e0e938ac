# ============================================================================
# kannur_csb.shift.sdc  Scan shift mode constraints
# ============================================================================

set ::csb_mode shift
source [file join [file dirname [info script]] kannur_csb.sdc]
