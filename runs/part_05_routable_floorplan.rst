Partition floorplan: no net across a bank
==========================================

The global route of the partition ended with 2,508 overflowing edges, almost
all of them over the four banks. Most lay on upright edges over banks 2 and 3
in the west half of the column, where a bank leaves no capacity at all::

    violation type: Vertical congestion
        srcs: net:bank_write_data\[67\]
        comment: capacity:0 usage:1 overflow:1
        bbox = (115.2000, 1015.2000) - (122.4000, 1022.4000) on Layer -

Cause
-----

A bank leaves no upright track across it, so a net between two places on
opposite sides of a bank can only go round the east end of the column, up to
1,300 um further, and the router drew it straight across. Counted on the
placed database, 326 signal nets joined two such places: the south band under
bank 0, the two pin channels and the area above bank 3. The word logic was
spread over all of them (442 named cells of the write queue and 332 of the
word capture in the south band, 220 and 166 in the channels, 357 above
bank 3), and the read return registers of banks 2 and 3 sat above bank 3.
The word pins in the middle of the south edge drew the word logic under the
banks, and nothing kept the logic of one channel out of the others.

Fix
---

``flow/rdg_part/config_routable.mk`` takes the base settings and changes the
floorplan, the global placement and the repairs at global route.

* ``macro_place_routable.tcl`` starts the bank column at the south edge, so
  there are no rows under bank 0. The area above bank 3 grows by 120 um.
* ``pins_part_routable.tcl`` puts the word bus, in its order and LSB west,
  on the south edge under the east column at a 3.36 um pitch (x = 733.4 to
  1,119.8 um), in place of a 4.80 um pitch under the banks.
* ``fences_routable.tcl`` fences the global placement. The read return
  registers of each bank pair go to a 150 um square at the mouth of their
  channel, together with the logic that selects each bank's read address
  from its four element address generators. Every word register and the
  write logic in front of the banks go to a rectangle east of those squares,
  from 30 um above the south edge, at 2.5 times their cell area.
  ``unfence_routable.tcl`` removes the fences once global placement is done,
  because repair and clock buffers join no fence and legalization would push
  them out of it.
* With the overflow gone from the banks, the repairs at global route are
  turned on again (``SKIP_INCREMENTAL_REPAIR = 0``). Their incremental routes
  took seconds, against more than 12 minutes on the old congestion.

Three runs led there. Run A had the column, the pins and the fences, but the
word fence was an L round the lower read return square. The placer keeps a
group inside the bounding box of its region, so the word registers filled the
notch in front of the lower channel (69% density there) and the overflow
gathered at its mouth. Run B made each fence one rectangle and turned the
repairs on. Run C added the read address and write logic to the fences, since
the read addresses of banks 0 to 2 still crossed the banks in run B. Repair
buffers on those nets had been placed on the straight line from the
arbitration above bank 3 and legalized into the channels.

Results
-------

The following table compares the main run with the three runs. Overflow is
the router's total, and the count over the banks is that of the entries of
the congestion report. Clock latencies are taken at the slow corner on
placement parasitics, from the register and bank clock pins, as in the clock
tree record (``clock_report_routable.tcl`` on ``4_cts.odb``). Setup and hold
are the flow's report at global route.

=================================  ===========  ===========  ===========  ===========
Figure                             Main run     Run A        Run B        Run C
=================================  ===========  ===========  ===========  ===========
Nets across a bank, placed         326          46           50           36
Repairs at global route            no           no           yes          yes
Overflow                           2,508        133          99           0
Entries over the banks             2,385        3            38           0
Wirelength                         2,887 mm     3,230 mm     3,013 mm     2,989 mm
Setup WNS, slow                    -3.32 ns     -4.74 ns     0.00 ns      -0.03 ns
Setup TNS                          -689.5 ns    -1,299.8 ns  0.00 ns      -0.04 ns
Hold WNS, fast                     -0.98 ns     -0.86 ns     +0.05 ns     -0.20 ns
core_clk latency                   2.26-2.81    1.95-2.57    1.85-2.37    2.32-2.89
core_clk skew (target 0.55 ns)     0.555 ns     0.615 ns     0.512 ns     0.561 ns
word_clk latency                   2.02-2.47    1.15-1.38    1.22-1.38    1.20-1.39
word_clk skew (target 0.45 ns)     0.449 ns     0.232 ns     0.153 ns     0.190 ns
B_CLK before first capture flop    0.01-0.18    0.07-0.37    0.02-0.20    0.02-0.26
Standard-cell area                 619,091 um2  609,609 um2  609,765 um2  623,986 um2
=================================  ===========  ===========  ===========  ===========

Latencies are in ns.

The placement picture of run C is ``runs/pictures/part_05_placed.png``. The
word logic fills the south end of the east column, the channels hold the
capture flops and little else, and the core logic fills the area above the
banks.

Run C routes globally without overflow. The longer wirelength of runs A to C
against the main run is the detour round the column that the main run's
router did not take. In runs A to C the word tree is 0.8 to 1.1 ns shorter
than before, because the word logic now sits together under its pins.

Run C still fails hold at a few bank input pins after the repairs at global
route, where the hold repair stops with RSZ-0064::

    g_element[12].u_address_gen.read_row[5] -> g_bank[0] B_ADDR[5]    -0.19 (hold)
    u_write_queue.g_entry[1].even[46]       -> g_bank[3] A_DIN[4]      -0.20 (hold)
    hold repair, final: WNS -0.193 ns, TNS -0.424 ns

The worst setup path is the known one from ``u_row_output.second_beat`` to
the read address of bank 0.

With the address selection and the write logic fenced at the mouths, the
short paths to the banks most likely lost the wire that had given them their
hold margin in run B. The read address of a bank has its long path through
the arbitration and its short path from ``read_row`` on the same pin, so a
hold buffer at the pin also costs setup.

Open
----

The detailed route was not run on any of the three. Run C has to have its
bank input hold paths mended before it is routed, for example with a delay
cell on the short branch from ``read_row`` ahead of the address selection,
and its core tree misses the 0.55 ns target by 11 ps (the main run by 5 ps).
Run B meets every timing and clock figure but leaves 99 overflowing edges at
the two channel mouths, where all pin nets of a pair leave the channel on
Metal3 and Metal5.

The word pins moved, so the top has to place each group's pins under the new
positions (x = 733.4 to 1,119.8 um from the partition's west edge) and
balance its word trees again to the shorter latency. The pin channels still
hold a few unfenced cells, and some repair buffers of the shared write
address nets were placed across banks 1 and 2 on the straight line between
the channels. The router took those nets round. The partition's views, the
floorplan check and the scan chain order were not looked at again.

Later
-----

Run C's settings became the partition's own in ``flow/rdg_part/config.mk``
(part_07), and its scripts dropped the ``_routable`` suffix: ``fences.tcl``,
``unfence.tcl``, ``macro_place.tcl``, ``pins_part.tcl`` and
``clock_report.tcl``.
