# ============================================================================
# config.mk  Flow settings of the bad floorplan case
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))../../../flow/config.mk

# Signals allowed up to M9, against the specification's M7
export MAX_ROUTING_LAYER = M9
