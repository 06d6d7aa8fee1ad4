# ----------------------------------------------------------------------------
# grt_margins.tcl: repair margins from global route on
# ----------------------------------------------------------------------------
# repair_design works on wire estimates that the routed layout exceeds on
# some long nets, where a weak gate then drives 130 to 260 fF at 1.4 to
# 2.4 ns of slew inside the library's limit of 2.5 ns: each such stage cost
# about a nanosecond on the worst routed paths of partition run 20 and top
# run 12. From global route on, GRT_CAP_MARGIN and GRT_SLEW_MARGIN (percent)
# take the place of CAP_MARGIN and SLEW_MARGIN. They are not set before the
# tree: at placement they moved the partition's tree arrivals 0.3 ns later at
# the 98th percentile, which the leaf balance met with 2,000 delay buffers
# (run 20's first tree step).
foreach {from to} {GRT_CAP_MARGIN CAP_MARGIN GRT_SLEW_MARGIN SLEW_MARGIN} {
    if {[env_var_exists_and_non_empty $from]} {
        set ::env($to) $::env($from)
    }
}
