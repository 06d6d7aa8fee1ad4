Partition: first whole sign-off run
===================================

The partition's bounded route of part_04_detailed_route was finished with
fill, written as 6_final.odb and 6_final.gds, and given to a whole
``signoff run signoff/rdg_part.toml`` on eight threads. It took 43 minutes,
most of them in the DRC deck. Its verdict::

    SIGNOFF FAIL rdg_part (not signed off): 21 passed; failed: antenna, drc,
    lvs, slack, clocks, electrical, record; open: routing

The following table lists every check with its result and figure.

===========  ======  ==============================================================
Check        Result  Figure
===========  ======  ==============================================================
lock         pass
design       pass
bench        pass    line_cycles 6,267
coverage     pass    100% of lines and branches
mutants      pass
gatesim      pass    all runs on the synthesized and final netlists
size         pass    26,322 synthesized cells
equiv, rtl   pass
structure    pass
crossings    pass    every crossing listed in the configuration
placement    pass    core 2.157 mm2, 620,360 um2 of cells, 56.7% utilization
macros       pass
grid         pass
parasitics   pass
power        pass    42.0 mW on the workload
ir           pass    0.11% on VDD and VSS (limit 2.0%)
corners      pass
sdc          pass
constrained  pass
exceptions   pass
routing      open    2,385 Metal4 shorts and 129 shorts to the grid
antenna      fail    6 nets, worst ratio 820.7 on Metal4
drc          fail    265 back-end markers (M4.b, M5.b, M4.e, V4.b, M5.e)
lvs          fail    1 short, VDD with VSS and a signal net
slack        fail    setup -4.65 ns, output setup -0.32 ns, hold -0.60 ns
clocks       fail    clock-pin slew 800 ps on 153 word registers (limit 150 ps)
electrical   fail    184 pins over the slew limit, 72 over the capacitance limit
record       fail    runs/signoff.csv has no row yet
===========  ======  ==============================================================

Every failing check traces back to the global route's overflow over the
banks. The setup and slew misses are nets taken round the column by the
detailed router after the repairs at global route were skipped, the shorts
and DRC markers lie over the bank column, and the antenna nets are the long
detours. The front-end and well rules of the deck found nothing. Each miss
stands in signoff/pending, and part_05_routable_floorplan is the floorplan
that the next pass starts from.
