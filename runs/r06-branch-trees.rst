=================================================
r06: branch trees, tie cells and the offset trim
=================================================

The fourth full pass, run as ``make signoff`` on a clean checkout of commit
0eb1c0b with eight threads. The build folder of r05 was kept, so synthesis,
the floorplan, global placement and scan stitching, whose inputs had not
changed, were taken from it, and every stage from placement on ran again.
It changed the clock trees, gave every tied pin a tie cell of its own, added
a trim cell to each early branch and sized it again on extracted wires in the
ECO stage, and gave the ECO repair more slew margin. The floorplan and the RTL
are r05's.

.. image:: r06-branch-trees.png

Cells are coloured by unit as in the earlier records, on the final database.

Tie cells
=========

In r05 synthesis left one ``conb_1`` for all the tied SRAM pins (``web0`` of
the macros with a read-only port 0 and every ``wmask0``) and for some logic
inputs. Its two nets crossed the die (1.9 x 1.7 mm, 74 loads), and after the
ECO stage's antenna rounds had hung 13 and 40 diodes on them, ``web0`` of
``jb0`` saw 7.035 ns of slew at ss. The placement stage now runs
``repair_tie_fanout`` for both outputs, which put 34 and 61 new tie cells
beside their loads. The same stage and global routing now hold
``probe_p_8`` and ``probec_p_8`` back, as the clock and ECO stages already
did, so that repair no longer takes them as buffers.

Clock trees
===========

Two things in r05's extracted trees set the work. Leaf buffers drove up to 32
flops spread over as much as 650 um, and such a leaf reached 390 ps of
clock-pin slew at tt. The router also routed the leaf nets like signals: in
r05, 1,048 of the 1,133 clock nets had guides on met1 or met2, and one
perf-counter leaf ran 603 um on met1 and 623 um on met2, where the
resistance is seven times that of met3. Its far flops therefore saw a slow
edge that the placement estimate (clock wires on met4) never showed. A fit
of the extracted slew of r05's 379 clkbuf_16 leaves against flop count and
leaf span gave about 85 ps at 16 flops within 200 um, with a spread of 30 ps.

Smaller leaves alone made the trees worse. With leaves of 16 flops the clock
gates drive several leaves each, over the spread of their flops, and an
sdlclkp_4 is a weak driver for that wire. Lifting such gates a level put
their long wires on the level above. The trials ran the clock stage on r06's
placement:

