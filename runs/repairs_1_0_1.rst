Repairs of release 1.0: shot binding, abort and word reset
===========================================================

Five faults of release 1.0 (commit 3b934b5) were repaired together in the
RTL of both levels, in one bus rule and in the top's shift-mode constraints.
Each level was then laid out once more (build_79b3e2f.rst), and after three
flow changes both signed off (build_28d3e03.rst). This record gives
each fault, the run that shows it and the run after the repair. Runs are the
testbench's, built with Verilator 5.046 as the testbench document gives,
unless the line says otherwise.

1 Group up at the line start
----------------------------

The line sequencer decided from its group_up, in the cycle in which the line
started, which groups needed no shot. Each partition decided between data
and error rows from its own group_up when line_start reached it, two cycles
later. A group whose status rose in between ran data rows on the shot base
that its core receiver kept from before its word reset. The sequencer now
sends line_abort, one cycle after line_start, to every participating
partition whose group was down at the start (commit 0545be5, kept in
5f510a9), so both decisions rest on the sequencer's reading.

The restart race of test=shot_binding sweeps group 0's sof from 100 ns
before the release of group 1's word reset to 60 ns after it. On the RTL of
release 1.0 it stopped at the step 12 ns before the release::

    166467.5 ns  line 51 done: tag 5 a0 0 rows 60 shot 172, group 1 errors from row 0
    190638.3 ns  ERROR line 52 stalled at depth 0 of 60

The line sent no row in 20 us. The waveform was not traced, so the stall is
not tied to the stale shot base by observation, only by the timing of the
step. After the repair all 41 steps pass, 26 on group 0's shot with group
1's lanes as error rows and 15 on the next shot on both groups.

2 ABORT in the starting cycle
-----------------------------

An abort_request in the cycle in which the shot set started the line reached
neither abort_after_start_q nor line_abort, so the line ran whole with data
rows and ERRORS bit 5 set. It now sets abort_after_start_q, and the line is
aborted in its next cycle as an out-of-range line is (commit 0545be5).
test=abort_race triggers a shot 150 to 185.5 ns after the ABORT's first flit
in 0.5 ns steps. On the RTL of release 1.0 it stopped at the step of
170.5 ns::

    182060.4 ns  ERROR line 41 tag 9 depth 0: lane 0 carries 10122 before the line was bound to a shot
    182060.4 ns  ERROR line 41 tag 9 depth 0: lane 16 carries 6238 before the line was bound to a shot

After the repair all 72 lines are error rows from their first row.

3 Two shots in one set
----------------------

With shots 200 ns apart and the groups of a line up to 100 ns apart, a late
group's pulse lies as near the other group's next shot as its own. A load
that ended between group 0's and group 1's pulses of one shot let group 1's
pulse open a set that group 0's next shot completed inside the 16-cycle
window. The shot train of test=shot_binding, at 200 ns with group 1 80 ns
behind, showed it on the RTL of release 1.0 at line 2::

    24781.1 ns  ERROR line 2 tag 2 depth 0: lane 16 (group 1 element 0 sample 0) carries 12825, expected 1861, matches shot 15 sample 0

The first repair formed sets from all groups' pulses in every state, so that
a set that opened during the load kept its late pulse (commit 0545be5). The
first design review of the repairs showed that such sets keep their phase but
never set it. When group 1 opened the first set, with group 0 idle and then
joining, after a restart of group 0, or after a core reset released 100 to
160 ns after a trigger, every later set paired group 1's shot k with group
0's shot k + 1. No window anchored on its first pulse can tell the two
pairings apart at 200 ns and 100 ns.

The repair that stands is a bus rule (commit 5f510a9). A group's shot starts
are at least 300 ns apart, so a pulse of the next shot reaches the core at
least 183 ns (22 cycles) after every pulse of this one, and no set of 16
cycles can hold two shots. The line sequencer keeps the set of release 1.0,
formed after the load. The shot train now runs at 300 ns with group 1 87 to
99 ns behind, and passes on the RTL of release 1.0 and on the repaired RTL
(30 of 30 lines on one shot). The window and the shot skew Q of the
acceptance rule are unchanged. The reference model's shot_set binds both
groups to the next shot at 36 cycles and gave the two-shot binding at 24.

=====================================  ===================  ===================
Run                                    RTL of 3b934b5       RTL of 5f510a9
=====================================  ===================  ===================
shot train, 200 ns, group 1 80 ns      fails, line 2        outside rule 5
shot train, 300 ns, group 1 87-99 ns   30 of 30             30 of 30
restart race, 41 steps                 fails at -12 ns      41 of 41
abort race, 72 steps                   fails at 170.5 ns    72 of 72
the nine runs of release 1.0           pass                 pass
=====================================  ===================  ===================

4 Held shot base cleared by the word reset
------------------------------------------

rdg_word_pointer reset shot_base_hold, so a word reset asserted while the
core half loaded shot_base on a rising request cleared it asynchronously to
core_clk, in the cycle in which it could be sampled. The group's status
falls in the partition before line_start can reach it, so no line used the
cleared base, and no run shows the fault at the ports. The register now
keeps its value through the reset (commit 178935b). checks/held_registers.py
finds every held crossing register that the sign-off configurations name in
the RTL elaborated by Yosys and fails any with a reset. On the RTL of release
1.0's word pointer (make checks-held-fails)::

    PASS  u_word_pointer.shot_base_hold: registers found ($aldff)
    FAIL  u_word_pointer.shot_base_hold: no reset on its registers

On commit 2e15625 and later it passes at both levels, for the shot base and
for the ring request and response fields.

5 Shift-mode word ports in the flat check
-----------------------------------------

constraints/rdg_top_shift.sdc counted gN_word_data, gN_word_valid,
gN_word_sof and scan_in[5N] from at_mean_arrival of the group clock. The
top's sign-off, with no word register of its own, read that as the pin. The
flat timing check, over the partitions' netlists, took a partition word
register's clock pin 2.1 to 2.5 ns behind the top's pin, so its shift-mode
hold on these ports started about 2.3 ns later than the tester may change
them. They now count from the clock at the pin, as in the functional mode
(commit 552fba1). The flat check of the build of commit 28d3e03 reads them
so and meets their hold by 39 ps (build_28d3e03.rst, section 5).
