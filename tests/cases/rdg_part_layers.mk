# ----------------------------------------------------------------------------
# rdg_part_layers.mk: partition settings that route into TopMetal1
# ----------------------------------------------------------------------------

# The floorplan check must refuse these: TopMetal1 carries the partition's
# supply pins and the top's joins to them, so signals stop at Metal5.
export FLOORPLAN_UTILIZATION = 52
export MIN_ROUTING_LAYER     = Metal2
export MAX_ROUTING_LAYER     = TopMetal1
