========================================================================
r15: early clock groups sized again in the ECO stage's electrical rounds
========================================================================

The flow ran as ``make signoff`` on a clean checkout of commit 6345299 with
eight threads. Commit 6345299 changes only the ECO stage's inputs
(``flow/eco.tcl`` and ``flow/ces_top/eco.tcl``), so the databases up to
detailed routing were copied from r14's build, whose stamps match, and make
began at the ECO stage. Run r16 later rebuilt every stage from an empty build
folder and reproduced this run's databases (see its record).

Two things in how it ran are not as ``make signoff`` alone would do them:

- The hold-buffer list (``reports/hold_buffers.txt``) was reset before the
  run to the clock stage's 126 names, to drop r14's ECO names. That also
  dropped the one buffer of global routing, ``hold9723``. The own hold-area
  check therefore failed on this run's list, naming ``hold9723``, and was run
  again with a list of r14's first 127 names (clock stage and global routing,
  whose databases this run shares) followed by this run's ECO names. Run r16
  builds its list from an empty folder.
- The session stopped while the sign-off command ran its DRC. The next
  session ran ``signoff run signoff/ces_top.toml --record`` again on the same
  final database, and beside its DRC the clock report, the own checks and
  ``make handoff HANDOFF_RUN=r15``.

.. image:: r15-offset-rounds.png

The ECO stage
=============

The ECO stage up to its first electrical round ran as in r14 and gave the
same table, since its inputs and its routed database are the same::

   step                        drc  antenna  setup_ns  failing   hold_ns  failing
   before                        -      116    -0.078       70     0.051        0
   repair                        0      121         -        -         -        -
   antenna_1                     0       11         -        -         -        -
   antenna_2                     0        2         -        -         -        -
   antenna_3                     0        1         -        -         -        -
   antenna_4                     0        0         -        -         -        -
   final                         0        0     0.000       64     0.088        0
   electrical_1                  0        0     0.000       64     0.089        0

The repair route stopped twice on DRT-1231 and routed clean the third time,
as in r14, and the shift-mode step again added 1,279 hold buffers.

The first electrical round read OFS-1 ``st_a`` at -0.172 ns off plan on its
own extraction (``st_b`` +0.063 ns). Being more than 0.1 ns off
(``eco_offset_round_error``), ``st_a``'s early tap and trim cell were sized
again over the 21 pairs of tap and trim cells: clkbuf_8 and clkbuf_8 became
clkbuf_16 and clkdlybuf4s25_2, estimated at +0.041 ns. The round's repair
resized 10 cells and added 2 buffers for 36 slew and 1 capacitance misses.
Its first route session stopped on DRT-1231 (a reset pin of
``u_cfg_link.cfg_word[360]``); the second, with that net's wires removed
too, routed clean in 5.7 minutes. The second round found both offsets within
0.1 ns (``st_a`` +0.068 ns, ``st_b`` +0.093 ns), no slew or capacitance
miss, setup met and hold at +0.089 ns at ff, and ended the stage.

Clock figures
=============

From the clock report on the final database with extracted parasitics,
against r14's final database:

.. list-table::
   :header-rows: 1

   * - Figure (ss unless noted)
     - r14 final
     - r15 final
     - Limit
   * - core_clk mean and latest flop
     - 3.166, 3.434
     - 3.209, 3.477
     - 3.5
   * - latest SRAM clock pin
     - 3.199
     - 3.243
     - 3.5
   * - core_clk flop skew, ss and ff
     - 0.652, 0.228
     - 0.652, 0.228
     - 0.7
   * - OFS-1 st_a at ss (plan 1.0): port 1 clock, latches
     - 0.828, 0.831 to 0.840
     - 1.043, 1.047 to 1.055
     - within 0.15
   * - OFS-1 st_b at ss (plan 1.0): port 1 clock, latches
     - 1.058, 1.062 to 1.070
     - 1.081, 1.085 to 1.093
     - within 0.15
   * - OFS-1 at ff (plan 0.379)
     - 0.381 to 0.447
     - 0.440 to 0.456
     - within 0.15
   * - tdm_ref latest flop and skew
     - 3.257, 0.284
     - 3.257, 0.284
     - 4.0, 0.6
   * - hclk earliest and latest flop
     - 2.271, 2.497
     - 2.271, 2.497
     - none

The clock report passes. Every OFS-1 sink is within 0.093 ns of plan at ss
and 0.077 ns at ff. The read-data capture registers stay within their
0.5 ns window (the ``st_a`` and ``st_b`` latches -0.012 to -0.002 ns
against their port 1 clock).

Every core_clk sink moved 43 ps later (mean and latest flop alike, and the
latest SRAM pin by 44 ps). The cause, read on the chain to the latest flop
in both final databases: the larger ``st_a`` tap (clkbuf_16 in place of
clkbuf_8) sits on the root mux output net beside ``core_clk_drive`` and
``st_b``'s tap, and the mux2_4 drives it 15 ps later (0.367 to 0.382 ns at
``core_clk_drive``'s input). The slower edge adds another 19 ps through
``core_clk_drive`` (0.852 to 0.886 ns at the trunk inverter). The latest flop
is now 23 ps inside the 3.5 ns cap. The electrical round's choice of tap
accounts for the offset, which is a difference from the mean, but not for
the cap; this is listed as a weakness in the README.

Results
=======

The sign-off command passes every check::

   PASS  slack        42 of 42 items passed, 558 s
   PASS  clocks       16 of 16 items passed, 1227 s
   PASS  lvs          11 of 11 items passed, 1806 s
   PASS  drc          3 of 3 items passed, 2744 s
   SIGNOFF PASS ces_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is met at ss, tt and ff in both modes (the state-read latches borrow).
Hold is +0.295/+0.186/+0.087 ns in func and +0.271/+0.088/+0.059 ns in shift
at ss/tt/ff. Power is 82.58 mW on the ``workload`` run (an estimate, typical
SRAM view; macros 49.11 mW, clock 21.06 mW), the cells take 636,297 um2, the
wires 3.572 m, and the IR drop is 0.812 mV on VPWR and 0.794 mV on VGND (an
estimate, macros at 3 mW). DRC passed with density not checked. Coverage
is 98.84% of lines and 98.47% of branches, and the mutants 30 of 30 and 20 of
20.

The own checks: scan shift through all 16 chains (10,800 scan flops), the
four-state reset simulation and the outline (49.27% final utilization)
pass. Hold area failed as run on the reset list (above); with the corrected
list it passes with 1,413 cells, 14,143.6 um2, 2.22% of 636,296.5 um2 against
8%.

The hand-off views (``HANDOFF_RUN`` r15) pass their check: model against flat
+9.5 ps at ss, +5.2 ps at ff and +5.7 ps at tt, all on ``hwdata`` setup arcs.

With this run no row of ``signoff/pending`` is left. The figures are
repeated by run r16, which the README quotes.
