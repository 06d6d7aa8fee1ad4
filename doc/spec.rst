===========================
Jacaranda-RDG specification
===========================

1 Design
========

Jacaranda-RDG is the raw-data gather engine of a 64-element handheld
ultrasound receive ASIC, built in IHP SG13G2 with a 120 MHz core clock. Four
front-end groups of 16 elements deliver their samples on 112-bit word buses at
80 MHz, which is 40 MS/s for every element. Each group is captured by its own
partition. The partition stores the samples in rings of two-port SRAM and reads
them back at per-element delay addresses, so that samples of one depth leave
together as a row. The top steers the rows of the partitions that an aperture
covers into 32 lanes and sends one row per beat to the beamformer on a 466-bit
valid/ready stream. Aperture descriptors and line commands arrive over a
register ring.

1.1 Levels
----------

The design is hardened at two levels, named as in the following table.

=========  ========  ===========================  ==============  ====================================
Level      Module    Instances                    Planned cells   Macros
=========  ========  ===========================  ==============  ====================================
partition  rdg_part  u_part0 to u_part3           16,500 each     4 x RM_IHPSG13_2P_512x32_c2_bm_bist
top        rdg_top   one                          17,000 own      2 x RM_IHPSG13_1P_512x64_c2_bm_bist
=========  ========  ===========================  ==============  ====================================

The plan puts the whole design at about 83,000 placed cells and 18 SRAMs. The
partition has one parameter, ALIGN_DEPTH, the number of alignment buffer
entries per element, and values from 4 to 12 are accepted. Its default is
rdg_pkg::ALIGN_DEPTH, which was set to 4 from the first synthesis because that
value brings the partition nearest 16,500 cells (section 9.8). The top never
overrides it, and the line sequencer's acceptance rule is derived for this
value (section 9.2). SRAMs,
clock gates, synchronizers and reset synchronizers are used only through the
wrappers rdg_sram_2p, rdg_sram_1p, rdg_clock_gate, rdg_sync, rdg_reset_sync
and rdg_reset_pipe.

1.2 Units
---------

The units and their clocks are listed below. Sections 5 and 6 give their cycle
behaviour.

=================================  =========  ===========
Unit                               Level      Clock
=================================  =========  ===========
word capture                       partition  word
pairing and write queue            partition  word
write pointer, status and shot     partition  word
pointer receiver                   partition  core
address generators (16)            partition  core
bank scheduler                     partition  core
read return                        partition  core
alignment buffer and row output    partition  core
descriptor store                   top        core
line sequencer                     top        core
transpose crossbar                 top        core
packetizer                         top        core
ring slave                         top        ring, core
=================================  =========  ===========

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

Every clock enters on its own port, has its own reset and is asynchronous to
all others. The clocks are given in the following table. The beamformer's clock
tree is balanced to the core clock, so the budgets of the core ports are taken
at the mean register clock.

===========================  =========  =========  ==========  ================  =========  =========
Clock                        Level      Func (ns)  Shift (ns)  Setup / hold      Insertion  Skew
                                                               uncertainty (ns)  max (ns)   max (ns)
===========================  =========  =========  ==========  ================  =========  =========
core_clk                     both       8.333      40          0.25 / 0.05       5.1        0.6
word_clk                     partition  12.5       40          0.4 / 0.05        4.6        0.5
g0_word_clk to g3_word_clk   top        12.5       40          0.4 / 0.05        4.6        0.5
ring_clk                     top        40         40          1.0 / 0.05        none       none
===========================  =========  =========  ==========  ================  =========  =========

The word clock tree of a partition is one tree with every sink between 2.0 and
2.5 ns of insertion (section 9.10). Setup is checked at the slow corner
(1.08 V, 125 C) with OCV, and hold at the slow and fast corners.

The tree builder balances its separate macro tree only roughly against the
registers. In the partition the banks' clock pins are therefore taken off that
tree and hung on the register tree beside the flops of their own port, so that
B_CLK arrives no later than its earliest capture flop (section 9.9) and A_CLK
lies within the word tree's window (section 9.10). Every clock gate is placed
at its registers, because the gate cell is too weak to drive a long wire to
its subtree.

2.2 Resets
----------

Each reset port is active low, asserts asynchronously and is released on its
own clock by a reset synchronizer. The depth S of every synchronizer, reset
and signal alike, is taken from the MTBF table (Synchronizer MTBF, section 4)
and held in rdg_pkg. The resets are listed below.

=================  ===========================  ===============================  ==========================
Reset port         Synchronizer                 Retiming                         Flops released
=================  ===========================  ===============================  ==========================
core_rst_n         rdg_reset_sync at the top    rdg_reset_pipe in each of the    every core flop
                                                five blocks (2 stages)
gN_word_rst_n      rdg_reset_sync in partition  none                             word flops of partition N
                   N (port word_rst_n)
ring_rst_n         rdg_reset_sync at the top    none                             ring flops
=================  ===========================  ===============================  ==========================

The core reset is synchronized once. Each partition and the top re-time the
synchronized reset with their own two-stage pipeline, so all five blocks leave
reset on the same core edge. The synchronized reset has a full cycle to reach
the five pipelines, and each pipeline a full cycle to reach its own block,
which is how recovery is met within 8.333 ns. Removal is checked at the fast
corner. The pipeline flops are not scan flops, because a scan flop there would
reset its whole block during shift.

Counting the first rising edge after a reset port is released as edge 1, the
flops of the domain leave reset after edge S, or after edge S + 2 in the core
domain. The first transfer that a port takes is the one sampled at edge S + 1
(S + 3 for the core). At the partition's core_rst_n, which is already
synchronized, the first transfer is sampled at edge 3. Every reset port is
held asserted for the minimum time given in the interface specification,
section 3, so that the far side of every handshake sees the reset side idle
before it can restart. SRAM contents and the held registers of section 2.5
keep their values through any reset.

2.3 Word clock stop and restart
-------------------------------

A word clock may stop only while its word reset is asserted. It restarts at any
phase, and the release of the reset takes effect on the S-th edge of the
restarted clock. A group that is reset is down for the core (section 8), so
its reset must wait until the last line that reads its samples has ended.

2.4 Shift mode
--------------

In shift mode scan_mode and scan_en are 1 and the tester drives every clock
port at 40 ns under the same clock names. Reset synchronizers and reset
pipelines then pass their input straight through, so each reset port controls
its domain directly. Clock gates are enabled by scan_en and every SRAM is
disabled (MEN 0). Chains are given in section 10.

2.5 Crossings
-------------

Every crossing uses rdg_sync or a two-port bank. The crossings are listed
below.

=================  ==============  ==================================================  ===========================
Crossing           From, to        Scheme                                              Held, not reset
=================  ==============  ==================================================  ===========================
sample data        word to core    two-port bank, port A written on the word clock,    none
                                   port B read on the core clock (section 9.1)
write pointer      word to core    12-bit Gray count of written pairs                  none
group status       word to core    level set one word cycle after reset release        none
shot               word to core    four-phase request and acknowledge                  shot base (12 bits)
ring request       ring to core    four-phase request and acknowledge                  command, address, data
ring response      core to ring    acknowledge of the same handshake                   error flag, read data
resets             port to domain  rdg_reset_sync                                      none
=================  ==============  ==================================================  ===========================

