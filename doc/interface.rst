=====================================
Jacaranda-RDG interface specification
=====================================

Jacaranda-RDG (module rdg_top) takes the word buses of four front-end groups,
sends depth rows to the beamformer on one valid/ready stream, and is controlled
from a register ring. This document gives what is seen at its ports and
registers. Internal formats and cycle behaviour are in the Jacaranda-RDG
specification, which is cited by section below.

1 Ports
=======

The ports of rdg_top are listed below. N is the group number, 0 to 3. Element
k of group N is global element 16N + k.

==================  ===  =====  ===========  =========================================================
Port                Dir  Width  Clock        Function
==================  ===  =====  ===========  =========================================================
core_clk            in   1                   core clock, 120 MHz
core_rst_n          in   1                   core reset, active low
gN_word_clk         in   1                   word clock of group N, 80 MHz, forwarded with the bus
gN_word_rst_n       in   1                   word reset of group N, active low
gN_word_data        in   112    gN_word_clk  eight 14-bit samples, sample k of the beat in bits
                                             14k+13:14k
gN_word_valid       in   1      gN_word_clk  beat valid
gN_word_sof         in   1      gN_word_clk  with gN_word_valid, beat 0 of the first sample of a shot
bf_data             out  466    core_clk     row beat (specification, section 4.5)
bf_valid            out  1      core_clk     beat valid
bf_ready            in   1      core_clk     the beamformer takes the beat
ring_clk            in   1                   ring clock, 25 MHz
ring_rst_n          in   1                   ring reset, active low
ring_in_data        in   16     ring_clk     flit (specification, section 4.6)
ring_in_valid       in   1      ring_clk     flit valid
ring_in_first       in   1      ring_clk     first flit of a message
ring_out_data       out  16     ring_clk     flit
ring_out_valid      out  1      ring_clk     flit valid
ring_out_first      out  1      ring_clk     first flit of a message
scan_en             in   1                   scan shift enable, 0 in functional mode
scan_mode           in   1                   scan mode, 0 in functional mode
scan_in             in   25                  chain inputs (specification, section 10)
scan_out            out  25                  chain outputs
==================  ===  =====  ===========  =========================================================

For timing, every input is driven by sg13g2_buf_4 and every output is loaded
with 10 fF.

2 Timing budgets
================

The port budgets are given below. Budgets of core ports are taken at the mean
register clock, because the beamformer's tree is balanced to the core clock.
Clock periods and uncertainties are in the specification, section 2.1.

=============================================  ==============  ================================
Ports                                          Clock           Budget
=============================================  ==============  ================================
gN_word_data, gN_word_valid, gN_word_sof       gN_word_clk     input 3.0 ns min, 5.5 ns max,
                                                               from the clock at the pin
bf_data, bf_valid                              core_clk        output 3.75 ns
bf_ready                                       core_clk        input 4.2 ns
ring_in_data, ring_in_valid, ring_in_first     ring_clk        input 16 ns
ring_out_data, ring_out_valid, ring_out_first  ring_clk        output 16 ns
scan_in, scan_out (shift mode)                 chain's clock   16 ns in and out, 40 ns period
core_rst_n, gN_word_rst_n, ring_rst_n          asynchronous    recovery and removal at every
                                                               flop that the reset reaches
=============================================  ==============  ================================

3 Resets
========

Every reset asserts asynchronously and must be held for at least 200 ns
(five ring cycles). The first edge at which a port takes a transfer after its
reset is released, and what each reset alone does, are given in the
specification, sections 2.2 and 7. While a domain is in reset its ports take
no transfer: beats on a word bus and flits on ring_in are ignored, bf_valid and
ring_out_valid are low, and bf_ready is ignored.

4 Word bus
==========

A group sends its samples on its word bus as follows.

1. A beat is taken on every rising edge of gN_word_clk at which gN_word_valid
   is high. One sample of the group's 16 elements takes two beats, beat 0 for
   elements 0 to 7 and beat 1 for elements 8 to 15.
