=============================================
r04: jitter-buffer rows on the core edges
=============================================

The second full pass (``make detail_route``, then ``finish``, ``gds`` and the
sign-off command, eight threads, commits 817dccc and 2f9e7da). It decided
the floorplan that routes and the clock stage's skew trim.

.. image:: r04-edge-rows.png

Cells are coloured by unit as in r02 and r03, on the global-route database.
Global routing left no overflow, so nothing is drawn in red.

Floorplan
=========

r03 showed that the inner channel between the jitter-buffer rows could only
be left across the macros. Nets from the playout logic there were counted on
the r03 global placement by the side on which their other pins lay: 2,212
pin connections went east through a mouth 120 um tall, and 1,858 north or
south, where only the 80 um gap between the columns led out. The placer had
filled the channel with 6,886 cells, among them registers of ``tdu``,
``trib_link``, ``dpll`` and four tributaries besides those of ``jbuf``.

The rows now stand on the south and north core edges, 42 um in from the
edge. Their port 1 edges face a centre band 943 um tall, and their port 0
edges face 40 um routing strips under soft blockages. ``pts`` closes the
south row, and ``st_a`` and ``st_b`` keep their 130 um channel east of the
rows. A review of the change (rows R3-1 to R3-5 of the design review) moved
the AHB pins from the north-east, where the crossing into ``cfg_link`` had to
pass a 159 um corridor beside ``st_b``, to the north edge above the west band.

.. list-table:: Global routing of the global placement, ten passes, adjustments 0.2 0.1 0.1 0.05 0.05
   :header-rows: 1

   * - Floorplan
     - Overflow (gcells)
     - Wire (m)
   * - r03, inner channel (30 passes)
     - 7,818
     - 4.6
   * - rows on the edges, pts in the column
     - 544
     - 3.59
   * - rows on the edges, pts in the south row, AHB north-east
     - 292
     - 3.50
   * - rows on the edges, pts in the south row, AHB north-west (kept)
     - 315
     - 3.40

After the clock stage, 30 passes of global routing left no overflow::

   Total          2574392        468775           18.21%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 4282843 um

Antenna repair is back in the global-routing stage. Its first pass found
1,290 violations; five passes put in 2,085 diodes and 1,677 jumpers and left
13 nets for the detailed router.

Clock trees
===========

On the new placement the tree met the insertion cap but not the skew limit:
core_clk flops from 2.634 to 3.459 ns at ss, skew 0.825 ns. Tracing the
latest flop showed three of the builder's delay buffers ahead of a clock
gate, each a whole clkbuf_16 stage of 0.35 to 0.41 ns, which is how it
balances gated branches against the free ones::

   u_clk_core.u_mux                 mux2_4        0.307
   core_clk_drive                   clkbuf_16     0.622
   ...
   delaybuf_10_core_clk             clkbuf_16     2.162
   delaybuf_9_core_clk              clkbuf_16     2.574
   u_trib_link.g_circuit[11].u_mailbox_gate   sdlclkp_4   2.939
   clkbuf_2_2__f_...mailbox_gated_clk          clkbuf_16   3.458

The clock stage now trims the skew after the tree. A clock gate whose flops
are late moves up one buffer of the tree, and a branch that arrives ahead of
the floor gets a small buffer in front of it (clkbuf_4 down to a delay cell),
resized on each of four rounds. The goals at ss are a latest flop of 3.3 ns
and a skew of 0.6 ns. The trim moved 32 gates and added 34 buffers.

.. list-table:: Clock report after the clock stage (placement parasitics)
   :header-rows: 1

   * - Figure at ss
     - Before the trim
     - After
     - Limit
   * - core_clk flops, earliest to latest
     - 2.634 to 3.459 ns
     - 2.795 to 3.309 ns
     - 3.5 ns
   * - core_clk macro clock pins, latest
     - 3.216 ns
     - 3.183 ns
     - 3.5 ns
   * - core_clk skew
     - 0.825 ns
     - 0.515 ns
     - 0.7 ns
   * - tdm_ref flops, latest, skew
     - 2.497 ns, 0.260 ns
     - 2.497 ns, 0.260 ns
     - 4.0 ns, 0.6 ns
   * - OFS-1 worst error against plan
     - +0.059 ns
     - +0.063 ns
     - 0.15 ns

Every read port's capture registers are clocked 0.03 to 0.28 ns before its
macro pin at ss and ff, inside the 0.5 ns allowed after it.

Timing after global routing
===========================