The handshakes follow four rules.

1. A held register never changes while the far side may sample it. The
   requesting side loads its held registers while its request and the
   synchronized acknowledge are both low. The acknowledging side loads its
   response while the synchronized request is high and its acknowledge is
   still low.
2. A reset clears only its own side's request or acknowledge and its own
   synchronizers. It never clears a held register.
3. After its own reset a side ignores its incoming synchronizer until the
   synchronizer has refilled (S cycles), and then starts from the value it
   sees.
4. The group status synchronizer is at least as deep as the pointer
   synchronizer, so the status never rises in the core before the live pointer
   has arrived.

3 Floorplan
===========

3.1 Partition
-------------

The partition is a rectangle of about 1,075 by 1,827 um (1:1.7), derived from
the first synthesis at 52% utilization (section 9.8). The flow sizes the core
from the cell area after scan replacement, which gave 1,127.5 by 1,912.7 um
(part_01_placed_repair). Its four banks (685.5 by 219.8 um) are stacked in one
column on the west side, from the south edge up, in two facing pairs. The
lower bank of each pair is flipped (MX) so that its pins face north towards
the upper bank (R0), whose pins face south, and the pair shares one pin
channel. The word-domain logic sits at the south end of the east column,
under the word pins. The core-domain logic fills the rest of the east column
and the area above the banks. Every port is registered within 150 um of its
pin.

A bank leaves no routing track across it, so no net may join places on two
sides of a bank. The first floorplan, with a word band under bank 0 and the
word pins under the banks, overflowed over the banks on 2,508 edges
(part_03_global_route). Placement fences now hold the word logic and the
write logic in front of the banks in a rectangle under the word pins, and the
read return registers of each bank pair, with the logic that selects each
bank's read address, in a square at the mouth of their channel; the fences end
with global placement (part_05_routable_floorplan). The partition routes with
no overflow (part_07_route).

The pins are placed as follows.

======  ==============================  ====  ========================================
Edge    Ports                           Pins  Placement
======  ==============================  ====  ========================================
south   word\_                          116   directly above the top's group pins,
                                              LSB west
north   row\_, desc\_, line\_, core\_,  236   middle third of the edge
        scan\_
======  ==============================  ====  ========================================

The north pins keep to the middle third because the descriptor banks of the top
stand over the outer thirds of the partitions' north edges.

3.2 Top
-------

The top is a T. The four partitions stand side by side in R0, P0 and P1 west
of a central stem and P2 and P3 east of it, with 30 um channels between P0 and
P1 and between P2 and P3. A band about 380 um high runs along the north edge
and holds the ring slave, line sequencer and crossbar at its centre.
Descriptor bank A stands in the band over the P0/P1 channel and bank B over the
P2/P3 channel, both in R0 with their pins facing south. The band keeps 160 um
under each bank for the east-west routes of the outer partitions and the
bank's own nets (section 9.7). The stem, about 450 um wide, runs from the band to the south
edge and carries the stream to the packetizer's output stage at the pins.
A strip of six rows (22.68 um) under the partitions holds the buffers of the
word ports. Every macro has a keep-out of 7.56 um, which takes two of these
rows. The outline is 5,233.8 by 2,409.0 um (section 9.7).

Every wide interface is on the south edge in the following order from west to
east, LSB west: group 0, group 1, the output stream, group 2, group 3. The
ring, core clock, core and ring resets and the scan ports are on the north
edge. The core clock pin sits at the middle of that edge, so that the tree
reaches every partition's clock pin within the insertion limit.

3.3 Layers and power grid
-------------------------

The routing and power layers of each level are given below.

=========  ======================  ===================================================
Level      Signals                 Power
=========  ======================  ===================================================
partition  Metal2 to Metal5        Metal1 rails, Metal5 and TopMetal1 straps,
                                   TopMetal1 pins
top        Metal2 to TopMetal1     TopMetal1 and TopMetal2, joined to each partition's
                                   TopMetal1 pins from TopMetal2
=========  ======================  ===================================================

The top is fed at both ends of every TopMetal2 strap, at the west and east
edges where the straps join the chip grid. The TopMetal2 straps cross the
partitions at a pitch that keeps the drop along a partition's TopMetal1 pins
small. The static IR-drop limit of 3% per rail is shared out as 2.0% inside
the partition and 1.0% at the top (section 9.11).

4 Data formats
==============

4.1 Sample index and pair
-------------------------

Each partition numbers the samples of its group with a global index g, 13 bits,
counted from the word reset and wrapping at 8,192. Two samples 2p and 2p + 1
form pair p (12 bits). The write pointer wp is the number of pairs that all
four banks have written since the word reset, 12 bits, wrapping at 4,096. The
shot base is the pair index of a shot's first sample.

4.2 Sample slot
---------------

A stored sample takes a 16-bit slot, given below.

=======  ========================================================
Bits     Content
=======  ========================================================
13:0     sample, as received
14       even parity of bits 13:0, so the XOR of bits 14:0 is 0
15       lap bit, bit 8 of the sample's own index g
=======  ========================================================

The lap bit is taken from the sample's own index and carried with the pair
through the write queue. It must not be taken from the running count, which
has moved on by the time a queued pair is written.

4.3 Bank word and address
-------------------------

A bank word is 32 bits and holds pair p of one element: bits 15:0 the slot of
sample 2p, bits 31:16 the slot of sample 2p + 1. Bank b (0 to 3) holds
elements b, b + 4, b + 8 and b + 12. Element e has slot s = e >> 2 in bank
e & 3, and its pair p is stored at the 9-bit address {s[1:0], p[6:0]}, which
is {s[1:0], g[7:1]}. Each element therefore has a ring of 128 words, or 256
samples, in its bank.

4.4 Descriptor
--------------

A descriptor is one 64-bit entry for one element of one line, with the fields
below.

=======  =============  =======================================================
Bits     Field          Format
=======  =============  =======================================================
19:0     start          unsigned 12.8, samples after the shot's first sample
39:20    rate           unsigned 2.18, samples per depth (1.0 is 0x40000)
59:40    accel          signed, LSB 2^-26 sample per depth per depth
60       reserved       stored, ignored
61       lap_inject     the lap check of this element is inverted (test)
62       parity_inject  the parity check of this element is inverted (test)
63       active         the element takes part in the line
=======  =============  =======================================================

The address generator steps an exact modular recurrence once per depth. The
position P has 39 bits (13.26), the rate R 28 bits (2.26), and A is accel
sign-extended to 28 bits.

.. code-block:: text

   P(0)   = start << 18
   R(0)   = rate << 8
   P(d+1) = (P(d) + R(d)) mod 2^39
   R(d+1) = (R(d) + A) mod 2^28
   t(d)   = P(d) >> 26                          13 bits
   g(d)   = (2 * shot_base + t(d)) mod 8192

Depth d of the element reads sample g(d), which is half g(d)[0] of pair
p = g(d) >> 1 at address {s, g(d)[7:1]}, and expects lap bit g(d)[8].
The line sequencer refuses a line whose rate could leave the range 0 to 4
(section 6.3), so the rate of an accepted line never wraps.

4.5 Stream beat
---------------

One beat of the output stream carries one depth row of one line, in the
layout below. Lane i carries global element a0 + i, where a0 (0 to 32) is the
line's first element.