2. A shot starts with gN_word_sof high on beat 0 of its first sample. Within a
   shot a beat is sent on every cycle, and gN_word_valid low ends the shot.
3. Between the last beat of a shot and the next gN_word_sof, gN_word_valid is
   low for at least two cycles. A bus that breaks this rule after a shot with
   an odd number of samples can lose samples of the new shot.
4. gN_word_sof after a beat 0 drops that half sample and starts the new shot.
5. Shot starts are at least 300 ns apart. A shot that starts sooner after the
   previous one may not be reported, or may leave a line bound to different
   shots on different groups.
6. gN_word_clk may stop only while gN_word_rst_n is asserted, and restarts at
   any phase. Beats before the first gN_word_sof after a reset are stored but
   belong to no shot.
7. From its reset until its status is seen again in the core, the group is
   down. A line that reads it then sends error rows for it (section 5), so the
   reset should wait until the last line that reads the group has ended. The
   first line bound to a shot after the restart is intact.
8. The groups that one line reads start each shot within 100 ns of each
   other. The line sequencer takes a shot for a line only when the shot
   pulses of all its groups reach the core within 16 core cycles (133 ns) of
   the first (section 8). Groups further apart can leave a line waiting
   until it is aborted, or bound to different shots.
9. The shot that a line is bound to lasts, on every group, at least to the
   last sample that the line reads from the group and that sample's odd
   partner. A shorter shot is not detected, and the line reads the next
   shot's samples in its place.

The sample values are stored as received and are not interpreted.

5 Output stream
===============

The stream follows these rules.

1. A beat moves on a rising edge of core_clk at which bf_valid and bf_ready
   are both high.
2. Once bf_valid is high it stays high, and bf_data holds, until the beat
   moves. Only a core reset drops it earlier.
3. bf_ready may be low for any number of cycles.
4. Lines are sent one at a time, in the order of their commands. A line of R
   rows sends exactly R beats, with depth 0 to R - 1 in order, first set on
   depth 0, last set on depth R - 1 (both for one row), and the command's tag
   on every beat.
5. Lane i carries global element a0 + i. A lane carries 0 when its element is
   inactive, when its group takes no part in the line, and when the lane has
   an error.
6. The error bit of a beat is the OR of its lanes' error flags. A lane has an
   error when its sample fails the parity or lap check, or when a line error
   turns its group's lanes. An overrun or a group that goes down turns the
   lanes of its own group. From its first error row on they carry 0 with
   error set, the other groups' lanes keep carrying their data, and the
   beat's error bit is 1. An abort or a refusal turns the lanes of every group
   that takes part.
7. A line starts only after a shot has started on every group of the line
   that is up. The line latency, from the arrival of the earliest first sample
   that the line reads to the acceptance of its last beat with bf_ready held
   high, is at most 6,400 core cycles for every line that the acceptance rule
   takes, while the word buses keep rules 8 and 9 of section 4 (specification,
   section 6.3). A line that it refuses is sent as error rows, ERRORS bit 0
   is set, and STATUS shows the reason (section 7).
8. Backpressure stops the line and adds its length to the latency. A line
   with age bound A (specification, section 6.3) stays free of error rows for
   about 3 x (220 - A) core cycles of low bf_ready in total, so none at
   A = 220. A longer stall lets an element fall more than 224 samples behind
   the newest sample of its group. The group is then overrun, and its lanes
   carry 0 with error set in the remaining rows (specification, section 8).

6 Register ring
===============

The ring carries 16-bit flits in the format of the specification,
section 4.6. The master keeps one transaction on the ring at a time and waits
for each response. The node follows these rules.

1. ring_in_valid qualifies each flit and ring_in_first marks flit 0. Flits of
   one message may be separated by cycles with ring_in_valid low.
2. A message whose node is not 5, or whose response bit is 1, is passed
   unchanged. A flit taken at edge k is driven on ring_out from edge k, so it
   is seen one ring cycle later.
3. A request to node 5 is consumed. A read request has 2 flits and a write
   request 6. Flits that follow a complete request without a first marker are
   discarded.
