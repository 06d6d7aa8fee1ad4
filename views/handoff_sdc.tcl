# ----------------------------------------------------------------------------
# handoff_sdc.tcl: one mode's constraints written out as plain SDC
# ----------------------------------------------------------------------------
# The constraints count port budgets from the register nearest the mean clock
# arrival, which only a session with the built tree can find. They are read
# here with every sign-off corner loaded, so that one register serves all
# corners, and written back with that register's clock pin as the reference.

set libraries $env(VIEWS_LIBS)
set spefs     $env(VIEWS_SPEFS)

define_corners {*}[dict keys $libraries]
dict for {corner files} $libraries {
    foreach file $files {
        read_liberty -corner $corner $file
    }
}
read_db $env(VIEWS_ODB)
dict for {corner spef} $spefs {
    read_spef -corner $corner $spef
}

set ::clock_tree_built 1
read_sdc $env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Mean register arrival of each clock at each corner, for the header
set means [open $env(VIEWS_MEANS) w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts -nonewline $means "$name "
    puts $means [join [lmap corner [dict keys $spefs] {format "%s %.3f" $corner [mean_clock_arrival $name $corner]}] " "]
}
close $means

write_sdc -no_timestamp $env(VIEWS_OUTPUT)