=========  ======  ==============================================
Bits       Field   Content
=========  ======  ==============================================
447:0      lanes   32 lanes of 14 bits, lane i in bits 14i+13:14i
458:448    depth   depth d of the row
462:459    tag     tag of the line's command
463        first   d is 0
464        last    d is rows - 1
465        error   OR of the 32 lanes' error flags
=========  ======  ==============================================

The stream is 448 + 11 + 4 + 3 = 466 bits wide.

4.6 Ring messages
-----------------

Ring messages are made of 16-bit flits, in the order below.

======  ============================================================
Flit    Content
======  ============================================================
0       header: [15:12] node, [11] response, [10] write, [9] error,
        [8:0] zero
1       register address [15:0]
2 to 5  64-bit data, bits 15:0 first (write requests and read
        responses only)
======  ============================================================

A read request and a write response have 2 flits, and a write request and a
read response have 6. This node's id is 4'h5.

5 Partition
===========

5.1 Ports
---------

The ports of rdg_part are listed below. Every output is driven by a flop, and
every input other than a clock or reset is registered first.

=================  ===  =====  ======  =========================================================
Port               Dir  Width  Domain  Function
=================  ===  =====  ======  =========================================================
word_clk           in   1              word clock of the group
word_rst_n         in   1              word reset of the group, synchronized inside
word_data          in   112    word    eight 14-bit samples, element k of the beat in bits
                                       14k+13:14k
word_valid         in   1      word    beat valid
word_sof           in   1      word    with word_valid, beat 0 of the first sample of a shot
core_clk           in   1              core clock
core_rst_n         in   1              the top's synchronized core reset
scan_en            in   1
scan_mode          in   1
scan_in            in   5              bit 0 word chain, bits 1 to 4 core chains
scan_out           out  5              tied 0 in RTL, stitched by the flow
desc_data          in   64     core    descriptor (section 4.4)
desc_elem          in   4      core    local element 0 to 15
desc_valid         in   1      core    load desc_data into desc_elem, at most one a cycle
line_start         in   1      core    pulse, start the loaded line with the latest shot base
line_rows          in   12     core    rows of the line (1 to 2,048), valid with line_start
line_abort         in   1      core    pulse, end the running line as error rows
line_end           in   1      core    pulse after the last row was taken, clears every descriptor
line_group_up      out  1      core    synchronized status high and no pointer fault
line_shot          out  1      core    one-cycle pulse, a new shot base was captured
line_busy          out  1      core    high from line_start until the last row is taken
line_overrun       out  1      core    one-cycle pulse, an overrun turned the running line to
                                       error rows
line_parity_error  out  1      core    one-cycle pulse, a sample of the running line failed
                                       its parity check
line_lap_error     out  1      core    one-cycle pulse, a sample of the running line failed
                                       its lap check
row_data           out  112    core    eight 14-bit lanes, lane k in bits 14k+13:14k
row_err            out  8      core    error flag per lane
row_beat           out  1      core    0 for elements 0 to 7, 1 for elements 8 to 15
row_depth          out  11     core    depth d of the row
row_last           out  1      core    d is the line's last row
row_valid          out  1      core    beat valid
row_ready          in   1      core    a beat moves on an edge where row_valid and row_ready
                                       are both high
=================  ===  =====  ======  =========================================================

The core ports of the partition are budgeted at 5.0 ns input delay and 6.0 ns
output delay. The word ports take the top's word budget, because their pins sit
directly above the top's pins.

5.2 Word capture
----------------

The word capture registers word_data, word_valid and word_sof at the pins. The
beats of one sample alternate between beat 0 (elements 0 to 7) and beat 1
(elements 8 to 15), starting with beat 0 after the word reset. word_sof with
word_valid marks beat 0 of the first sample of a shot and restarts the beat
order, so a half-received sample is dropped. During a shot the word bus
delivers a beat on every word cycle, and word_valid low ends the shot.

5.3 Pairing and write queue
---------------------------

An even sample g of all 16 elements is held with its parity and lap bits until
its odd partner arrives. Beat 0 of the odd sample completes the pairs of
elements 0 to 7, which gives two words to every bank (elements b and b + 4).
Beat 1 completes elements 8 to 15 and gives two more (elements b + 8 and
b + 12). Each bank has a two-entry queue, and port A writes one word a word
cycle, taken from the queue or straight from the arriving pair. wp advances
when all four banks have written every element's word of the pair.

The first sample of a shot always lands on an even index. The held sample is
written with a filler partner (sample 0, parity 0, lap bit of the filler's
own index g) in two cases:

* at word_sof while an even sample is held (g odd), and
* when word_valid is low in the cycle after a beat 1 while an even sample is
  held, which ends an acquisition with an odd sample count.

The filler pairs are formed on two word cycles, elements 0 to 7 in the first
and 8 to 15 in the second, exactly as an odd sample would arrive. g then
advances to the next even index. The flush makes the last sample of an
odd-length acquisition readable without waiting for the next shot. It takes
the two bank write slots that the missing partner would have used, which is
why the word bus leaves two idle cycles between shots (interface
specification, section 4, and section 9.3 below).

5.4 Write pointer, status and shot
----------------------------------

wp is kept in Gray code in a register and crosses to the core through rdg_sync.
The group status is a flop cleared by the word reset and set one word cycle
after the reset is released, and crosses through rdg_sync.

The shot start crosses on a four-phase handshake. At word_sof, when the word
half's request and its synchronized acknowledge are both low, the shot base
is loaded and the request is raised. Otherwise the shot is not reported. The
request falls when the synchronized acknowledge is high. The shot base
register is not reset, and after a word reset no shot is reported until the
acknowledge synchronizer has refilled. The core half raises its acknowledge
when it sees the synchronized request high and lowers it when it sees the
request low. Only a rising request is a shot. It pulses line_shot for one
cycle and stores the base for the next line_start. After a core reset the core
half ignores its request synchronizer until the synchronizer has refilled
(S cycles), so a request that is high across a core reset is no shot. A round
trip takes 2(S + 1) word cycles and 2(S + 1) core cycles, about 125 ns when S
is 2, and a shot that starts before the previous round trip has completed is
not reported.

5.5 Pointer receiver
--------------------

The receiver converts the synchronized Gray pointer to binary and keeps a
reference ref. The reference is loaded without a check in the first cycle after
the core reset ends and in every cycle in which the synchronized status rises.
While the synchronized status is high in this cycle and the one before, each
step of the pointer must be 0 or 1 pair. Any other step sets the pointer
fault, which marks the group down until the status falls. line_group_up is the
synchronized status with no pointer fault.

After a core reset alone the status and pointer synchronizers refill together,
so the status rises, and the reference is loaded again, in the cycle in which
the live pointer first appears. A running group is therefore never marked down
by a core reset.

The next pair p of every active element that still has depths to read is
classified against wp (the received pointer) as follows. An element that has
read its last depth is not checked, because its next pair stops moving while
the other elements finish.

====================  =====================================
(wp - p) mod 4096     Meaning
====================  =====================================
1 to 112              readable
113 to 2,047          behind: the element is overrun
0, or 2,048 and more  not yet written: wait
====================  =====================================

5.6 Address generators
----------------------