4. The response has the header node 5, response 1, the request's write bit and
   the error bit, then the request's address, and for a read four data flits.
   Its flits leave on consecutive cycles, the first within 10 ring cycles of
   the request's last flit. A request held up by a core reset is answered
   within 10 ring cycles of the end of that reset. A request cut short before
   its address flit is answered with address 0.
5. The response has error 1 for an address outside the register map, for a
   bad command (a request header with any of bits 9:0 set, or a write to
   STATUS or ID), for a length error (a flit marked first before the last
   flit of the request), and for an access that the core side refused (an
   invalid LINE_CMD, a full line queue, or a request that was waiting when the
   core reset was asserted or arrived during it). A request arrives with its
   last flit. For a request whose last flit comes within one ring cycle of the
   release of core_rst_n, either outcome can occur, and the response tells
   which. Apart from the case in rule 7, an access answered with error 1 has
   no effect. An error response to a read carries data 0. The message that
   cuts a request short is treated as arriving while the node is busy.
6. The node is busy from the first flit of a request to node 5 until the
   last flit of its response. A request to node 5 whose first flit arrives
   while the node is busy is dropped whole, with no response and no effect.
   One whose first flit arrives within S + 1 ring cycles after the last flit
   of a response, while the handshake returns to idle, is either taken or
   dropped (the outcome is free). Later requests are taken.
7. A ring reset loses a response that was pending, but a request that the core
   side had already taken is carried out as sent. A descriptor write answered
   with error because of a core reset may have reached the descriptor bank
   before the reset, so the master repeats it.

7 Registers
===========

The registers are 64 bits wide and are listed below. Bits not named read 0 and
are ignored on write.

=================  ========  ========  ========================  ==================================
Address            Name      Access    Reset                     Content
=================  ========  ========  ========================  ==================================
0x0000 to 0x03FF   DESC      R/W       not reset                 descriptor of slot addr[9:5],
                                                                 lane addr[4:0]
0x0400             LINE_CMD  W         empty queue               line command, reads 0
0x0401             STATUS    R         0x0                       state of groups and lines
0x0402             ERRORS    R, W1C    0x0                       sticky error flags
0x0403             ABORT     W                                   ends the active line, reads 0
0x0404             ID        R         0x4A52_4447_0001_0000     block identifier
=================  ========  ========  ========================  ==================================

A DESC entry holds a descriptor in the format of the specification,
section 4.4. Lanes 0 to 15 are stored in descriptor bank A and lanes 16 to 31
in bank B. A line runs with the copy loaded into the partitions, so a write to
its slot after the load affects only later lines.

The line command has the fields below. A command with a0 above 32, or rows of
0 or above 2,048, is invalid.

=======  =====  =========  =====================================
Bits     Field  Range      Content
=======  =====  =========  =====================================
4:0      slot   0 to 31    descriptor slot of the line
10:5     a0     0 to 32    first global element of the aperture
22:11    rows   1 to 2048  number of rows (depths)
26:23    tag    0 to 15    tag sent with every beat of the line
=======  =====  =========  =====================================

A valid command is queued, up to four commands deep, and leaves the queue when
its descriptor load starts. The STATUS fields are given below.

