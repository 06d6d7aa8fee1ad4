Top run 06: fixes of the partial sign-off, routed
=================================================

Run 06 rebuilt the top from synthesis on the same early partition views as
run 05, with the fixes that run 05's partial sign-off called for: the
descriptor banks clocked 0.5 ns ahead of the top's median register rather
than 3 ns ahead of their capture flops, a hold margin of 0.10 ns, the reset
synchronizer timed for hold in the flow, the ring clock's leaves split into
groups of eight, and slew and capacitance margins of 20%.

The detailed route converged to no marker, and the flow's antenna check found
no net over the rule after its repair::

    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The following table compares the final reports of runs 05 and 06. Both load
the slow and fast corners in one session with the flow's constraints.

=====================================  ==========  ==========
Figure                                 Run 05      Run 06
=====================================  ==========  ==========
Setup, worst slack (ns)                +0.019      +0.214
Setup, total negative slack (ns)       0.00        0.00
Hold, worst slack (ns)                 -0.037      -0.028
Router markers                         0           0
Standard cells, fill excluded          34,932      35,137
Standard-cell area (um2)               591,485     594,853
=====================================  ==========  ==========

The top remains over its 34,000-cell ceiling, now by 1,137 cells, of which
6,447 are timing repair buffers and 1,501 antenna diodes. It was built on
views of the partition's clock-tree database, so it has no GDS, and a partial
sign-off run on it was started when this record was written; its result is
not recorded here.