``scripts/report_timing.tcl`` on ``5_1_grt.odb``, propagated clocks and
global-route parasitics::

   clock        corner kind    wns_ns     tns_ns failing
   core_clk     slow  max      0.426      0.000       0
   hclk         slow  max      5.685      0.000       0
   tdm_ref      slow  max      6.603      0.000       0
   core_clk     fast  min      0.050      0.000       0
   hclk         fast  min      0.068      0.000       0
   tdm_ref      fast  min      0.128      0.000       0

   u_dpll.integrator_sum[18]$_DFF_P_/D   13.92   12.50    1.41 (MET)

The last line is the half-cycle state read with OFS-1, an estimate on the
typical-only SRAM view.

Detailed routing
================

The detailed router finished clean after nine passes in 48 minutes on eight
threads, with 3.34 m of wire (1.32 m on met1, 1.25 m on met2, 0.63 m on met3).
Its third pass, where it raises the cost of markers, took the count from
25,612 to 3,525:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Violations
     - 44,794
     - 27,077
     - 25,612
     - 3,525
     - 229
     - 22
     - 10
     - 10
     - 0

A trial of heavier global-route adjustments (0.5, 0.35, 0.2, 0.1, 0.1) on the
same clock-stage database also routed globally without overflow, moved wire
from met1 and met2 onto met3 to met5 (met1 demand 145,902 against 191,688),
and left 28,564 violations after the detailed router's first pass against
44,794. It was stopped there once the run above had converged.

The antenna check after detailed routing found 149 nets over the rule,
against 13 left by the repair in global routing. A repair on the routed
database (diodes, then an incremental detailed route) stopped twice with
``DRT-1231`` on one flop's reset pin, once with the routed cells free to move
and once with them locked and the diodes padded. It is not part of the flow
yet, and the 149 nets stand in the pending list.

Extracted timing
================

The finishing stage extracts with the kit's maximum rules at ss and its
minimum rules at ff. At ss core_clk missed setup by 3.352 ns on 779
endpoints, where global routing had shown +0.426 ns. The worst paths carry
weak cells into long wires (an o311ai_1 into 0.046 pF with a 2.49 ns slew),
and every clkbuf_16 stage of the tree takes 0.43 to 0.53 ns against 0.30 to
0.41 ns in the estimates. The latest flop's clock arrives at 4.1 ns.

The estimates used the technology LEF's wire capacitance. A least-squares fit
of each net's extracted capacitance against its routed length on each layer
(10,288 nets of 20 um or more on ``6_final.odb``) gives about twice as much:

.. list-table:: Wire capacitance, fF/um
   :header-rows: 1

   * - Layer
     - Technology LEF
     - Extracted, maximum rules (ss)
     - Extracted, minimum rules (ff)
   * - met1
     - 0.085
     - 0.190
     - 0.160
   * - met2
     - 0.078
     - 0.157
     - 0.125
   * - met3
     - 0.086
     - 0.200
     - 0.172
   * - met4
     - 0.076
     - 0.173
     - 0.156
   * - met5
     - 0.088
     - 0.251
     - 0.222

