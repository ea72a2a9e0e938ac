# ============================================================================
# kannur_csb.flow.sdc  Constraints for placement and repair
# ============================================================================

set ::csb_mode flow
source [file join [file dirname [info script]] kannur_csb.sdc]