Each of the 16 elements has an address generator. desc_valid loads desc_data
into element desc_elem. At line_start every active element starts at depth 0
with the base of the latest captured shot, and its generator steps the
recurrence of section 4.4 each time a depth is served. line_end clears every
descriptor, so all elements are inactive between lines.

5.7 Bank scheduler
------------------

Each bank makes at most one read a cycle for its four elements. An element is
eligible when it is active, the line is running, its next pair is readable and
two alignment buffer entries (credits) are free. Among the eligible elements
the one with the oldest next depth is granted, and a tie goes to the lower
element. A read of pair q serves depth d, and also depth d + 1 when t(d + 1)
lies in the same pair. A further depth in the same pair gets a read of its own.

Eligibility and addresses are registered, and the grant drives B_ADDR, B_MEN
and B_REN of the bank directly, so the bank's own address latch is the first
register of the read.

5.8 Read return and alignment buffer
------------------------------------

A granted read reaches the row output in at most 5 core cycles without
contention, through the registers listed below. Cycle 1 is the edge at which the
bank latches the address.

=====  ==================================================================
Cycle  Register
=====  ==================================================================
1      bank address latch, driven from the registered grant
2      B_DOUT captured in flops at the macro pins
3      alignment buffer entry, after the lane check and sample select
4      row register, beat 0
5      row register, beat 1
=====  ==================================================================

The bound holds when the read completes the head row, row_ready is high and
the row register is free. The alignment buffer's credits assume it. An
assertion in the partition RTL checks the uncontended grant-to-row latency.

In cycle 3 the half g[0] of the word is selected and checked. The lane has a
parity error when the XOR of slot bits 14:0 is 1, inverted by parity_inject,
and a lap error when slot bit 15 differs from g[8], inverted by lap_inject. An
erroneous lane is stored with error 1 and data 0.

The alignment buffer holds ALIGN_DEPTH entries per element. Credits are taken
at the grant and returned when the head row leaves, a loop of about 6 cycles.
With 4 entries, the value set in rdg_pkg, an element has two reads in flight,
which serve up to four depths in that loop, more than the row port's one row
in 2 cycles. Entries beyond 4, if a larger value is chosen, hold part of the
start spread (section 9.2).

5.9 Row output
--------------

The head row leaves when every active element has its entry for the head
depth. It is sent as beat 0 (elements 0 to 7), then beat 1 (elements 8 to 15),
with row_depth and row_last. Every row of the line is sent, in order of depth
from 0 to rows - 1. Lanes of inactive elements carry data 0 and error 0.

5.10 Line control
-----------------

line_start starts the loaded line with line_rows rows, bound to the latest
captured shot base, and raises line_busy until the last row has been taken.
line_abort and the error rules of section 8 end the line as error rows.
line_end clears every descriptor.

Line control also reports the error causes of the running line to the top.
line_overrun is pulsed when an overrun turns the line to error rows. An abort
or a group that goes down is not reported as an overrun. A line that is
started at once and aborted in the next cycle reports no overrun.
line_parity_error and line_lap_error are pulsed when a sample read for the
line fails its check while the line still sends data rows.

6 Top
=====

6.1 Ring slave
--------------

The ring half registers ring_in at the pins. A message whose node is not 5, or
whose response bit is 1, passes to ring_out one ring cycle later, unchanged.
A request to node 5 is consumed. Its command, address and write data are
loaded into held registers while the request and the synchronized
acknowledge are both low, and the request is then raised. The core half makes
the access, loads its held response (error flag and read data) and raises the
acknowledge. On the synchronized acknowledge the ring half sends the response
and lowers the request, and the core half then lowers the acknowledge.

The response has node 5, response 1, the request's write bit and address,
and for a read the data. The cases answered with error 1 are listed in the
interface specification, section 6.

The resets of the two halves are handled as follows.

* Neither half's held registers are reset. A request whose 1 the core
  synchronizer has already captured is therefore carried out as sent, even if
  a ring reset clears the ring half at once.
* After a ring reset the ring half waits for its acknowledge synchronizer to
  refill and show the acknowledge low before it raises a new request.
* After a core reset the core half does not wait. It ignores its request
  synchronizer until it has refilled. A request that is then high, not having
  been seen low since the reset, is acknowledged with error 1 and no other
  effect. A request raised later is served normally.

The core half's synchronizer first samples the request S + 3 core cycles
after core_rst_n is released (about 42 ns when S is 2). A request cannot be
raised earlier than two ring cycles (80 ns) after its first flit, so a request
whose first flit arrives after the release is always served normally.

6.2 Descriptor store
--------------------

Bank A holds aperture lanes 0 to 15 and bank B lanes 16 to 31 of 32 line
slots. Lane l of slot n is stored at word {n[4:0], l[3:0]} of bank A when l is
below 16 and of bank B otherwise. The bank outputs are registered at their pins
and reach the line sequencer a cycle later. A line sequencer read has priority
over a ring access, which waits for at most the 16 cycles of a load.

6.3 Line sequencer
------------------

Line commands are queued four deep and run one at a time in command order.
A command leaves the queue when its load starts. For each line the sequencer:

1. Loads the 32 descriptors in 16 cycles. Cycle k reads word {slot, k} of
   both banks. Lane k goes to partition (a0 + k) >> 4, element (a0 + k) & 15,
   and lane k + 16 to partition (a0 + k + 16) >> 4, which is always the next
   partition, so each partition takes at most one descriptor a cycle.
2. Finds the participating partitions, those with at least one active lane,
   and checks the line against the acceptance rule below. A line that fails
   it is out of range (section 8).
3. Waits for a shot set. Every participating partition that is up must
   pulse line_shot after the load has finished, each pulse at most 16 core
   cycles after the first pulse of the set. A set that is not complete by
   then is dropped, and the next pulse starts a new one. With no
   participating partition up, or for an out-of-range line, it does not
   wait.
4. Sends line_start with the rows to every participating partition, and
   collects the rows through the crossbar. A participating partition whose
   group was down when the line started gets line_abort in the next cycle,
   so its lanes are error rows even if its group comes up before line_start
   reaches it.
5. Sends line_end to the participating partitions after the packetizer has
   taken the last row, and starts the next line.

An ABORT while the line is loading or waiting for its shot lets the load
finish, then starts the line at once and aborts it in the next cycle, as for
an out-of-range line. An ABORT in the cycle in which the shot set starts the
line aborts it in the next cycle in the same way. An ABORT while the line
runs is passed on as line_abort.

Each partition binds the line to its latest shot base at line_start
(section 5.10). The shot set keeps these bases on one shot. At the core the
pulses of one shot lie at most 100 ns plus 2 core cycles (117 ns, 14 cycles)
apart, inside the window. A pulse of any group's next shot comes at least
300 ns less 100 ns less 2 core cycles (183 ns, 22 cycles) after every pulse
of this shot (interface specification, section 4, rules 5 and 8), outside
the window. A set therefore never holds pulses of two shots, whichever pulse
opens it. A load that ends between two groups' pulses lets the later pulse
open a set that expires incomplete, and the line takes the next shot on
every group. The window and the cycles that line_start takes to reach a
partition add up to less than the 300 ns between shot starts, so no
partition takes a second shot base between its pulse and line_start. A
group that starts its shots more than the window after the others either
never completes a set, and the line waits until it is aborted, or, when it is
later still, completes a set with the others' next shot.

