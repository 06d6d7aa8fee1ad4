# ----------------------------------------------------------------------------
# grt_repair.tcl: setup and hold repair after the antenna repair of global route
# ----------------------------------------------------------------------------
# The stock stage repairs timing, then repairs antennas with jumpers and
# diodes, which moved some routes after the timing repair: a read return path
# then missed setup by 0.48 ns on a 470 um wire from a weak gate. This runs
# one more round on the final guides. Hold misses that the stock repair leaves
# (RSZ-0064) are mended by delay cells on the branch of the short path that
# has setup slack to spare, rather than at the endpoint, whose long path can't
# afford them: a bank's read address pin has the arbitration's long path and
# the address generator's short path on one net.

set ::hold_target   0.05
set ::setup_reserve 0.30

proc grt_repair_report {what} {
    utl::info FLW 980 [format "%s: setup %.3f ns, hold %.3f ns" $what \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
}

# Each hold path still under the target gets one delay cell ahead of the
# input pin on its path whose worst setup slack is largest, if that slack can
# carry the cell at the slow corner with a reserve
proc grt_repair_hold_branches {} {
    # The paths go stale once the timing updates, so they are read as names
    # first, and every choice is made before the first cell goes in
    set paths {}
    foreach path [find_timing_paths -path_delay min -slack_max $::hold_target \
                      -group_path_count 200 -endpoint_path_count 1] {
        set pins {}
        foreach point [lrange [get_property $path points] 1 end-1] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] eq "input"} {
                lappend pins [get_full_name $pin]
            }
        }
        lappend paths [list [get_full_name [get_property $path endpoint]] [get_property $path slack] $pins]
    }

    # Slack queries update the timing, so they wait until every path is read
    set chosen {}
    foreach entry $paths {
        lassign $entry end slack pins
        set best      ""
        set best_free -1e9
        foreach name $pins {
            set free [get_property [sta::find_pin $name] slack_max]
            if {$free > $best_free} {
                set best      $name
                set best_free $free
            }
        }
        # A delay gate gives about 0.25 ns at the fast corner and up to
        # 0.75 ns at the slow one; a small buffer a fifth of that
        if {$best eq "" || $best_free < $::setup_reserve + 0.2} {
            utl::warn FLW 981 [format "%s: hold %.3f ns, no branch with setup to spare" $end $slack]
            continue
        }
        if {[dict exists $chosen $best]} {
            continue
        }
        set need [expr {$::hold_target - $slack}]
        set cell [expr {$need > 0.06 && $best_free > $::setup_reserve + 0.75 ? "sg13g2_dlygate4sd3_1" : "sg13g2_buf_1"}]
        dict set chosen $best [list $cell $end $slack $best_free]
    }

    set block [ord::get_db_block]
    dict for {name entry} $chosen {
        lassign $entry cell end slack free
        set pin [sta::find_pin $name]
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
        insert_buffer -buffer_cell $cell -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name hold_branch_buf -net_name hold_branch_net
        utl::info FLW 982 [format "%s: hold %.3f ns, %s ahead of %s (setup %.3f ns)" \
            $end $slack $cell $name $free]
    }
    return [dict size $chosen]
}

estimate_parasitics -global_routing
grt_repair_report "After the antenna repair"

global_route -start_incremental
repair_design_helper
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -verbose
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
foreach round {1 2 3} {
    estimate_parasitics -global_routing
    if {[grt_repair_hold_branches] == 0} {
        break
    }
}
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_grt_repair.rpt

estimate_parasitics -global_routing
grt_repair_report "After the last repair"
check_antennas -report_file $::env(REPORTS_DIR)/grt_repair_antennas.log
