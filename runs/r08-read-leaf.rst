==========================================
r08: the pts read clock and the last diodes
==========================================

The flow to the GDS ran as ``make signoff`` on a clean checkout of commit
d35d508 with eight threads, in a build folder that held copies of r06's
stage databases up to detailed routing (the same files that r07 started
from), so that the ECO stage and the finishing stage ran again. The
difference from r07 (commit f45732e) is one step of the ECO repair session
(commit 95967a1) and the pending list. Its ECO stage ended with no net over
the antenna rule, so the antenna row of the pending list no longer matched
anything. The sign-off run that had started was stopped, the row came out
(commit f4b0604, which changes only the pending list and the run name of the
hand-off views), and ``make signoff`` on that commit, with every stage up to
the GDS current, ran the sign-off command, the clock report, the own checks
and the hand-off. A first attempt, on commit 95967a1 with the same flow files,
stopped at the end of the ECO repair session, because the copied build
folder lacked the hold-buffer list that the clock and global-routing stages
write beside their databases. The list was restored from r07's build folder
by keeping the 570 names that r06's routed database holds, which are the
hold buffers of those two stages.

The checkout stood outside the project folder, where the sign-off command
finds no lock to compare (``lock`` N/A); ``signoff lock`` in the working copy
gave LOCK PASS.

.. image:: r08-read-leaf.png

Cells are coloured by unit as in the earlier records, on the final database.

The pts read clock
==================

The registers that take the read data of ``pts`` were clocked 0.526 to
0.548 ns after its port 1 clock at ss in r06 and r07, over the clock
report's 0.5 ns allowance. The macro pin has a leaf buffer of its own
(clkbuf_4), so the ECO repair session now times the latest capture against
the macro pin at ss on the extracted wires and, where it is over the
allowance less 0.1 ns, gives that leaf the first slower cell that brings it
inside. The other read macros keep their leaves, and the state macros,
whose port 1 clocks OFS-1 sets, are left out.

.. code-block:: text

   eco: pts port 1 clock leaf sky130_fd_sc_hd__clkbuf_2, latest capture +0.582 ns after the pin at ss
   eco: pts port 1 clock leaf sky130_fd_sc_hd__clkdlybuf4s15_2, latest capture +0.408 ns after the pin at ss
   eco: pts port 1 clock leaf sky130_fd_sc_hd__clkdlybuf4s18_2, latest capture +0.435 ns after the pin at ss
   eco: pts port 1 clock leaf sky130_fd_sc_hd__clkdlybuf4s25_2, latest capture +0.282 ns after the pin at ss
   eco: pts port 1 clock leaf core_clk_free_leaf_192 from sky130_fd_sc_hd__clkbuf_4 to sky130_fd_sc_hd__clkdlybuf4s25_2, latest capture +0.550 to +0.282 ns after the pin at ss

The later port 1 clock shortens the read paths from ``pts`` and lengthens
the hold of its port 1 inputs by the same 0.27 ns. Sign-off setup and hold
pass on both (below).

The ECO stage
=============

The rest of the stage ran as in r07: 120 clock leaves upsized, the OFS-1
taps and trims sized to the same cells (``buf_12`` and ``clkdlybuf4s50_2``
for both), 7 buffers, 25 resized cells and 47 hold buffers in the repair
session, 859 hold buffers in shift mode, two route sessions stopped on
DRT-1231 at the same reset pins and the third routed the repair with no
violation in 8.9 minutes.

.. list-table:: ECO antenna rounds, nets over the rule after each route (check_antennas)
   :header-rows: 1

   * - Round
     - Diodes by repair_antennas
     - Diodes at pins (own)
     - Route
     - Nets over the rule
   * - repair route
     - -
     - -
     - 8.9 min, 0 violations
     - 178
   * - 1
     - 784
     - 24
     - 13.2 min, 0 violations
     - 24
   * - 2
     - 56
     - 23
     - 7.4 min, 0 violations
     - 6
   * - 3
     - 10
     - 6
     - 5.8 min, 0 violations
     - 0

.. code-block:: text

   step                        drc  antenna  setup_ns  failing   hold_ns  failing
   before                        -      165    -0.415       66     0.068        0
   repair                        0      178         -        -         -        -
   antenna_1                     0       24         -        -         -        -
   antenna_2                     0        6         -        -         -        -
   antenna_3                     0        0         -        -         -        -
   final                         0        0    -0.072       66     0.073        0

As in r06 and r07, the failing count holds the 64 state-read latches, which
borrow and show 0.000 ns, and the -0.072 ns is the recovery path of
``u_rst_h_core`` on the ECO stage's extraction, which sign-off's own
extraction passes.

Sign-off
========