The pulses of a set are at most 16 core cycles apart, and the delay from a
group's word_sof to its pulse varies by up to 2 core cycles with the phase
of the shot crossing (section 5.4). The shots bound to one line therefore start at most 18 core cycles
(150 ns) apart at the pins, which is 6 sample periods. A later shot on one
group delays its samples as a later start would, so the rule counts this
skew Q into the start spread. The sequencer bounds the skew itself, so the
bound holds whatever the word buses do. Measuring the skew of each line
instead would make the verdict wait for the shots, after the load.

The acceptance rule guarantees that an accepted line leaves with no error
row within 6,400 core cycles of its earliest first sample while the
following hold:

* bf_ready is held high,
* the shot bound on every group lasts at least to the last sample that the
  line reads from it, and to that sample's odd partner,
* no group of the line goes down, and the line is not aborted.

A stall of bf_ready delays the line by its length, and uses up the margin of
the age bound. In total about 3 x (220 - A) core cycles of low bf_ready are
allowed before an element overruns, so none at A = 220. A shot that ends
before the line's last sample is not detected. The index runs on into the
next shot (section 5.3), whose samples pass the lane checks.

The figures of the rule are taken over the active lanes of the line, from
the descriptor fields of section 4.4 in samples, samples per depth and
samples per depth per depth. M = rows - 1 is the number of steps between the
rows, and N = max(rows - 2, 0) the number of rate steps that they use,
because the rate of the last row is computed but never used. The figures are
listed below.

======  =====================================================================
Figure  Definition
======  =====================================================================
S       start spread, the largest start[19:8] less the smallest
Q       shot skew, 6 samples
R_hi    largest rate + N x max(largest accel, 0), a bound on the highest
        rate that any step of the line uses
R_lo    smallest rate + N x min(smallest accel, 0), a bound on the lowest
        rate
P       max(R_hi, 1), the longest time that a row can take, in sample
        periods of 3 core cycles (section 9.4)
B       S + Q + 1 + ceil(M x P), the span bound
A       S + Q + M x (P - R_lo), the age bound
======  =====================================================================

The line is accepted when all three conditions below hold. Each condition is
evaluated for every line, and each one that fails sets its bit of the STATUS
field refused (interface specification, section 7).

=========  ===================  ===================================  ==========
Condition  Holds when           Keeps                                STATUS bit
=========  ===================  ===================================  ==========
span       B <= 2,124           the line within 6,400 cycles         12
                                (section 9.5)
spread     A <= 220             every read inside the read window    13
                                (section 9.2)
rate       R_lo >= 0 and        the rate recurrence from wrapping    14
           R_hi < 4             (section 4.4)
=========  ===================  ===================================  ==========

The arithmetic is exact, in the 2.26 format of the recurrence (section 4.4),
where the rate field counts 2^8 and the accel field 1. R_hi is unsigned of
31 bits and R_lo signed of 32 bits. P - R_lo is never negative, because
R_lo <= R_hi <= P, and fits 32 bits unsigned. The accel enters the products
as its positive part and as its negated negative part, so every product is
unsigned: N by up to 20 bits, and M by P and by P - R_lo, of up to 43 bits.
The span condition compares M x P with (2,123 - S - Q) x 2^26 and the spread
condition M x (P - R_lo) with (220 - S - Q) x 2^26. S + Q above 2,123 or above
220 fails its condition without the compare, so no bound is negative. The
largest and smallest accel need not belong to the lanes of the largest and
smallest rate. A line with no active lane is always accepted.

The sequencer keeps the smallest and largest start, rate and accel over the
active lanes as the descriptors are read. After the reads it computes the
figures in thirteen cycles with one 11 x 16-bit multiplier of two stages,
whose inputs and product are registered. The first stage reduces the rows of
the multiply to a sum and a carry word, which are registered, and the second
adds them. Each operand of up to 32 bits is multiplied in two halves, and the
high half's product is added three cycles after its inputs, so no path holds
more than one stage of the multiplier or one adder. The three results are
registered, and a load takes 33 cycles.

As examples, a line of 2,048 rows at rate 1 with no accel is accepted with a
start spread of up to 70 samples (B = 2,124), a line of 96 rows at rate 1 up
to 214 (A = 220), and a line of 81 rows at rate 0.75 up to 194 (A = 220).

The rule is conservative. It takes the largest rate and accel of any lanes
together, and assumes that the lane with the latest start is also the
fastest. Lines whose late lanes are slow and catch up, as dynamic receive
focus gives, are therefore refused although they run. A linear convergence
over 2,048 rows at a0 0, with lane weight w = abs(2k - 31) / 31, start
2 + 200w samples and rate 1 - 0.1w, has a real span of 2,041 samples but
gets B = 2,248 and A = 404.7. It is refused for span and spread, and the rule
accepts this profile only up to 200 rows. A tighter span bound for R_hi <= 1,
from the largest per-lane last sample, would accept a 2,048-row focus of
32 lanes at 0.3 mm pitch, but needs two products for every lane during the
load, and is not used. At 2,048 rows the rule accepts only lanes whose
rate + 2,046 x accel stays between about 0.9 + S / 2,047 and
(2,117 - S) / 2,047.

6.4 Transpose crossbar
----------------------

The crossbar registers the row beats of the partitions, gathers both beats of
depth d from every participating partition, and then forms the 32 lanes. Lane
i is element a0 + i of the 64, from partition (a0 + i) >> 4, element
(a0 + i) & 15. Lanes from partitions that do not take part are 0. The error bit
of the row is the OR of the 32 lanes' error flags.

6.5 Packetizer
--------------

The packetizer adds depth, tag, first and last to the lanes and writes the beat
into a two-entry output buffer at the pins. bf_ready goes only into a flop at
the pin, so the buffer needs the second entry for the beat sent while the
registered ready was still high.

7 Reset of one domain
=====================

Each reset can be asserted alone in mid-traffic. Its effects are given below.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Reset
     - Inside
     - Seen at the ports
   * - core
     - Every core flop of the five blocks is cleared: address generators,
       alignment buffers, row outputs, line state, line queue, STATUS,
       ERRORS, crossbar and output buffer. Descriptors in the partitions become
       inactive. The descriptor banks keep their contents. The word halves keep
       writing the rings, the pointer receivers reload their reference
       (section 5.5), and a shot request already high gives no shot.
     - bf_valid is low and the running line ends without its remaining rows.
       A ring request waiting at the core half, or arriving during the reset,
       is answered with error 1 once the reset ends. Pass-through on the ring
       continues. Groups are reported up again within S + 2 cycles after the
       reset ends.
   * - word N
     - Word capture, pairing, queues, g, wp, status and the shot request of
       partition N are cleared. The core side sees the status fall, so
       the group is down, its pointer fault is cleared, and a line that reads
       it ends as error rows for the group's lanes. When the status rises
       again the reference is loaded at the restarted pointer.
     - Beats on the group's bus are ignored until edge S + 1. Other groups and
       the ring are not affected. The first line bound to a shot after the
       restart is intact.
   * - ring
     - The ring half is cleared: input and output registers, message state,
       request and acknowledge synchronizer. The core half completes a request
       it has already seen, with the held command, address and data.
     - ring_out_valid is low, flits are ignored until edge S + 1, and a
       response that was pending is lost. The stream and the groups are not
       affected.

