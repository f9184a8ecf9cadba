# ---------------------------------------------------------------
# config_top_bad.mk  Top routing layer above its limit
# ---------------------------------------------------------------

export MAX_ROUTING_LAYER = M8
