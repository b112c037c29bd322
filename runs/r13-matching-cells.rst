=======================================
r13: matching cells without delay cells
=======================================

The flow ran as ``make signoff`` on a clean checkout of commit b8b5cec with
eight threads. As in r12, the databases up to placement were copied from
r11's build, whose stamps match, and make started at the clock stage. The
only flow change against r12 is the choice of matching cells, clkbuf_8 and
clkbuf_4 without the clock delay cells. The stop at the end of the previous
work period ended the run in the ECO stage's repair. The next make on the
same build started again at the ECO stage's extraction, since every stamp
before it still matched.

.. image:: r13-matching-cells.png

The full sign-off command was stopped a few minutes in, to keep the cores
for run r14. The record holds the clock report and the command's clock and
timing groups (``--only clocks,timing``, four cores) on the final database.
The own checks and the hand-off were not run on it.

Clock stage
===========

The clock stage chose clkbuf_4 for the free flops of ``hclk`` (their mean
0.092 ns ahead of the gated flops at ss) and kept clkbuf_8 for ``core_clk``
and ``tdm_ref``. Every other figure of the stage is the same as r12's
(latest core_clk flop 3.319 ns, flop skew 0.540 ns, placement estimates).

Routing and the ECO stage
=========================

Global routing left no overflow, with core_clk at 0.000 ns (the state-read
latches borrow), hclk at +3.267 ns and tdm_ref at +4.521 ns at ss. Detailed
routing ended with no violation in 47.6 minutes, with the machine shared.

::

   step                        drc  antenna  setup_ns  failing   hold_ns  failing
   before                        -      124     0.000       64     0.060        0
   repair                        0      127         -        -         -        -
   antenna_1                     0       13         -        -         -        -
   antenna_2                     0        1         -        -         -        -
   antenna_3                     0        1         -        -         -        -
   antenna_4                     0        0         -        -         -        -
   final                         0        0    -0.012       68     0.087        0
   electrical_1                  0        0    -0.013       68     0.087        0

The repair found 47 slew and 2 capacitance misses, resized 20 cells, added
8 buffers and 3 hold buffers, and estimated setup met. Its route took one
session (9.1 minutes) and four antenna rounds. On the extraction after
those routes four clock-gate enables of ``u_tdu.g_circuit[2]`` were short
at ss by up to 12 ps. The electrical round then repaired 3 slew and 1
capacitance misses (5 cells resized, 1 buffer) but had no setup repair, so
the miss stayed. Commit ebdf54a lets the electrical rounds repair setup and
hold where their extraction shows them negative.

Results
=======

The clock report on the final database (extracted, ss unless noted):

.. list-table::
   :header-rows: 1

   * - Figure
     - r12
     - r13
     - Limit
   * - core_clk mean and latest flop
     - 3.170, 3.558
     - 3.155, 3.543
     - 3.5
   * - latest SRAM clock pin
     - 3.411
     - 3.398
     - 3.5
   * - core_clk flop skew, ss and ff
     - 0.638, 0.220
     - 0.640, 0.223
     - 0.7
   * - OFS-1 at ss (plan 1.0)
     - 0.945 to 1.018
     - 0.936 to 1.044
     - within 0.15
   * - OFS-1 at ff (plan 0.38)
     - 0.412 to 0.437
     - 0.405 to 0.448
     - within 0.15
   * - tdm_ref latest flop and skew
     - 3.191, 0.389
     - 3.200, 0.400
     - 4.0, 0.6
   * - hclk earliest and latest flop
     - 2.324, 2.568
     - 2.294, 2.572
     - none

The sign-off command's clock and timing groups::

   PASS  electrical   19 of 19 items passed, 379 s
   FAIL  slack        41 of 42 items passed, 382 s
   PASS  clocks       16 of 16 items passed, 812 s
   figures: period_ns=12 setup_slack_ns=-0.012554 hold_slack_ns=0.04328 ...

The clock slew miss of r12 is gone: no clock pin is over 150 ps at tt. The
setup miss is the clock-gating check found by the ECO stage::

   Startpoint: u_tdu.frame_type[0]$_DFF_PN0_
   Endpoint: u_tdu.g_circuit[2].u_reference_icg.u_gate_copy_3
                                          -0.0126   slack (VIOLATED)

The enable reaches the gate 10.7 ns after a flop clocked at 3.29 ns, and the
gate's own clock pin sits one stage above the flops, at 2.48 ns. The
core_clk insertion stays over the cap by 43 ps.

Not run on this database: the rest of the sign-off command, the own checks
and the hand-off views.
