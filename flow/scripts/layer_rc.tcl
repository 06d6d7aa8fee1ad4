# ----------------------------------------------------------------------------
# layer_rc.tcl: platform wire RC at sign-off's extraction corners
# ----------------------------------------------------------------------------

# Sign-off extracts with the platform's rules and scales capacitance by 1.12
# at the slow corner and 0.88 at the fast one (C_UNIT of its SPEF), while the
# platform's estimates are nominal. The partition's first routed run read
# -0.56 ns in the flow and -1.20 ns at sign-off on the same layout. Every
# capacitance of the platform's table is scaled here for the corner that
# times with it; a session without those corners keeps the nominal table.
# corner_report.tcl reads the same scales from here.
set ::signoff_c_scales {slow 1.12 fast 0.88}
set platform_rc $::env(PLATFORM_DIR)/setRC.tcl
source $platform_rc

set scales  $::signoff_c_scales
set channel [open $platform_rc]
set lines   [split [read $channel] "\n"]
close $channel

foreach name [sta::scenes] {
    if {![dict exists $scales $name]} {
        continue
    }
    foreach line $lines {
        if {[regexp {^(set_(?:layer|wire)_rc .*-capacitance )(\S+)(.*)$} $line -> head value tail]} {
            eval "$head[expr {$value * [dict get $scales $name]}]$tail -corner $name"
        }
    }
}