``make signoff`` on commit f4b0604 ran ``signoff run signoff/ces_top.toml
--record`` on the final database: **SIGNOFF PASS**, 28 checks passed (lock,
frozen, rebuilt, levels and faults not applicable, and record writing rather
than comparing). Among them are slack in both modes at ss, tt and ff (42 of
42), clocks (clock-pin slew 141.75 ps at tt), electrical, antenna, routing,
grid, IR drop, power, DRC (density not checked) and LVS. The command judges
its own checks only: the project's rows of ``signoff/pending`` below stay
open.

.. list-table:: Sign-off figures of the final database
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - verdict
     - FAIL (clocks on a stale row; antenna open, 1 net)
     - PASS
   * - hold slack at worst (shift, ff)
     - +0.059 ns
     - +0.057 ns
   * - clock-pin slew at tt
     - 141.75 ps
     - 141.75 ps
   * - antenna
     - 1 net
     - none
   * - cell area
     - 577,923 um2
     - 577,913 um2
   * - wire
     - 3.40 m
     - 3.39 m
   * - power (estimate, typical SRAM view)
     - 73.32 mW
     - 73.32 mW
   * - static IR drop
     - 0.045%
     - 0.045%
   * - ``scan_clk`` insertion (shift, ss and ff)
     - 4.957, 1.792 ns
     - 4.957, 1.792 ns

``runs/signoff.csv`` holds these figures from the ``--record`` run.

Clock report
============

On the final database with extracted parasitics, at ss (ff in brackets):

.. list-table::
   :header-rows: 1

   * - Figure
     - r08
     - Limit
   * - core_clk mean flop
     - 3.998 (1.444)
     -
   * - core_clk earliest and latest flop
     - 3.494, 4.544 (1.259, 1.634)
     - 3.5
   * - core_clk latest SRAM clock pin
     - 4.136 (1.497)
     - 3.5
   * - core_clk offset pins
     - 2.943 to 2.968 (1.070 to 1.083)
     - 3.5
   * - core_clk flop skew
     - 1.050 (0.375)
     - 0.7
   * - tdm_ref latest flop and skew
     - 3.305, 0.369 (1.208, 0.141)
     - 4.0, 0.6
   * - hclk mean flop and skew
     - 2.738, 0.310 (0.999, 0.097)
     -
   * - OFS-1, achieved against plan (1.0 ns at ss, 0.361 ns at ff)
     - +0.030 to +0.055 (-0.000 to +0.013)
     - 0.15
   * - ``pts`` read-data capture after the macro pin
     - +0.259 to +0.280 (+0.079 to +0.094)
     - 0.5
   * - other read macros (jb0 to jb3, st_a, st_b)
     - -0.108 to +0.018 (-0.039 to -0.000)
     - 0.5

The ``pts`` capture row passes and its pending row is out. The ``pts``
clock pin now arrives at 4.034 ns at ss, under the latest SRAM pin
(4.136 ns). The insertion cap and the skew miss as in r06 and r07, on the
same tree.

Own checks and hand-off
=======================

The own checks pass on the final netlist and database: scan shift through
all 16 chains (573 to 679 flops), the four-state reset simulation, the
hold-buffer area (1,476 cells, 14,774.2 um2, 2.56% of 577,913.0 um2 of
standard cells, limit 8%) and the outline (1.4001; 46.64% after scan
replacement, 48.07% final).

The hand-off step wrote every view with the run name r08 and its check
passed (HANDOFF CHECK PASS): the GDS with its top cell resolved, the
abstract at the die size, both netlists, the SPEF and Liberty of each
corner, the two resolved SDC files and the generated tables. Each Liberty
model agrees with flat timing of the hand-off netlist within -14.4 ps at
ss, -5.5 ps at ff and -8.1 ps at tt (tolerance 20 ps). The insertions in
the SDC headers are 3.989 / 1.440 ns for core_clk, 2.738 / 0.999 ns for
hclk, 3.075 / 1.127 ns for tdm_ref and 4.957 / 1.792 ns for scan_clk
(ss / ff). ``doc/offsets.rst`` is the offset table of this run, and
``doc/integration.rst`` quotes it.

Open
====

``signoff/pending`` keeps three rows, each the project's own:

- ``clock-insertion``: latest flop 4.544 ns and latest SRAM pin 4.136 ns at
  ss against 3.5 ns. Four built trees (r04 to r06; r07 and r08 keep r06's)
  and the inverter trials at the clock stage after r07 (recorded in
  ``r07-leaf-sizing.rst``) missed it.
- ``clock-skew-core_clk``: 1.050 ns at ss against 0.7 ns, missed by the
  same trees and trials.
- ``bench-queue-burst``: the testbench run fails on the frozen RTL; the fix
  needs an RTL change and a new layout.


Weaknesses found
================

- The hold-buffer list (``reports/hold_buffers.txt``) that the clock,
  global-routing and ECO stages extend is not a tracked output of any
  stage. A build folder that has the stage databases without it stops the
  ECO stage at the end of its repair session, as the first attempt of this
  run did, and a stale list would be read without a complaint as long as
  its names exist in the database.
- The run was not from synthesis: the databases up to detailed routing are
  r06's, whose inputs had not changed.
