Partition detailed route: first attempt on an overflowing guide
===============================================================

The detailed route started from the global route of the previous record,
which still had 2,508 overflowing edges over the banks. It was stopped in its
fourth round, because the violations fell by only a tenth from one round to
the next::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 16945 violations.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 100% with 10769 violations.
    [INFO DRT-0195] Start 2nd optimization iteration.
        Completing 100% with 9767 violations.

The following table gives the violations after the second round by kind and
layer.

===============  ======  ======  ======  ======  ======
Kind             Metal2  Metal3  Metal4  Via4    Metal5
===============  ======  ======  ======  ======  ======
Short            4,036   143     2,239   0       174
Metal spacing    2,453   37      374     0       269
Cut spacing      0       0       0       40      0
===============  ======  ======  ======  ======  ======

Cause
-----

The shorts sit where the global route crossed the banks. Metal2 and Metal4
are the upright layers, and the banks leave almost none of them free, so the
router piles the crossing nets into the gaps at the bank ends and in the
pin channels. The first rounds took about four minutes each, so the default 64
rounds could have run for hours.

Fix
---

None within this pass. The route was started again with its rounds bounded
to 10 and one round of antenna repair, so that a layout, its GDS and the
partition views exist for the top and for a first whole sign-off run, which
then lists every failure. The same route then fell to 3,144 violations in its
fourth round, where the router's rip-up changes, so the first attempt was
stopped one round too early. It then settled near 2,850, of which 2,249 are
Metal4 shorts, the nets that the global route had drawn over the banks. The
counts of the bounded route follow by round.

=====  ======  ======  ======  ======  ======  ======
Round  0       1       2       3       4       5
Count  16,945  10,769  9,767   3,144   2,934   2,892
Round  6       7       8       9       10
Count  2,878   2,862   2,854   2,854   2,669
=====  ======  ======  ======  ======  ======  ======

The antenna repair then inserted 233 diodes, and the router ran again on the
nets that they touched. The remedy is still the floorplan change named in
the global route record, and until it is made the routed partition is not
clean.
