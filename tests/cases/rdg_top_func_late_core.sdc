# ----------------------------------------------------------------------------
# rdg_top_func_late_core.sdc: functional constraints, core setup unmeetable
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] ../../constraints/rdg_top_func.sdc]

# More setup uncertainty than the core period leaves every core path short
set_clock_uncertainty -setup 9.0 [get_clocks core_clk]
