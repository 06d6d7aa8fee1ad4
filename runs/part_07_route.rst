Partition runs 11 to 15: the routable floorplan routed, and repaired on the routed database
==========================================================================================

Run C of part_05 became the partition's own settings: the bank column on the
south edge, the word pins under the east column and the placement fences,
with the repairs at global route turned on and the detailed route no longer
bounded. Runs 11 to 15 took it to a signed-off layout; each is named by its
log under ``build/flow_part``.

Run 11: global route
--------------------

Global route ended with no overflow. The stock stage repairs timing, then
repairs antennas with 147 jumpers on 113 nets and a few diodes. That moved
routes after the timing repair, and the run ended at -0.478 ns of setup and
-0.049 ns of hold::

    g_bank[3].u_read_return.stage1_second_half D  -0.478 (setup)
        _37243_/Y (sg13g2_o21ai_1)  0.133 pF  slew 1.282  delay 1.038
    g_bank[0].u_bank.u_bank/B_ADDR[5]              -0.049 (hold)
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The o21ai_1 sat 470 um from its only load, a read return register fenced at
the mouth of its channel. The hold miss is at a bank's read address pin, whose
net carries both the arbitration's long path and the address generator's
short path: a hold cell at the pin costs the long path its setup, so the
stock repair stopped there.

Fix: ``flow/scripts/grt_repair.tcl`` (POST_GLOBAL_ROUTE_TCL) runs one more
round after the antenna repair: design repair, setup repair, hold repair, and
for a hold miss that is left, a delay cell ahead of the input pin on the
path whose worst setup slack is largest, that is on the short branch.

Run 12: detailed route
----------------------

With the hook, global route ended at +0.009 ns of setup and +0.050 ns of
hold. The detailed route converged to no marker in its fifth round and again
after two rounds of antenna repair, in 22 min 49 s on eight threads (the
bounded route of part_04 took 47 minutes and ended near 2,850)::

    [INFO DRT-0199]   Number of violations = 19453.
    [INFO DRT-0199]   Number of violations = 9153.
    [INFO DRT-0199]   Number of violations = 7878.
    [INFO DRT-0199]   Number of violations = 296.
    [INFO DRT-0199]   Number of violations = 0.
    ...
    [INFO ANT-0002] Found 0 net violations.

The flow's final report, on its nominal extraction, read -0.56 ns of setup
and +0.045 ns of hold. Sign-off on the same layout read -1.200 ns at the slow
corner with maximum RC, on 273 endpoints::

    fail setup/func/slow_1p08V_125C: -1.2002 ns, g_element[4].u_address_gen.reserved[0] to g_bank[0].u_bank.u_bank/B_ADDR[1]
        _30367_/Y (sg13g2_a22oi_1)  113.3 fF  slew 1.479  delay 1.231

Routing, antenna, LVS and the clock checks passed on that layout; slack and
electrical (ten pins over the slew limit, the worst 3.38 ns) failed.

Run 14: one repair round on the routed database
-----------------------------------------------

``flow/scripts/eco.tcl`` reads the routed database with sign-off's own slow
and fast parasitics of it, repairs design and timing, legalizes only the new
and resized cells, reroutes the nets that they touch, repairs antennas and
fills the rows again. Its first figure equals sign-off's::

    [INFO FLW-0990] Routed: setup -1.200 ns, hold 0.043 ns, setup TNS -97.25 ns
    [INFO FLW-0990] Repaired, before legalization: setup 0.060 ns, hold 0.050 ns, setup TNS 0.00 ns
    [INFO FLW-0991] 91 new or resized cells, 225 nets to route again

After the reroute, sign-off read -0.479 ns on 74 endpoints: the rerouted nets
came out longer than their placement estimate, and a gate on the eligibility
path drove about 270 um back to a fenced register. One o21ai_1 still drove
231 fF at 3.4 ns of slew, where the resizer had given up (RSZ-0075).

Fixes: two repair rounds, the first with a setup margin of 0.30 ns, the
second with 0.10 ns, each on sign-off's parasitics of the round before; and a
buf_8 beside every gate whose output slew is over 1.5 ns at the slow corner
(98 gates after run 14).

