=================
Synchronizer MTBF
=================

1 Synchronizers
===============

Every signal that crosses between clock domains passes through rdg_sync, and
every reset port is released through rdg_reset_sync. Both are chains of
sg13g2_dfrbp_1 flops on the destination clock. Their depth S is held in rdg_pkg
as SYNC_STAGES and RESET_SYNC_STAGES, and both are 2. Each synchronizer
instance must reach a mean time between failures (MTBF) of at least 100 years
at the slow corner (1.08 V, 125 C, mos_ss) at its own toggle rate. With S = 2
every instance exceeds this by more than twelve orders of magnitude, so no
crossing needs a third stage.

The MTBF follows the first-order model given in "How Many Flops for a
Century?", section "The formula".

.. math::

   \mathrm{MTBF} = \frac{e^{t_r/\tau}}{T_0 \, f_{clk} \, f_{data}}

Here f_clk is the destination clock, f_data is the rate at which the
synchronized signal changes, tau is the regeneration time constant of the first
flop and T0 is its metastability window. Each stage after the first adds one
period less the flop's own delays to the resolution time.

.. math::

   t_r = (S - 1)\,(T_{clk} - t_{cq} - t_{su} - t_{unc})

t_cq is the nominal clock-to-Q delay of the first stage, t_su the setup time of
the next stage and t_unc the setup uncertainty of the destination clock
(Jacaranda-RDG specification, section 2.1). T0 is defined against the nominal
clock-to-Q delay, so a failure is a first stage whose Q switches later than
t_cq + t_r after the clock edge.

2 Flop constants
================

The constants were measured on sg13g2_dfrbp_1 at the slow corner in three
cases, listed in the following table. A data crossing uses the worse of the two
data cases and a reset synchronizer uses the reset release case. The setup time
of the next stage is the larger of the two data setup times, 201.1 ps.

=============  ===========================================  ========  =======  =========  ==========
Case           Pin moved across the rising clock edge       tau (ps)  T0 (ps)  t_cq (ps)  Setup (ps)
=============  ===========================================  ========  =======  =========  ==========
data rise      D rises, RESET_B high                        117.6     29.8     308.2      201.1
data fall      D falls, RESET_B high                        109.7     76.3     278.9      182.3
reset release  RESET_B rises, D high, as in rdg_reset_sync  117.6     29.8     308.2
=============  ===========================================  ========  =======  =========  ==========

3 Toggle rates
==============

The rate used for each crossing is an upper bound derived from the design, as
follows.

==================  ==========  ======================================================================
Crossing            Rate (MHz)  Bound
==================  ==========  ======================================================================
write pointer       20.0        A pair is four words in each bank and port A writes one word per word
                                cycle, so wp advances at most once in four word cycles. One Gray bit
                                changes per step, so the 12 bits of a partition together change at
                                this rate. Bit 0 alone changes at 10 MHz.
group status        80.0        The status changes only at word reset, and the word clock frequency is
                                used as the bound because no frame rate is assumed.
shot request and    48.0        Each change of one handshake signal waits for the last change of the
acknowledge                     other to pass a synchronizer, which takes at least one period of each
                                clock, so changes are at least 12.5 ns + 8.333 ns apart.
ring request and    20.7        The same bound with the ring clock, 40 ns + 8.333 ns.
acknowledge
reset releases      120, 80,    The destination clock frequency is used as the bound.
                    25
==================  ==========  ======================================================================

The handshake bound is pessimistic. A full round trip at S = 2 takes about
125 ns, which limits the shot request to 16 MHz.

4 MTBF table
============

The MTBF of one instance of each synchronizer is given in the following table.
Needed S is the smallest depth that reaches 100 years, and S is the depth in
rdg_pkg. The last row combines the failure rates of all 24 instances.

========================  =============  ========  =========  ==========  ========  ========  ===  ============
Crossing                  From           To        Instances  Rate (MHz)  t_r (ns)  Needed S  S    MTBF (years)
========================  =============  ========  =========  ==========  ========  ========  ===  ============
write pointer (12 bits)   word_clk       core_clk  4          20.0        7.57      2         2    4.2e15
group status              word_clk       core_clk  4          80.0        7.57      2         2    1.0e15
shot request              word_clk       core_clk  4          48.0        7.57      2         2    1.7e15
shot acknowledge          core_clk       word_clk  4          48.0        11.59     2         2    1.8e30
ring request              ring_clk       core_clk  1          20.7        7.57      2         2    4.1e15
ring acknowledge          core_clk       ring_clk  1          20.7        38.49     2         2    3.1e130
core reset                core_rst_n     core_clk  1          120.0       7.57      2         2    7.0e14
word reset                gN_word_rst_n  word_clk  4          80.0        11.59     2         2    1.1e30
ring reset                ring_rst_n     ring_clk  1          25.0        38.49     2         2    2.5e130
all synchronizers                                  24                                              1.1e14
========================  =============  ========  =========  ==========  ========  ========  ===  ============

