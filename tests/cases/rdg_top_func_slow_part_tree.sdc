# ----------------------------------------------------------------------------
# rdg_top_func_slow_part_tree.sdc: one partition's clock tree made late
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] ../../constraints/rdg_top_func.sdc]

# Every clock cell inside u_part1 a third slower puts its registers about
# 0.8 ns after the others
set_timing_derate -late 1.33 -clock -cell_delay [get_cells u_part1/*]
