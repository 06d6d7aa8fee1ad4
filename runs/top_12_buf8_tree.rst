Top run 16: a clock tree of sg13g2_buf_8
========================================

The release build's top grew by 23.2% from its scan netlist to sign-off,
and 53,991 um2 of that is its clock tree, 1,110 of whose 1,448 cells are
sg13g2_buf_16 (release record, section 3). The top's tree is built with the
flow's default buffer list, which holds buf_16 alone, where the partition's
is limited to sg13g2_buf_8. Run 16 builds the top's tree from buf_8 and
judges it through global route, the repair round, sign-off and the flat
checks.

Set-up
------

The run repeats the release build of commit 3b934b5 from the top's placed
database, with ``CTS_BUF_LIST=sg13g2_buf_8`` given on the make command line
(flow variant buf8, then eco) on four threads, on the release build's
partition (views of its rounds eco2 and eco). The top's configuration in the
repository is unchanged. Its placement was rebuilt and came out the same
file as the release build's (3_5_place_dp.odb, sha1 26c38d2a349924a2a53d).

Results
-------

The table sets run 16 beside the release build's top at each step. Slack is
in ns, area is the standard-cell area in um2 without banks and partitions
(runs/area_by_kind.tcl), and the clock figures are the repair round's
arrivals on sign-off's parasitics (FLW-0982).

=======================================  ===================  ===================
Step                                     Release build        Run 16
=======================================  ===================  ===================
tree, clock cells                        1,448, 53,991 um2    1,447, 29,522 um2
tree, hold buffers                       822                  818
global route, overflow                   0                    0
global route, worst setup                -0.01                +0.01
global route, area                       682,067              657,782
routed, at sign-off's corners            +0.160 / +0.039      -0.181 / +0.039
repair round, cells / nets rerouted      94 / 182             106 / 205
repaired, at sign-off's corners          +0.223 / +0.107      +0.151 / +0.096
top registers' median                    4.113                4.340
partition registers                      3.875 to 4.234       4.111 to 4.470
area after the repair round              684,969              661,057
growth from the scan netlist             23.2%                18.9%
sign-off, setup / hold                   +0.223 / +0.107      +0.151 / +0.096
sign-off, power at test=workload         198.9 mW             187.8 mW
=======================================  ===================  ===================

``signoff run signoff/rdg_top.toml`` on run 16 passed 30 of its 31 checks.
The one that failed is the record check, because the area and power differ
from the release figures in runs/signoff.csv by more than its tolerance::

    SIGNOFF FAIL rdg_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults
    cell_area_um2 fail 6.6106e+05, recorded as 6.8497e+05 (within 1.37e+04)
    power_mw fail 187.78, recorded as 198.91 (within 3.98)

The buf_8 tree takes 24,469 um2 off the tree and 23,912 um2 off the
finished top. The flat check on sign-off's parasitics of both levels
(``make -f checks/checks.mk checks-flat``, with the release build's
partition) fails it on two counts::

    note: core_clk     top      4986 sinks 3.929 to 4.284 ns
    note: core_clk     u_part2  3751 sinks 4.196 to 4.577 ns
    FAIL  core_clk     skew 0.648 ns, sinks 3.929 to 4.577 (target at most 0.6)
    FAIL  core_clk     setup worst slack   -0.059 ns at u_xbar.g_gather[0].u_gather.data_q[1][81]$_DFFE_PP_/D

The release build's top registers span 3.749 to 3.998 ns (0.249 ns), run
16's 3.929 to 4.284 ns (0.355 ns). With the weaker sink buffers the spread
of the top's own registers is about 0.1 ns wider, and the repair round,
which sets the partitions' clock pins against the top registers' median,
does not narrow it. The failing endpoint is a gather register of the top
that loads a partition's row data, so the path runs from a partition
register, clocked up to 4.577 ns, into a top register clocked earlier. The
path itself was not read. The word clock sinks are unchanged (2.131 to 2.499
ns), since the word tree stops at the partition pins.

Verdict
-------

The buf_8 tree was not adopted. It meets the area aim and saves 11 mW, but
it fails the flat core skew and flat setup, which the buf_16 tree passes. A mixed list (buf_8
at the sinks, buf_16 above them) or a tighter balance of the top's own
registers could keep both; neither was run.
