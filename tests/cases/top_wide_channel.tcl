# ----------------------------------------------------------------------------
# top_wide_channel.tcl: partition 0 moved 20 um west
# ----------------------------------------------------------------------------

# Widens the plain channel between partitions 0 and 1 to about 50 um
set part  [[ord::get_db_block] findInst u_part0]
set shift [ord::microns_to_dbu 20.0]
lassign [$part getLocation] x y

$part setPlacementStatus PLACED
$part setLocation [expr {$x - $shift}] $y
