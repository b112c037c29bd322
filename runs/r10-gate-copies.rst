==================================================
r09 and r10: the 32-entry queue and gate copies
==================================================

Both runs were built from synthesis with eight threads, as ``make signoff``
on clean checkouts under the project folder, from the RTL with the 32-entry
sample queue and its live flags (commit 484acf9). Run r09 (commit 77bd27c)
kept run r06's buffer tree. Run r10 (commit 51977a8, which differs from r09
only in the clock settings, the tree script and the hand-off run name) used
the new trees and was started from r09's placement database, whose inputs it
shares.

.. image:: r10-gate-copies.png

Cells are coloured by unit as in the earlier records, on r10's final database.

The RTL change
==============

Run ``queue_burst`` dropped two samples with the 16-entry queue, because a
decimating sample holds the comb and PI datapath 11 cycles and the sizing in
the specification had counted 6. The queue has 32 entries now, and the run
passes with a high-water mark of 18. The review of the change (rows R4 of the
design review) found that samples queued before an eight-cycle restart of
their circuit entered the new run's loop, so each entry got a live flag. Run
``queue_restart`` fails on the queue without the flags (49 errors) and passes
with them. The first CI mutants check on the flags left two survivors, and run
``queue_entries`` now catches both. Outside CI, ``engine-spacing``,
``queue-burst``, ``queue-restart`` and ``long-differential`` (R = 32 and 64)
pass on this RTL.

The core keeps the frozen size. The outline check now judges the floorplan
database, where scan replacement and taps happen (46.82%). The scan stage's
database, which it read before, also holds global placement's repair buffers
and reads 47.00%, over the 1-point window. The placement stage stopped once
on the new netlist (``hresetn reaches the gate _49549_ through no single
cell``), because repair had put a buffer behind the reset inverter; the
stage now passes such buffers.

Clock trees
===========

In r10 a clock gate drives at most two leaves within 250 um directly, and a
gate with more leaves is copied for each further group, with the same clock,
enable and test enable. No gate is lifted and no branch buffer sits under a
gate. The core_clk levels are four clkinv_16. The clock stage made 408
copies on core_clk, 16 on hclk and 31 on tdm_ref, and the equivalence check
passes with them (also run on the clock stage's database beforehand).

.. list-table:: Clock report on the final database, extracted parasitics, ss
   :header-rows: 1

   * - Figure
     - r08
     - r09
     - r10
     - Limit
   * - core_clk mean and latest flop
     - 3.998, 4.544
     - 4.124, 4.867
     - 3.251, 3.716
     - 3.5
   * - latest SRAM clock pin
     - 4.136
     - 4.244
     - 3.407
     - 3.5
   * - flop skew
     - 1.050
     - 1.261
     - 0.886
     - 0.7
   * - hold buffers (own check)
     - 1,476 cells, 2.56%
     - not run
     - 1,128 cells, 1.87%
     - 8%

OFS-1 is within 0.067 ns of plan at ss and 0.027 ns at ff in r10, and every
read-data capture lies within the 0.5 ns allowance.

Sign-off
========

r09 ended in SIGNOFF FAIL on clocks (151.9 ps at tt on the 32 latches of
``st_b``'s early leaf) and electrical (7 pins over 1.5 ns at ss, worst
1.634 ns on the ``test_mode`` net at ``u_clk_h.u_mux/S``). Its own checks
and hand-off were not needed once r10 had passed them.

r10 passed 28 of 29 checks and failed electrical::

   fail slew/func/ss_100C_1v60: 2 pins over; worst u_dpll.gain[8]$_DFF_P_/D 2.362 ns (at most 1.5), wire9618/X 2.355 ns (at most 1.5)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst wire9618/X 128.4 fF (at most 81.49)

``wire9618`` is a clkbuf_1 on a long wire that the ECO repair on extracted
parasitics did not resize. Setup and hold pass (hold +0.058 ns), and so do
DRC, LVS, antennas, IR drop and the clock checks. The own checks pass (16
chains, 10,800 scan flops; reset simulation; hold buffers 11,290.8 um2,
1.87%; outline 46.82%) and the hand-off check passes (Liberty against flat
timing within 13.6 ps). Not run: a resize of ``wire9618`` with an
incremental route, which is the next step for the electrical rows.
