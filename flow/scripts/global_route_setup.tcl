# ----------------------------------------------------------------------------
# global_route_setup.tcl: repair, capacity and clock rules before routing
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design repair
# ----------------------------------------------------------------------------
# The repairs at global route are left out, so slew and capacitance are
# repaired here on the placement estimate. A buf_1 from the placement repair
# still drove the write address of all four banks at a 2 ns slew.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_design_helper
detailed_placement

# ----------------------------------------------------------------------------
# Layer capacity
# ----------------------------------------------------------------------------
# Metal2 and Metal3 keep 30% free for the detailed router, the upper layers
# 15%. They are set here rather than at the floorplan, so that the placer's
# routability estimate does not inflate the cells for them.
set_global_routing_layer_adjustment Metal2-Metal3 0.30
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.15

# ----------------------------------------------------------------------------
# Clock nets
# ----------------------------------------------------------------------------
# The tree builder gives its upper nets double spacing. The global router
# then ran 30 rounds for each of them before it dropped the rule, one net at
# a time, so they are routed at the default rule from the start.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# ----------------------------------------------------------------------------
# Incremental routes
# ----------------------------------------------------------------------------
# The stock script's later incremental routes carry no -allow_congestion and
# stop on the overflow left over the banks (GRT-0116), so every call gets it.
if {[info commands ::global_route_stock] eq ""} {
    rename ::global_route ::global_route_stock
    proc ::global_route {args} {
        ::global_route_stock -allow_congestion {*}$args
    }
}
