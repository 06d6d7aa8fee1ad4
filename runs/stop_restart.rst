Stop-restart record
===================

The run
-------

``+test=stop_restart`` of the top-level bench (``tb/rdg_tb.sv``), on the RTL
of commit c2a3a47 and later (the RTL has not changed since), run by
``signoff run signoff/rdg_top.toml --only bench`` at a core clock of
8.333 ns. The same run is part of the bench check in ``make test``.

Eight lines of 192 rows are gathered one after another, each from one
aperture of 32 lanes on two groups. The word sources send without a break,
and the stream's ready is random. While each of the first six lines runs, the
two groups outside its aperture go down: for each, the bench asserts the
group's word reset, stops its word clock low one to three cycles later,
holds it stopped for 2.8 to 3.6 us, restarts it at a random phase, and
releases the reset two to five cycles after the restart. Groups 2 and 3 go
down during lines 0, 2 and 4, groups 0 and 1 during lines 1, 3 and 5, so
each word clock stops and restarts three times. STATUS is read 1.5 us into
each stop and after each line.

What was stopped and when
-------------------------

The bench's own record (``RECORD`` lines of the run's log). Stop is the time
at which the group's reset was asserted, restart the time at which its reset
was released, and phase the new clock's offset. The first line is the first
one bound to a shot after the restart in which the group takes part.

=====  ==========  ============  ==========  ==========  ====  =======
Group  Stop (ns)   Restart (ns)  Phase (ns)  First line  Rows  Result
=====  ==========  ============  ==========  ==========  ====  =======
2      23,561.2    27,106.6      10.39       1           192   intact
3      24,136.3    27,250.2      6.73        1           192   intact
0      31,260.8    34,912.4      11.17       2           192   intact
1      32,114.4    35,325.6      10.26       2           192   intact
2      38,915.7    42,132.6      5.18        3           192   intact
3      39,836.2    43,240.3      10.94       3           192   intact
1      47,511.2    50,422.5      6.70        4           192   intact
0      46,910.1    50,429.8      10.32       4           192   intact
2      54,829.9    58,388.6      7.32        5           192   intact
3      55,620.1    58,515.4      4.02        5           192   intact
1      63,235.1    66,101.0      1.19        6           192   intact
0      62,745.8    66,269.1      2.01        6           192   intact
=====  ==========  ============  ==========  ==========  ====  =======

Check results
-------------

The checker compares every beat of every line with the reference recurrence,
so a lost or misplaced sample in a running group fails the run. From the
run's log::

    CHECK stop-restart 12 restarts, 12 first lines intact, running groups clean: PASS
    CHECK DR-2 first shot after every word restart is signalled and bound: PASS
    CHECK DR-4 restarted pointers mark no group down: PASS
    BENCH PASS

The run takes about 66 us of simulated time, on the RTL only.