The sign-off command's own timing gave the same worst slack (-3.3518 ns), so
the fit stands for what sign-off sees. The flow now sets these figures for
each corner (``layer_capacitance`` in the block's settings) with the LEF's
resistance. A trial from global placement to the clock stage with them
showed what the tree really costs (placement estimates):

.. list-table:: core_clk flops at ss after the tree, fitted wire capacitance
   :header-rows: 1

   * - Clock stage
     - Mean (ns)
     - Spread (ns)
   * - as in r04, without the skew trim
     - 3.846
     - 1.355
   * - leaf clusters of 60 flops in 200 um, without the trim
     - 3.926
     - 1.145
   * - as in r04, with the skew trim (goals 3.3 ns and 0.6 ns)
     - 4.332
     - 0.857

The tree has about eight clkbuf_16 levels from the root to a leaf, then a
clock gate and two more levels under it. At 0.45 ns a stage that cannot meet
the 3.5 ns cap, and the trim only makes things later where every branch is
late. The next run must build a shallower tree.

Sign-off
========

``signoff run signoff/ces_top.toml --record`` on the final database and GDS,
both modes, 46 minutes. It passed lock, design, size, structure, equiv, rtl,
crossings, bench, gatesim, coverage, mutants, grid, placement, macros,
parasitics, corners, power (73.5 mW, an estimate since the macros count at
their stated 3 mW), routing, IR drop, exceptions, constrained, sdc, LVS and
DRC (density not checked; 43 minutes of the run)::

   SIGNOFF FAIL ces_top (not signed off): 25 passed; failed: antenna, slack,
   clocks, electrical; not applicable: frozen, rebuilt, levels, faults, record

It failed these, each now in the pending list. A run of the four checks
alone with that list (``--only antenna,slack,clocks,electrical``) marks each
of them OPEN::

   FAIL  slack   setup/func/ss_100C_1v60: -3.3518 ns, 779 of 21305 endpoints
                 recovery/func/ss_100C_1v60: -0.62418 ns, hresetn to u_rst_h_core.sync
                 hold/func/ff_n40C_1v95: -0.080139 ns, 69 endpoints; tt: -0.065289 ns, 15
                 hold/shift/ss_100C_1v60: -1.2206 ns, 444 endpoints (540 at tt, 669 at ff)
   FAIL  electrical  slew/func/ss_100C_1v60: 4141 pins over; worst 8.59 ns (at most 1.5)
                 capacitance/func/ss_100C_1v60: 670 pins over; worst 565.4 fF (at most 353.4)
                 capacitance/func/ff_n40C_1v95: pts.u_sram/dout1[18] 65.66 fF (at most 27.56)
   FAIL  antenna 149 nets break an antenna rule
   FAIL  clocks  slew/func/tt_025C_1v80: 617.6 ps (at most 150), 827 of 10380 pins over
                 port_skew/shift/ss_100C_1v60/scan_clk: 1.2689 ns (at most 1.2)

Three more failures of the first run were the configuration's, and were
mended before a second run, which gave the figures above: the design
description called ``hresetn`` a synchronous reset, which it is not (the
fabric releases it synchronously, and it resets the registers
asynchronously), so ``rtl`` failed and passes now; the SRAM pin names of
``[[timing.macro_pin]]`` used ``/`` where the flat layout has ``.``, so the
electrical check could not start; and ``runs/signoff.csv`` had no row yet,
which the second run recorded. The electrical misses share the cause of the
setup misses (see extracted timing).

The hold misses in shift mode come from the trees: in shift mode ``scan_clk``
drives all three, and the hclk tree arrives about 1.3 ns before the core_clk
tree, so paths from hclk registers into core_clk registers miss hold. The
clock slew misses come mostly from the skew trim, which drives whole leaf
groups from small buffers and delay cells.

``make signoff`` ran the finishing stage, the GDS, the hand-off views and the
command. Its own calls of the clock report and the project's checks were
stopped, since a settings change made during the run (the fitted wire
capacitance) had make rebuild the flow from synthesis; the same scripts were
then run by hand on the final database. The project's own checks on the
final netlist and database all pass: scan
shift through the 16 chains (573 to 665 flops, 10,316 in all), the four-state
reset simulation, the hold-buffer area (203 cells, 2,031.9 um2, 0.37% of
standard-cell area against 8%) and the outline (1.4001, 46.41% after scan
replacement, 47.48% after routing). The clock report on the final database
fails on core_clk insertion (latest flop 4.340 ns at ss, cap 3.5 ns) and skew
(0.937 ns, limit 0.7 ns); tdm_ref (3.261 ns, skew 0.467 ns) and OFS-1 (within
0.120 ns of plan) pass.

What next
=========

* A shallower core_clk tree built against the fitted wire capacitance:
  fewer levels from the root (larger leaf groups, strong drivers on met4 and
  met5), clock gates fed from higher in the tree with their small fanouts
  driven directly, and a skew trim whose buffers drive one pin only. On the
  trial placement with the fitted capacitance, most flops sit 10 to 12 stages
  from the clock pin: the root mux and trunk driver (0.74 ns), the 900 um
  trunk (0.43 ns), two of the builder's delay buffers high in the tree
  (0.65 ns), three tree levels, a clock gate and two more levels under it.
  A trial that built trees from the root nets alone (``-clk_nets``), leaving
  every gate to drive its flops, first stopped with ``CTS-0056`` on the
  escaped name of the tdm_ref root net, and once the roots were renamed gave
  a core_clk mean of 3.94 ns with 7.6 ns of spread: gates with large fanouts
  need trees of their own. Of the 289 clock gates, 197 drive 17 to 32 flops,
  47 drive 33 to 64, 43 drive fewer, and two drive 119 and 447; the builder
  puts two levels of clkbuf_16 under each, where one would carry all but the
  two largest.
* The hclk and tdm_ref trees balanced against core_clk under ``scan_clk``, by
  delay on the scan clock's way into their root muxes.
* Antenna repair with more margin in global routing, and a repair on the
  routed database that rips up the wires round each new diode. A trial of
  the latter (850 diodes, the wires of 13,221 nets within 10 to 20 um of a
  diode removed) got past ``DRT-1231`` and through the router's first pass
  with 42,954 violations at four threads; it had not finished when this
  record was written.
* A bound for the ``hresetn`` path into the core-side synchronizer that
  counts from the pin, or the synchronizer placed at the pin.