8 Line errors
=============

A line can end as error rows for any of the reasons below. The state is sticky
for the line. An overrun or a group that goes down turns only the partition of
that group, and an abort or an out-of-range line turns every participating
partition. A turned partition makes no further reads for the line, and every
remaining row, from the first row not yet sent, goes out with every lane's
error flag at 1 and data 0, inactive lanes included. The other partitions'
lanes keep carrying their data, and the row's error bit is 1 (section 6.4).
The row count of the line does not change.

.. list-table::
   :header-rows: 1
   :widths: 35 40 12

   * - Condition
     - Rule
     - ERRORS bit
   * - overrun
     - the next pair of an active element with depths left to read is 113 to
       2,047 pairs behind wp
     - 1
   * - group down
     - the group goes down while the line runs, or is down when the
       sequencer starts the line
     - 2
   * - abort
     - ABORT is written while the line is loading, waiting or running
     - 5
   * - out of range
     - the line fails the acceptance rule of section 6.3 (the line is started
       at once and aborted in the next cycle)
     - 0

Lane parity and lap errors do not end the line. They set the error flag of
their lane and the error bit of their row.

The line sequencer sets ERRORS bits 0, 2 and 5 itself. Bits 1, 3 and 4 are set
from the line_overrun, line_parity_error and line_lap_error pulses of the
partitions that take part in the running line (section 5.10).

A line with no active lane has no participating partition. It starts at once,
and the top sends its rows with every lane 0 and the error bit set only if the
line is aborted.

9 Sizes and margins
===================

9.1 Ring and read window
------------------------

A bank holds 512 words for four elements, which is 128 pairs or 256 samples
of ring for each element. A read is allowed for pairs 1 to 112 behind wp, a
window of 224 samples. The write side can run ahead of the core's copy of wp
by at most 3 pairs: the pair in the write queue, the pair being written, and
the pointer crossing, which takes about 5 core cycles against 6 core cycles a
pair. The window therefore keeps 13 pairs between the oldest pair read and the
pair being written, so a read never meets a write on one address, and a pair
that passes the check cannot be overwritten before the bank reads it.

9.2 Read age and the spread limit
---------------------------------

The age of a read is the newest sample written less the sample read. A read
is allowed while its pair is at most 112 pairs behind wp (section 5.5), so the
age must stay below about 224 samples. Two effects make a read old. The rows
wait for the element with the largest delay, so an element with a smaller
delay stops reading once its ALIGN_DEPTH entries are full, and its reads are
older by the spread between the two. And the rows can leave more slowly than
their samples arrive (section 9.4), so every read ages while the line runs.

An element reads depth d once row d - (ALIGN_DEPTH - 1) has left, because it
holds at most ALIGN_DEPTH - 1 depths before its credit returns. Its own
samples advance by at least R_lo a row, while each row takes at most P sample
periods after the latest sample of some earlier row has arrived (section 6.3
gives both bounds). Its age over a line of M + 1 rows therefore grows from
the start spread by at most M x (P - R_lo), plus a fixed part for pair
rounding, the pointer crossing, the grant and the credit loop. These parts
partly cancel, because the pointer crossing delays both the row that frees
the credit and the wp that judges the read, so the fixed part is not derived.
The limit of 220 samples on A is measured on the RTL of commit ad1eed1
instead, in the review of the acceptance rule (Jacaranda-RDG design review,
section 3). Lines at
S + M x (P - R_lo) = 220, with the shots of all groups starting together,
reached a pair distance of 112, the largest that is read, and none reached
113. Lines at 222 overran at rate 0.75. The limit therefore has no margin of
its own, and the margin of an accepted line is the shot skew Q of section 6.3
that its groups do not use. The testbench keeps a line at A = 220 at rate
0.75 whose late group starts its shots 90 ns late.

For equal rates of 1 or more and no accel A is S + Q, and the start spread
may reach 214 samples. Below rate 1 the spread allowed shrinks by 1 - R_lo
samples a row, and rates or accel that differ between elements, which make
the spread grow during the line, count the same way through R_hi and R_lo.
A start spread near the limit at a rate below about 0.85 overruns within a
few dozen rows once all four elements of a bank are active, so the start
spread alone does not decide a line.

The limit is measured for ALIGN_DEPTH 4. A larger value only lets an element
read sooner and a bank read further ahead, so the same limit holds with more
margin.

9.3 Write queue depth
---------------------

A pair gives each bank four words in the four word cycles that its two samples
take on the bus, so port A is busy on every cycle of a shot. The words arrive
two at a time with beat 0 and beat 1 of the odd sample. Writing one a cycle,
one word waits after beat 0 and two after beat 1, and they drain during the
beats of the next even sample. Two entries are therefore enough. A flush adds
four words per bank, which fit only into the two idle cycles that the word
bus leaves between shots (interface specification, section 4).

9.4 Bank bandwidth
------------------

Each bank reads one word of two samples a cycle, so a partition reads 8 and an
aperture on two partitions 16 samples a core cycle. Acquisition supplies
32 x 40 MS/s / 120 MHz = 10.7 samples a cycle to a 32-lane line. The row port
of a partition (16 lanes in 2 cycles) matches its banks. At rate 1 one read
serves two depths, so each row costs a bank 2 cycles against the 3 cycles in
which its samples arrive. At a rate R below 1 a pair serves 2 / R depths and
one read at most two of them, so the four elements of a bank need up to 8/3
reads a row. With the grant and the credit loop of the alignment buffer
(section 5.8) the bank then cannot keep up with the samples below a rate of
about 0.85, and the rows take close to 3 cycles each, never fewer than the
row port's 2. Above rate 1 the samples of a row take 3 x R cycles to arrive,
and a bank needs at most one read per element and depth. The rule of
section 6.3 therefore takes P = max(R_hi, 1) sample periods, of 3 core cycles,
as the longest time that a row can take.

9.5 Line latency
----------------

Line latency runs from the arrival at the pins of the earliest first sample
that the line reads to the acceptance of the line's last beat, with bf_ready
held high. The line's span is the number of samples from that earliest first
sample to the latest last sample that any element reads. Samples arrive every
3 core cycles, so the latest last sample arrives 3 x (span - 1) cycles after
the earliest first one, and the last row leaves after the tail estimated
below.

=========================================================  ============
Step                                                       Core cycles
=========================================================  ============
partner of the last sample, when that sample is even       3
capture, pairing and write queue (up to 4 word cycles)     6
pointer register and crossing                              5
readable check and eligibility                             1
grant to partition row output                              5
crossbar and packetizer                                    4
output buffer to acceptance                                1
contention and clock phase                                 5
total                                                      about 30
=========================================================  ============