.. list-table:: core_clk flops at ss after the clock stage, placement estimates
   :header-rows: 1

   * - Tree
     - Mean
     - Spread
   * - r05: leaves of 32 flops, gates lifted over 4 leaves or 150 um (r05's placement)
     - 3.656
     - 0.816
   * - leaves of 16 within 160 um, same gate rule (116 gates lifted)
     - 4.095
     - 1.315
   * - leaves of 16 within 200 um, gates lifted over 8 leaves or 300 um
     - 4.002
     - 1.417
   * - leaves of 20 within 250 um, gates lifted over 8 leaves or 400 um
     - 3.951
     - 1.198
   * - branch buffer under every gate, four quad levels
     - 3.856
     - 1.176
   * - branch buffer under every gate, three quad levels
     - 3.913
     - 0.890
   * - the same, gates also lifted over a 500 um spread (51 lifted)
     - 3.960
     - 1.026
   * - the same, lifted over a 1 mm spread, clkbuf_8 as a matching cell (r06)
     - 3.914
     - 0.912

The r06 tree (described under Clock trees in the specification) gives every
gate and every matching cell one branch buffer (clkbuf_16) to drive, and the
branch drives up to eight leaves of up to 16 flops within 200 um. The
branch stage takes the place of the fourth quad level, so a flop still sits
eight stages from the pin. Gates with more than eight leaves, or with leaves
over more than 1 mm, get a quad tree of branches and sit higher (22 of 216
on core_clk). The matching cell came out as clkbuf_8 for core_clk and
tdm_ref and clkbuf_4 for hclk.

.. list-table:: Clock report on the final database (after the ECO stage), extracted parasitics, ss (ff in brackets)
   :header-rows: 1

   * - Figure
     - r05
     - r06
     - Limit
   * - core_clk mean flop
     - 3.732 (1.371)
     - 3.988 (1.438)
     -
   * - core_clk earliest and latest flop
     - 3.426, 4.407
     - 3.482, 4.532 (1.254, 1.627)
     - 3.5
   * - core_clk latest SRAM clock pin
     - 3.774
     - 4.125 (1.492)
     - 3.5
   * - core_clk flop skew
     - 0.981 (0.379)
     - 1.050 (0.373)
     - 0.7
   * - tdm_ref latest flop and skew
     - 3.268, 0.328
     - 3.306, 0.361 (1.212, 0.142)
     - 4.0, 0.6
   * - hclk mean flop and skew
     - 2.701, 0.147
     - 2.741, 0.310 (1.000, 0.097)
     -
   * - clock-pin slew at tt (sign-off)
     - 518.4 ps, 5,058 pins over
     - 222.35 ps, 112 pins over
     - 150 ps

The leaves did what they were built for: 112 clock pins are over the limit
at tt, against 5,058 in r05. An own timing of the same database at tt (114
pins over) puts 66 of them under the two early leaves, each a clkbuf_8 with
33 pins behind a delay-cell trim (the worst, 222 ps in sign-off), and the
rest on a dozen clkbuf_4 leaves of 4 to 6 flops spread over 150 to 200 um. A clkbuf_16 early leaf and no clkbuf_4 on a
leaf wider than about 100 um would clear them. That was not run.

The tree itself came out slower and no tighter. The per-stage delays of the
final database (under Clock trees in the specification) show why: each of the
three levels above the gates takes 0.7 to 0.8 ns at ss, because a node now
drives its four children and all the gates and matching cells of its part of
the die (the top buffer 0.47 pF, a bottom node up to 19 sinks). The latest
flops (4.53 ns) hang under ``u_dpll.u_context_gate``, which is lifted one
level for its spread and has two branch levels below it. This is the fourth
tree that misses the 3.5 ns cap, and the third that misses the 0.7 ns skew.
The branch stage helped only the slew. A tree that meets the cap at ss has
to cut a whole stage, with lighter upper levels (more quad levels, fewer
sinks a node) and the gates at the bottom of it. That was not tried.

OFS-1
=====

In r05 the early branch of each state macro was a tap buffer beside a driver
high in the tree, a long wire, and a leaf at the macro. The clock stage sized
the tap on placement estimates, which put the early pins 0.26 ns later than
extraction did, and the sizes between clkbuf_4 and clkbuf_8 gave no finer
step (in a trial of the ECO stage on r05's extracted wires, a clkbuf_8 tap
left the pins 0.27 ns early and a clkbuf_4 0.41 ns late, with 1.57 ns of
slew at the leaf input). Each early
branch now has a trim cell beside its leaf, and the ECO stage sizes the tap
(clkbuf_8, buf_12, clkbuf_16) and the trim cell (clkbuf_2, clkbuf_4,
clkbuf_8 and three clock delay cells) again on the parasitics extracted from
the routed database, keeping the slew at the trim input under 1.0 ns at ss.
A swap keeps the nets, so the extracted wires stay attached while each pair
is timed.

.. code-block:: text

   eco: st_a early tap and trim from sky130_fd_sc_hd__clkbuf_4/sky130_fd_sc_hd__clkbuf_2 to sky130_fd_sc_hd__clkbuf_8/sky130_fd_sc_hd__clkdlybuf4s25_2, offset error -0.244 to +0.117 ns
   eco: st_b early tap and trim from sky130_fd_sc_hd__clkbuf_8/sky130_fd_sc_hd__clkdlybuf4s25_2 to sky130_fd_sc_hd__clkbuf_8/sky130_fd_sc_hd__clkdlybuf4s25_2, offset error +0.071 to +0.071 ns

.. list-table:: OFS-1 on the final database, extracted parasitics (plan 1.0 ns at ss, 0.361 ns at ff)
   :header-rows: 1

   * - Sinks
     - Achieved at ss
     - Achieved at ff
   * - ``st_a`` port 1 clock and 32 latches
     - 1.076 to 1.088 ns
     - 0.399 to 0.405 ns
   * - ``st_b`` port 1 clock and 32 latches
     - 1.024 to 1.035 ns
     - 0.385 to 0.391 ns

Every offset lies within 0.088 ns of plan at ss and 0.045 ns at ff, inside
the 0.15 ns tolerance, so the OFS-1 row is closed. The offset pins now
arrive at 2.90 to 2.96 ns at ss, under the cap. The read-data capture
registers of the jitter-buffer macros are clocked between 0.143 ns before and
0.017 ns after their port 1 clocks, but those of ``pts`` 0.526 to 0.548 ns
after, against the clock report's allowance of 0.5 ns for the read data's
hold. Sign-off hold passes on those paths at every corner. The row
``clock-read-capture-pts`` lists it.

Routing and the ECO stage
=========================

Placement put 34 and 61 tie cells in for the two shared ones and changed
nothing else (the placement timing summary matched r05's). The clock stage
added 549 hold buffers. Global routing left no overflow (4.35 m of guides,
met1 at 25.5% of its resources), and repair on the routed estimates brought
core_clk setup from -1.663 ns (305.8 ns TNS) to 0.000 ns at ss. Detailed
routing ended with no violation after seven passes in 45.5 minutes, with
3.39 m of wire, and ``check_antennas`` found 165 nets over the rule.

The ECO stage ran as in r05:

- The repair session sized the early taps and trim cells (above), found 36
  slew and 5 capacitance violations with the 15% margin (7 buffers, 25 cells
  resized) and added 31 hold buffers. Recovery from ``hresetn`` into
  ``u_rst_h_core`` read -0.415 ns on the extracted wires and -0.056 ns after
  the repair, on estimates for the new nets.
- The shift-mode session added 875 hold buffers (1,399 in r05).
- Two route sessions stopped on DRT-1231 at reset pins of nets that the ECO
  had not touched, and the third routed with no violation in 7.6 minutes.
- The antenna rounds added 756, 57 and 10 diodes and took the nets over the
  rule from 168 to 27, 3 and 1, each route ending with no violation (16.6,
  8.2 and 5.8 minutes). ``repair_antennas`` gives up on a net that already
  carries a diode (GRT-0243), which is why the last net stays, in r05 as
  well. A net that keeps failing needs its diode removed or the net split by
  a buffer before the next round. That was not built.

.. code-block:: text

   step                        drc  antenna  setup_ns  failing   hold_ns  failing
   before                        -      165    -0.415       66     0.068        0
   repair                        0      168         -        -         -        -
   antenna_1                     0       27         -        -         -        -
   antenna_2                     0        3         -        -         -        -
   antenna_3                     0        1         -        -         -        -
   final                         0        1    -0.074       66     0.081        0

The failing count includes the 64 state-read latches, which borrow and show
0.000 ns. The -0.074 ns is the recovery path of ``u_rst_h_core`` on the
ECO stage's extraction. Sign-off's own extraction passes it.

Sign-off
========

``make signoff`` ran the command on the final database (``signoff run``
without ``--record``, since that Makefile did not yet pass it). The verdict
was SIGNOFF FAIL: 25 checks passed, DRC (density not checked) and LVS among
them, ``clocks`` and ``antenna`` were open on their pending rows, and two
checks failed without a miss of the design. ``electrical`` failed because
its pending row for slew no longer matched anything, and ``record`` because
the cell area (576,910 um2) and the excepted endpoints (3,362) had moved from
r05's recorded figures. The row came out, the pending list was brought to
r06, and the command ran again with ``--record`` on the same database.

.. list-table:: Sign-off of the final database
   :header-rows: 1

   * - Check
     - r05
     - r06
   * - slack (setup, hold, recovery, removal, both modes, three corners)
     - pass
     - pass (42 of 42), hold +0.057 ns at worst
   * - electrical, slew
     - 86 pins at ss, worst 7.035 ns
     - pass
   * - electrical, capacitance and fanout
     - pass
     - pass
   * - clocks, slew at tt
     - 518.4 ps, 5,058 pins
     - 222.35 ps, 112 pins
   * - antenna
     - 1 net (407.83 against 400)
     - 1 net (559.89 against 400)
   * - grid, ir, routing, placement, power, drc, lvs
     - pass
     - pass
   * - power
     - 73.25 mW
     - 73.25 mW (estimate, typical SRAM view)

That second run (``signoff run signoff/ces_top.toml --record``, 40 minutes
with six cores) gave SIGNOFF OPEN: 26 checks passed, and ``clocks`` (slew at
tt) and ``antenna`` were open, each on its pending row. Its figures are now
in ``signoff.csv`` (cell area 576,915 um2, wire 3.39 m, hold slack
+0.057 ns, power 73.25 mW).

The project's own checks pass on the final netlist and database: scan shift
through all 16 chains (573 to 679 flops), the four-state reset simulation,
the hold-buffer area (1,476 cells, 14,774.2 um2, 2.56% of 576,914.6 um2 of
standard cells, limit 8%) and the outline (1.4001, 46.64% after scan
replacement, 48.05% final). The clock report fails on the insertion cap, the
skew and the ``pts`` capture allowance.

Hand-off
========

The hand-off step of ``make signoff`` had written the GDS, the abstract and
both netlists when it was stopped, because its tables and constraints still
quoted run r05. With the run name set to r06, ``make handoff`` wrote the
rest again from the same final database, and its check passed (HANDOFF CHECK
PASS). Each Liberty model agrees with flat timing of the hand-off netlist
within -14.0 ps at ss, -5.6 ps at ff and -8.5 ps at tt (tolerance 20 ps). The
shift constraints give ``scan_clk`` an insertion of 4.949 ns at ss and
1.788 ns at ff. ``doc/offsets.rst`` is the offset table of this run.

What was not done
=================

- The clock-pin slew, the early leaves and the clkbuf_4 leaves. After this
  run the ECO stage was given a step that upsizes every clock leaf whose
  pins see more than 0.22 ns at ss on the extracted wires (at tt r06's
  slews were 0.57 to 0.65 of those at ss, and 0.22 ns covered every pin
  over 150 ps), and one slower trim cell (clkdlybuf4s50_2) for the offsets.
  Its repair session alone was tried on r06's routed database: 120 leaves
  were upsized, the early leaves to clkbuf_16, and the re-trimmed offsets
  came to +0.075 ns (``st_a``) and +0.027 ns (``st_b``) from plan at the
  worst corner. Neither the routes nor sign-off of that change were run.
- The antenna net: the remedy for a net that already has a diode was not
  built.
- The insertion cap and the skew: a tree with lighter upper levels was not
  tried. The r06 tree is slower than r05's by 0.26 ns on the mean.
- ``make correlation`` was not run on r06, and the wire model is r05's fit.
- Global routing left no overflow, so no congestion picture was drawn.
- The queue-burst testbench run still fails, on the frozen RTL.