=======  =======  =============================================================
Bits     Field    Content
=======  =======  =============================================================
3:0      up       bit N is 1 while group N is up (partition N's line_group_up)
6:4      queue    number of queued commands, 0 to 4
7        active   a line is active, from the start of its load to its line_end
11:8     tag      tag of the active line, 0 when none is active
14:12    refused  conditions of the acceptance rule that out-of-range
                  lines failed since ERRORS bit 0 was last cleared: bit 12
                  span, bit 13 spread, bit 14 rate (specification,
                  section 6.3)
=======  =======  =============================================================

After a core reset the up bits of running groups return within S + 2 core
cycles, where S is the synchronizer depth (specification, section 2.2). The
refused bits of an out-of-range line are set when it starts, together with
ERRORS bit 0, and are added to those already set. A write of 1 to ERRORS
bit 0 clears them, and so does a core reset. A line can fail more than one
condition.

The ERRORS bits are set by the events below and cleared by writing 1. Bits 1,
3 and 4 count only the partitions that take part in the active line
(specification, section 8).

===  ===================  =================================================================
Bit  Name                 Set when
===  ===================  =================================================================
0    out-of-range line    a loaded line fails the acceptance rule (specification,
                          section 6.3), with the reason in STATUS bits 14:12
1    overrun line         an overrun turns the lanes of a group of the active line
2    group-down line      a group of the active line is down at its start or goes down
                          while it runs
3    lane parity error    a sample read for the active line fails the parity check
                          while the line still sends data rows
4    lane lap error       a sample read for the active line fails the lap check while
                          the line still sends data rows
5    line aborted         ABORT is written while a line loads, waits or runs
6    rejected command     a LINE_CMD write is invalid or finds the queue full
===  ===================  =================================================================

ABORT ends the active line, whether it is loading, waiting for its shot or
running, and its remaining rows are error rows. The write data is ignored.

8 Requests that meet
====================

Where two requests can meet on one address or resource, the outcome is as
given below.

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Resource
     - Requests
     - Outcome
   * - partition bank, one cycle
     - reads for two to four of the bank's four elements
     - One read is granted, for the element with the oldest next depth, and a
       tie goes to the lower element. The others are granted in later cycles.
       Only the timing of the rows changes.
   * - descriptor bank, one cycle
     - a ring access and a line sequencer read
     - The line sequencer reads first. The ring access waits, for at most the
       16 cycles of a load.
   * - descriptor slot
     - a ring write to a slot while it is being loaded
     - Each of the 32 entries is loaded wholly old or wholly new. Which one is
       free.
   * - ring crossing
     - a ring access during a core reset
     - No access is made. The request is answered with error 1 once the core
       reset ends.
   * - line
     - shots on the line's groups while its load ends
     - The line takes a shot only when every participating group that is up
       has pulsed its shot after the load, each pulse at most 16 core cycles
       after the first. A pulse that comes during the load, or a set that is
       not complete within 16 cycles, is dropped, and the line waits for the
       next set. Every group of the line is then bound to one shot, either
       the shot that arrives across the end of the load or the next.
   * - line
     - a line command for a group that is down
     - The command is accepted. The line does not wait for that group's shot,
       the group's lanes carry 0, every beat of the line has the error bit set,
       and ERRORS bit 2 is set. A group that comes up before the line starts is
       waited for like any other. A group that goes down before the line
       starts is no longer waited for, and its lanes are sent as for a group
       that is down.
   * - element ring
     - a read at the overrun limit
     - A pair 112 pairs behind the pointer is read normally, and one 113 pairs
       behind overruns the element and its group. Which row is the first
       error row depends on the schedule. Rows before it carry data. From it
       to the end of the line the lanes of that group carry 0 with error set
       and the other groups' lanes keep their data. The row count is unchanged
       and ERRORS bit 1 is set.
   * - ring node
     - a request to node 5 while the node is busy
     - The request is dropped with no response and no effect.
   * - line queue
     - a LINE_CMD write with four commands queued
     - The command is answered with error 1 and not queued, and ERRORS bit 6
       is set.
   * - ERRORS bit
     - a write of 1 and a new event in one cycle
     - The bit stays set.
   * - active line
     - ABORT while the last row is being taken
     - Either the line ends normally or its rows not yet taken from the
       partitions are error rows. Which one is free. An ABORT that the core
       takes after the packetizer has taken the last row ends the next line if
       its load has begun, and otherwise has no effect.
   * - no active line
     - ABORT
     - No effect. The response has error 0.
   * - ring_out
     - this node's response and a flit passing through
     - The response is sent and the passing flit is dropped. This cannot
       happen while the master keeps one transaction on the ring.

9 Scan
======

In shift mode scan_mode and scan_en are 1 and every clock port is driven at
40 ns. Bits 5N to 5N + 4 of scan_in and scan_out belong to partition N (bit 5N
its word chain), bits 20 to 23 to the top's core chains and bit 24 to its ring
chain. In functional mode scan_en and scan_mode must be 0.