The core clock rows set the total. At their t_r of 7.57 ns, tau could be 1.75
times the measured value before the total fell to 100 years.

5 Measurement
=============

5.1 Deck
--------

The deck template mtbf/dfrbp_meta.cir.in holds one sg13g2_dfrbp_1 from the PDK
standard-cell SPICE netlist with the mos_ss models of cornerMOSlv.lib, at 1.08 V
and 125 C. CLK, D and RESET_B are driven through sg13g2_buf_1 cells, and Q is
loaded by the D pin of a second sg13g2_dfrbp_1 and 2 fF of wire. The inputs of
the buffers are tanh edges rather than PWL corners, because a PWL corner is a
simulator breakpoint that moves with the offset and changes the time grid from
run to run. Tolerances are set to reltol 1e-7, vntol 1e-12 and abstol 1e-15
with Gear integration and a 2 ps step limit. At the default vntol the delay
curve flattens near an offset of 1e-15 s.

5.2 Balance point and delay
---------------------------

For each case the offset between the moved pin and the clock is bisected from a
400 ps bracket down to 1e-20 s. The side on which the first stage falls is read
from its master latch (cell nodes net4 and net6) 2.7 ns after the clock edge,
since the latch has decided even when Q has not yet switched. The clock-to-Q
delay is then measured at 13 offsets from 10^-17.5 s to 10^-14.5 s past the
balance point on the side where Q takes the new value, four per decade, from
the clock at 50 % to the last crossing of Q at 50 %. Below this range the data
fall curve begins to bend on the numerical floor of its balance point, and
above it time-step events put jumps of up to 30 ps into the data rise delay.

A least-squares line through the points gives the two constants.

.. math::

   t_d(\delta) = a - \tau \ln(\delta / 1\,\mathrm{s}), \qquad
   T_0 = 2\, e^{(a - t_{cq})/\tau}

The largest residual from the line is 1.1 ps for the rising cases and 3.4 ps
for data fall. The factor 2 counts both sides of the balance point. On the late
side Q keeps its old value while the master latch resolves, so that side cannot
fail and the doubling is pessimistic.

t_cq is measured with the moved pin settled 2 ns before the clock edge. The
setup time is the pin-to-pin offset at which the clock-to-Q delay is 10 % above
t_cq, found by bisection to 0.1 ps.

5.3 Numerical checks
--------------------

The measurement was repeated twice with the deck changed. A 1 ps step limit
moved tau by at most 0.2 ps and T0 by at most 1.4 %. Trapezoidal integration
with reltol 1e-9, vntol 1e-13 and abstol 1e-16 moved tau by at most 0.2 ps and T0 by at most
2.2 %.

5.4 Running
-----------

The table is produced by ``python3 mtbf/mtbf.py`` from the checkout, with
PDK_ROOT set to the directory that holds ihp-sg13g2 and ngspice on the path. It
runs four single-threaded ngspice processes at a time and takes two to three
minutes. Decks, logs, the fitted points of each case and the printed table
are written to build/mtbf. The script reads S from rdg_pkg and exits with an
error when ngspice fails, when a measurement is missing, when a point has not
resolved within the deck, when a residual exceeds 5 % of tau, or when any row
or the total is under 100 years.

6 Limits
========

The cell netlist is the schematic netlist without layout parasitics, and
mismatch is not simulated. Either would have to raise tau by 75 % before the
total fell to 100 years. The model is extrapolated from the fitted offsets to
offsets near 1e-39 s, where the core clock rows fail, which assumes that
regeneration stays exponential. Only the slow corner is measured, and the
rates of the status and reset rows are bounds rather than expected rates.

7 Check against the frozen RTL
==============================

The table was checked against the RTL frozen at commit 28caed7 and its two
later changes (the line sequencer's acceptance rule, and its multiply in two
cycles). The RTL holds 24 synchronizer instances, the table's count:

=========================  =================================  ==========  =========
Instance                   Module                             Clock       Copies
=========================  =================================  ==========  =========
u_pointer_sync (12 bits)   rdg_core_receiver                  core_clk    4
u_status_sync              rdg_core_receiver                  core_clk    4
u_req_sync                 rdg_core_receiver                  core_clk    4
u_ack_sync                 rdg_word_pointer                   word_clk    4
u_request_sync             rdg_registers                      core_clk    1
u_acknowledge_sync         rdg_ring_slave                     ring_clk    1
u_core_reset_sync          rdg_top                            core_clk    1
u_word_reset               rdg_part                           word_clk    4
u_ring_reset_sync          rdg_top                            ring_clk    1
=========================  =================================  ==========  =========

Since the table was measured, the RTL changes touch no synchronizer: no
instance, width, clock or depth changed (SYNC_STAGES and RESET_SYNC_STAGES are
still 2), and the signals that they carry change no faster, since the new
refusal reasons of the line sequencer stay in the core clock domain. No row
changed, so ``make mtbf`` was not run again.
