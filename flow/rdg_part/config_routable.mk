# ----------------------------------------------------------------------------
# config_routable.mk: partition settings with the routable floorplan
# ----------------------------------------------------------------------------

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export MACRO_PLACEMENT_TCL          = $(PROJECT)/flow/scripts/macro_place_routable.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT)/flow/scripts/fences_routable.tcl
export PRE_IO_PLACEMENT_TCL         = $(PROJECT)/flow/scripts/pins_part_routable.tcl
export POST_GLOBAL_PLACE_TCL        = $(PROJECT)/flow/scripts/unfence_routable.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# With the overflow gone from the banks the incremental routes are short
# again, so slew, setup and hold are repaired on the global route
export SKIP_INCREMENTAL_REPAIR      = 0
