Top run 05: global route
========================

The known routing risks of the top are the band under the descriptor banks,
which carries the outer partitions' row and descriptor buses east and west
beside the banks' own pins, and the stem, which carries the 466 stream bits
down to the south pins. Global routing of run 05 (Metal2 to TopMetal1, with
0.50 of Metal2 held back, 0.30 of Metal3 and 0.15 above) ended with no
overflow on any layer:

=========  ==========  ========  ==========
Layer      Resources   Demand    Usage (%)
=========  ==========  ========  ==========
Metal2     345,734     122,941   35.6
Metal3     607,092     161,503   26.6
Metal4     590,382     132,607   22.5
Metal5     783,492     129,242   16.5
TopMetal1  108,740     7,335     6.8
Total      2,435,440   553,628   22.7
=========  ==========  ========  ==========

The first pass left 13 global cells over by one track, all of them vertical
congestion in the upper stem (x = 2686 to 2722 um, y = 1627 to 2102 um),
where the crossbar's lanes turn down toward the packetizer. Five extra
iterations cleared them::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 5/30
    Total          2435440        553628           22.73%             0 /  0 /  0

No cell under either bank was congested, so the 100 um band under each bank
holds its routes at this stage. Run 02, with the earlier clock tree, gave the
same totals; its few first-pass hot spots were at the junction of the band
and the stem above partition 2's north-west corner.

The flow's repair at global route left setup at +0.034 ns and inserted 14
hold buffers. With global-route parasitics the worst path is ``bf_ready`` into
the packetizer's output buffer at -0.002 ns (slow corner, flow constraints).
The routed result and detailed-route markers are in a later record.

The placement picture also shows the stem empty for its last 330 um above the
south pins. The packetizer's output flops sit where the stream's wires from
the band and to the pins balance, not at the pins as the floorplan intends;
this costs no slack at present and is left open.