The latency is therefore about 3 x (span - 1) + 30 cycles while the samples
set the pace. The line sequencer bounds the span by
B = S + Q + 1 + ceil(M x P) (section 6.3). The latest sample of row r lies
at most ceil(r x P) samples after the largest start, each later row takes at
most P sample periods (section 9.4), and the shots of the line's groups start
at most Q sample periods apart. The last row therefore leaves within
3 x (B - 1) + 30 cycles of the earliest first sample. This meets 6,400
cycles for B up to (6,400 - 30) / 3 + 1 = 2,124 samples, the limit of the
span condition. The requirement's 2,048-sample line is a line whose span is
2,048 samples, which gives 3 x 2,047 + 30 = 6,171 cycles, 229 inside the
6,400 limit. At rate 1 with no accel B is the span plus Q, so a line of
2,048 rows may start its elements up to 70 samples apart. The workload run
includes this line, whose span is 2,118 samples, and prints the longest line
as FIGURE line_cycles: 6,376 cycles, or 3 x (span - 1) + 25, with the groups'
shots starting together (signoff run --only bench on commit ee83f27).
The review of the acceptance rule measured 6,393 to 6,399 cycles on lines of
span 2,124 (Jacaranda-RDG design review, section 3), so the span limit has a
margin of one cycle.

9.6 Output stream and stem
--------------------------

The stream has 466 data pins (section 4.5), and with bf_valid and bf_ready
468 pins in the stem. At one free track each on Metal2 (0.48 um pitch in the
technology LEF) they take 468 x 2 x 0.48 = 449 um, which sets the stem at
about 450 um. The flow's Metal2 tracks are at 0.42 um, which would need only
393 um.

9.7 Pins and outline
--------------------

The partition's 236 north pins need 236 x 2 x 0.48 = 227 um at one free track
each. A descriptor bank is 784.5 um wide and, centred on a 30 um channel,
reaches 377 um into each neighbouring partition, 19 um past the outer third
of a 1,075 um edge. The middle 320 um of the north edge stays clear for the
pins. At first 100 um under each bank was planned, 2 x 100 / 0.42 = 476
horizontal tracks on Metal3 and Metal5 for the 236 signals of the outer
partition and the bank's 141 signal pins. Built, about 450 nets crossed that
corridor, since the top's own logic spreads west and east of the stem, and the
global route's layer adjustments (0.30 on Metal3, 0.15 on Metal5) and the
bank's straps leave about 370 of the 476 tracks: top run 14 overflowed there
on 1,363 edges, 826 of them on Metal3, where run 12 had just fitted. The
corridor is therefore 160 um, about 590 usable tracks, and the band is the
bank's 191 um, the 160 um under it and about 30 um for the north pins, 380 um.
The top's outline grows by 60 um in height, about 0.31 mm2.

The first estimate gave the top 4 x 1,075 + 2 x 30 + 450 = 4,810 um of
partitions, channels and stem, and 1,827 + 320 + 23 = 2,170 um of height with
the strip of word port buffers, inside an outline of 5,100 by 2,300 um. The
outline is now derived from the built partition instead
(flow/scripts/floorplan_top.tcl): with the partition of section 9.8 at
1,175.4 by 1,985.6 um and the 380 um band, the die is 5,233.8 by 2,409.0 um,
12.61 mm2, inside the locked ceiling of 13.0 mm2.

9.8 Cells and area
------------------

The partition was synthesized by the flow (Yosys with ABC_AREA=1, SG13G2
typical library) at two values of ALIGN_DEPTH, with the results below. The cell count
includes the four banks, and logic cells are counted without buffers and ties.

===========  ======  ===========  =====  ===========  ===================
ALIGN_DEPTH  Cells   Logic cells  Flops  Clock gates  Std-cell area (um²)
===========  ======  ===========  =====  ===========  ===================
8            29,403  27,237       5,639  166          485,300
4            26,326  24,313       4,626  102          417,700
===========  ======  ===========  =====  ===========  ===================

Depth 4 lies nearest the planned 16,500 cells and is held in rdg_pkg. The plan
estimated the partition too low because the 16 delay recurrences, with their
39-bit position and 28-bit rate adders, take about 11,000 cells. Each step of
ALIGN_DEPTH moves about 730 logic cells and 16,900 um², so the largest
accepted value, 12, would add about 5,800 logic cells to depth 4.

The four banks take 602,600 um² (150,650 um² each). The 52% is the
utilization of the finished partition: every placed cell but fill, banks,
taps and diodes included, over the core of the signed-off database. The
outline is therefore set from the cell area that the finished partition will
hold. The floorplan step counts the scan netlist's cells, with each tie cell
counted once for every eight pins that it holds, since nearby pins share one
after global placement. It multiplies that by a growth factor for the clock
trees, repairs and diodes, adds the banks, divides by 0.52 and takes the
width and height at 1:1.7 in whole sites and rows (``floorplan.tcl``).

The growth factor was set at 1.18 ahead of partition run 17, from the first
signed-off partition less the clock tree and tie cells that this flow no
longer spends. Run 17 measured it as below, with the sources of the commit
that records it.

=================================  =============  ============
Stage                              Cell area      Over the
                                   (um²)          floorplan
=================================  =============  ============
synthesis                          418,100        0.85
floorplan, scan flops in           489,600        1.00
placement, legalized               501,100        1.02
clock trees and their repair       543,300        1.11
global route and its repair        554,900        1.13
detailed route                     555,500        1.13
repair round on the routed layout  559,100        1.14
=================================  =============  ============

At 1.18 the core is (489,600 x 1.18 + 602,600) / 0.52 = 2.270 mm², which
the floorplan step takes as 1,155.4 by 1,965.6 um (1:1.70). With the 10 um
margin the die is 1,175.4 by 1,985.6 um, 2.334 mm², inside the outline
ceiling of 2.45 mm². Run 17 finished at 1,161,750 um² of cells and banks,
51.3% of the core. The measured 1.14 would size the core for 52.0%; the
factor stays at 1.18 while the finished figure lies inside the 2 points
that the target allows, since a new outline moves every placement.

The top's 17,000 cells are still the plan's estimate. They are mostly its
4,100 flops (partition interfaces, crossbar and output buffer), the lane select
of the crossbar and the buffers of its long routes.

9.9 Bank read path
------------------

The bank read path binds the core clock. Its budget is shown below.

===============================================================================  ======
Item                                                                             ns
===============================================================================  ======
core period                                                                      8.333
setup uncertainty                                                                -0.25
B_CLK to B_DOUT at the slow corner, 0.19 ns slew and 10 fF (6.63), 5% derate     -6.97
capture flop setup, scan flop at the slow corner                                 -0.32
left for the wire to the flop and any lateness of B_CLK                          0.79
===============================================================================  ======

The output is therefore captured by a flop at the macro pins with no logic in
between, and each bank's B_CLK must arrive no later than its capture flops.
The descriptor banks' outputs are registered at their pins in the same way.

9.10 Word clock tree
--------------------

Word bus data can arrive 3.0 ns after its clock at the pin. A capture flop
clocked at 2.5 ns keeps 0.45 ns for the hold uncertainty and the flop's own
hold time. The 0.5 ns skew limit then puts every other sink, the banks' A_CLK
pins included, at 2.0 ns or later, so the word domain has one tree with every
sink between 2.0 and 2.5 ns. Setup leaves 12.5 + 2.0 - 5.5 - 0.4 - 0.32 =
8.3 ns from the pin to the capture flop.

The window counts from the top's group clock pin, through both levels. With
the word logic under its pins the partition's own word tree is short (0.85 to
1.17 ns behind its word_clk pin in its slow view), so the top delays each word
clock ahead of its partition until the middle of that tree meets the middle of
the window (``clock_balance_top.tcl``).

