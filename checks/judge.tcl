# ----------------------------------------------------------------------------
# judge.tcl: PASS and FAIL lines of the project's own Tcl checks
# ----------------------------------------------------------------------------
# A check sets ::check_label before it sources this file. Each item prints
# one line; finish prints the verdict line that checks.mk looks for and exits
# with 1 when any item failed.

set ::failures 0

proc judge {ok what} {
    if {$ok} {
        puts "PASS  $what"
    } else {
        puts "FAIL  $what"
        incr ::failures
    }
}

proc finish {} {
    if {$::failures} {
        puts "$::check_label: $::failures failed"
        exit 1
    }
    puts "$::check_label: all passed"
    exit 0
}
