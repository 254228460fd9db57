# =============================================================================
# bad_slice.mk : settings that break the routing layer target
# =============================================================================

export MAX_ROUTING_LAYER = M8
export SCAN_CHAIN_LIMIT  = 400
export SPARE_REACH       = 25.0