In shift mode the tester may change the word bus 0 ns after the group clock
at the top's port (the shift budget of 0 to 16 ns), and a clocked port keeps
its hold check in every mode. The partition holds the bus from its own pin:
its flow repairs hold on the bus against a minimum delay of 0 from the pin,
which adds delay cells between the pins and the capture flops. The top delays
each word clock by about 1.2 ns ahead of its partition, so the top's flow adds
the rest, delay cells between its word ports and the partition, against the
same minimum of 0 from the port, from its first hold repair on
(``flow/rdg_top/flow.sdc``). The functional budget of 3.0 ns keeps its setup
margin after them.

9.11 IR drop
------------

The drops of the two levels add, so the 3% limit per rail (36 mV at 1.2 V) is
shared out as 2.0% (24 mV) inside the partition and 1.0% (12 mV) at the top.
The partition takes the larger share because its current flows in Metal1 rails
and through the via stack to Metal5 and TopMetal1. The top's share covers its
TopMetal1 and TopMetal2 grid, which is thick and fed at both ends of every
strap.

9.12 Flow margins
-----------------

Sign-off extracts the slow corner with 12% more capacitance than the nominal
rules and the fast corner with 12% less. Every stage of the flow estimates
wires with the same scaling (``layer_rc.tcl``), and the flow's last report
reads its routed extraction under both scalings (``corner_report.tcl``), so
the flow's routed slack is sign-off's. The timing repair at global route
still reads its wires from the global route, which came 0.68 ns short of the
routed extraction on partition run 20, so repair rounds on the routed
database remain (``eco.tcl``): one at the top, and two in the partition.

From global route on, ``repair_design`` works inside the library's limits by
the margins below (``grt_margins.tcl``). The slew margin at the top halves the
limit, since weak gates inside the limit, at 1.4 to 2.4 ns, made the worst
routed paths of top run 12.

=========  ==================  ==============
Level      Capacitance margin  Slew margin
=========  ==================  ==============
rdg_part   20%                 20%
rdg_top    20%                 50%
=========  ==================  ==============

The repair round's own new nets have no parasitics when it repairs them, so it
uses buf_4 and stronger for its buffers and puts no strong buffer beside a
driver with less than 0.3 ns of hold.

9.13 Core clock tree
--------------------

The core clock's insertion and skew limits (section 2.1) count over every
flop clock pin of all five blocks, timed flat from the top's core_clk port.
Clock gates are part of the tree and are no sinks, their flops are. The ring
and descriptor banks' clock pins are left out, because each is set early on
purpose: a bank's clock must reach it no later than the flops that capture
its read data (section 9.9). The word trees count their banks' A_CLK pins,
which lie inside the word window (section 9.10).

The skew limit of 0.6 ns is shared as follows.

===================================================  ============
Part                                                 Budget (ns)
===================================================  ============
spread of one partition's flops behind its pin       0.40
arrival at the four partitions' core_clk pins        0.05
top flops, placed inside the partitions' spread      0.00
extraction and routing against the tree's estimate   0.15
===================================================  ============

The partition's tree is balanced leaf by leaf after it is built
(``post_cts.tcl``): late leaves get stronger buffers, early ones weaker
buffers or a buffer ahead, and flops left one level above their leaves are
moved onto them. Below each clock gate the tree builder makes a bare H-tree,
since it clusters registers only on nets of more than 200 sinks, so the
registers of each gate's subtree are first dealt out to their nearest leaves
(at most eight loads each) and the leaves moved to their registers. On
partition run 20 the spread was still 2.36 to 3.27 ns on sign-off's
extraction, against 2.72 to 3.12 ns estimated. The tree builder had stood one
branch buffer 694 um from its leaves, and whole gated subtrees came early,
neither of which the placement estimate shows. The partition's routed layout
therefore gets a clock round on sign-off's own extraction
(``eco_clock_part.tcl``): a branch buffer far from its late leaves moves to
them, and each early gated subtree or leaf gets buffers ahead of it, so that
the flops lie within a window of 0.40 ns. Partition run 21 came out at 2.58
to 2.98 ns. The top balances its four partition pins and the head of its own
register tree twice, on placement estimates when the tree is built and on
sign-off's parasitics in its repair round (``eco_clock_top.tcl``), with the
top's median flop placed at the middle of the partitions' flops. Flat, top run
15 over partition run 21 reads 0.555 ns of core skew (3.776 to 4.331 ns): the
partition pins came within 0.065 ns, above their 0.05 ns budget, which the
extraction's share covered.

10 Scan
=======

Scan flops replace every flop except the first stage of each synchronizer
(sync_q[0]) and the reset pipeline flops. Chains stay within one clock domain,
so no lockup latches are needed, and each chain runs from its own top port to
its own top port. The chains are listed below.

==================  ==============  ======  ================
scan_in, scan_out   Block           Domain  Flops (estimate)
==================  ==============  ======  ================
5N                  partition N     word    870
5N+1 to 5N+4        partition N     core    930 each
20 to 23            top             core    950 each
24                  top             ring    290
==================  ==============  ======  ================

In RTL the partitions' scan_out and the top's bits 20 to 24 are tied 0, and the
flow stitches the chains. The partition figures divide the 4,626 flops of the
first synthesis, less the first synchronizer stages and the reset pipelines.
The longest chain shifts in about 38 us at 40 ns.

11 Verification
===============

A Python reference model of the top and the self-checking top-level testbench
are written from this specification, independently of the RTL. The partition
is tested where it stands, as dut.u_part0 to dut.u_part3. The testbench runs are listed below.

=====================  =====================================================
Run                    Content
=====================  =====================================================
+test=workload         full 2,048-deep lines back to back, one at the span
                       bound of 2,124 samples, apertures on two and on three
                       partitions, a shot of odd length, no row error on
                       clean data, FIGURE line_cycles and the power activity
+test=stop_restart     each word clock stopped and restarted three times
                       during acquisition, at any phase
+test=core_reset       core reset alone in mid-traffic, a ring access pending
                       during it and one in the first cycle after it
+test=word_reset       each word reset alone in mid-traffic, a shot in the
                       first cycle after it
+test=ring_reset       ring reset alone in mid-request, a ring access in the
                       first cycle after it
+test=scan_reset       each reset port released in scan capture, acting on
                       the first edge after the release
+test=backpressure     bf_ready low for 700 and for 1,600 cycles mid-line
+test=conflict         bank-conflict stress, four elements of a bank at once,
                       shots triggered at 26 times across the end of the
                       load with group 1 60 to 90 ns behind group 0
+test=errors           parity and lap injection, lines at and one past each
                       limit of the acceptance rule with their STATUS
                       reasons, gathered and cleared, a line at the age
                       limit with one group 90 ns late, invalid and rejected
                       commands, ring errors
+test=shot_binding     a shot train at 300 ns with group 1 up to 99 ns behind and
                       short lines back to back, and group 0's shot swept
                       across the release of group 1's word reset while a
                       line waits
+test=abort_race       ABORT written while the waiting line's shot set
                       completes in the core
=====================  =====================================================

Besides the testbench, a scan shift simulation runs through every chain, a
four-state simulation checks that no control output is unknown after reset,
and a check of the elaborated RTL finds every held crossing register of
section 2.5 free of any reset.