Run 15: word bus hold from the pin, and the two rounds
------------------------------------------------------

Sign-off keeps a clocked port's hold check, so the top may not cut hold on
the word bus in shift mode. There the top drives the bus straight from its
ports, with delays that count from the clock at the partition's word_clk pin.
The partition now repairs hold on the bus against a minimum delay of 0 from
the pin (its flow constraints) and is timed so in its shift mode, so that its
views carry no hold requirement on the bus. Run 15 restarted from the clock
tree with that constraint. At global route the branch repair placed three
delay cells and a buffer ahead of bank read address pins::

    [INFO FLW-0980] After the antenna repair: setup -0.521 ns, hold 0.050 ns
    [INFO FLW-0982] g_bank[0].u_bank.u_bank/B_ADDR[0]: hold -0.108 ns, sg13g2_dlygate4sd3_1 ahead of _30369_/B (setup 7.067 ns)
    [INFO FLW-0980] After the last repair: setup 0.002 ns, hold 0.042 ns

The detailed route converged to no marker again, and sign-off's extraction
read -1.098 ns of setup on the routed database. The three repair rounds of
``make part-eco`` then read, each from sign-off's parasitics of the round
before::

    round 1 (margin 0.30 ns)
    [INFO FLW-0990] Routed: setup -1.098 ns, hold 0.012 ns, setup TNS -73.55 ns
    [INFO FLW-0990] Repaired, before legalization: setup 0.258 ns, hold 0.050 ns, setup TNS 0.00 ns
    [INFO FLW-0991] 263 new or resized cells, 575 nets to route again
    round 2 (margin 0.10 ns)
    [INFO FLW-0990] Routed: setup -0.028 ns, hold -0.002 ns, setup TNS -0.03 ns
    [INFO FLW-0990] Repaired, before legalization: setup 0.112 ns, hold 0.052 ns, setup TNS 0.00 ns
    [INFO FLW-0991] 27 new or resized cells, 54 nets to route again
    round 3 (margin 0.10 ns)
    [INFO FLW-0990] Routed: setup -1.024 ns, hold 0.052 ns, setup TNS -5.61 ns
    [INFO FLW-0990] Repaired, before legalization: setup 0.141 ns, hold 0.052 ns, setup TNS 0.00 ns
    [INFO FLW-0991] 9 new or resized cells, 21 nets to route again

Round 2's reroute and antenna repair lengthened the nets into one clock
gate's enable (16 endpoints behind it), which is why there is a third round.
Each round's detailed route ended with no marker and no antenna violation.

Run 16: the release build
-------------------------

``make -j2 -k signoff`` rebuilt the partition into an empty build folder, on
eight threads, from the flow inputs of commit b54ab7a (unchanged through
76a1a80). Every figure above repeated exactly: the global
route's FLW-0980 lines, the detailed route's marker counts and the three
repair rounds. Synthesis to the final report took 36 minutes, the three
rounds 30. The whole ``signoff run`` on flow variant eco::

    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          10 of 10 items passed
    PASS  drc          3 of 3 items passed, 2399 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rdg_part: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

=============================  ===================  ===================
Figure                         Run 12, routed       Run 16, sign-off
=============================  ===================  ===================
Setup, slow corner             -1.200 ns            +0.131 ns
Hold, fast corner              +0.043 ns (flow)     +0.053 ns
Worst slew, slow corner        3.38 ns              0.529 ns (bank B_ADDR[8])
Static IR drop, VDD / VSS                           0.135% / 0.097%
Power, test=workload (typ)                          40.52 mW
Placed cells / utilization                          35,790 / 57.2%
Wire length                                         2.398 m
Clock skew, all registers                           0.610 ns (slow corner)
=============================  ===================  ===================

Signoff judges the skew at the ports (0.157 ns core, 0.097 ns word, against
0.5); the 0.610 ns over all registers is its figure clock_skew_ns, which it
does not judge. The specification's 0.6 ns core skew is taken flat over all
five blocks by the project's own targets check, so the partition alone
already misses it by 10 ps.

The routed picture is ``runs/pictures/part_run16_routed.png``.
