==================================================
r05: correlated wires and clock trees of our own
==================================================

The third full pass, from synthesis to the GDS and the sign-off command on
eight threads, with the flow of commit a5ab58e. It put the fitted wire model into every stage, replaced
OpenROAD's tree builder with a tree of fixed structure, balanced the three
trees under ``scan_clk``, buffered the SRAM read data and moved the
core-side reset synchronizer of ``hresetn`` to its pin. The floorplan is
r04's.

.. image:: r05-designed-trees.png

Cells are coloured by unit as in the earlier records, on the final database.

Wire model
==========

Run r04's flow estimated every wire with the technology LEF's capacitance,
about half of what extraction finds. The flow now takes capacitance and
resistance per layer and corner fitted on r04's routed nets against the
kit's maximum and minimum extraction rules. Resistance changed most on the
lower layers, where the rules give met1 and met2 nearly twice the LEF's
figure.

.. list-table:: Resistance per layer (ohm/um), fit on r04's nets of 20 um and more
   :header-rows: 1

   * - Layer
     - LEF
     - Fit at ss
     - Fit at ff
   * - met1, met2
     - 0.893
     - 1.667
     - 0.938
   * - met3, met4
     - 0.157
     - 0.232
     - 0.127
   * - met5
     - 0.0178
     - 0.0232
     - 0.0138

``make correlation`` compares the global-route estimate of a database with
its extraction, endpoint by endpoint. On r04 (estimate on its
global-route database with the LEF's resistance, extraction of its final
database), the 50 worst core_clk setup endpoints differed by +0.213 ns on
average and by up to -0.889 ns, the 50 worst hold endpoints at ff by
-0.017 ns on average and up to -0.040 ns, and the core_clk flop insertion by
-0.067 ns on average. The largest setup differences came from the LEF's
resistance on long met1 and met2 wires (slower when extracted) and from
short nets, whose estimate carries about twice the extracted capacitance
(faster when extracted). Of r04's routed clock wire, 67% lay on met1 and
met2 although the flow asks for met3 to met5 for clock nets.

On r05, with the fitted resistance, the same comparison (estimate on
``5_1_grt.odb``, extraction of the final database before the ECO, latches
left out since they borrow) gave:

.. list-table:: Extracted minus estimated, r05
   :header-rows: 1

   * - Group
     - Count
     - Mean
     - Largest
     - Beyond 5%
   * - Setup, 50 worst core_clk endpoints at ss
     - 50
     - +0.210 ns
     - +0.531 ns
     - 0%
   * - Hold, 50 worst endpoints at ff
     - 50
     - +0.015 ns
     - +0.170 ns
     - 18%
   * - core_clk flop insertion at ss
     - 7,378
     - -0.066 ns
     - -0.165 ns
     - 0%
   * - core_clk flop insertion at ff
     - 7,378
     - -0.032 ns
     - -0.066 ns
     - 0%
   * - OFS-1 latches at ss
     - 64
     - -0.263 ns
     - -0.285 ns
     - 100%

The estimate stays on the safe side for setup. The hold endpoints beyond 5%
are port paths (``hwdata`` into ``u_ahb_regs``) whose estimate was 0.17 ns
worse than their extraction. The share is taken against a data arrival of
about 1 ns, so 5% is 50 ps there. The OFS-1 latches and the early SRAM pins
come out 0.26 ns earlier when extracted. Their tap drives one long net from
beside the root driver. Why the estimate is late on that net was not
checked. That difference is why OFS-1 missed its tolerance at ss on the final
database although the clock stage had it within 0.12 ns.

Clock trees
===========

OpenROAD's tree builder gave r04 a core_clk tree 10 to 12 stages deep, with
chains of its delay buffers ahead of the clock gates and a skew trim that
drove leaf groups from clkbuf_1 and delay cells. With the fitted wires the
same builder put the mean flop at 3.85 ns at ss after the clock stage. The
new tree (``flow/clock_tree.tcl``, described under Clock trees in the
specification) has the same eight stages on every path from the pin to a
flop: root mux, drive, four quad levels of clkbuf_16, the clock gate or a
matching cell, and a leaf buffer of up to 32 flops. Three trials on r04's
placement led to it.

.. list-table:: core_clk at ss after the clock stage, placement estimates
   :header-rows: 1

   * - Tree
     - Mean flop
     - Earliest
     - Latest
     - Skew
   * - r04 tree builder and trim, LEF capacitance (r04)
     -
     - 2.795
     - 3.309
     - 0.515
   * - r04 tree builder, fitted capacitance (trial)
     - 3.846
     -
     -
     - 1.355 (offsets included)
   * - quad tree, drive buffer, gates where the placer left them (trial)
     - 3.564
     - 3.076
     - 4.452
     - 1.377
   * - the same without the drive buffer (trial)
     - 3.889
     -
     -
     - 0.999 (offsets included)
   * - gates at their flops, gates with spread leaves lifted (r05)
     - 3.601
     - 3.335
     - 4.151
     - 0.816

Two trials settled the rest. Without the clkbuf_16 beside the root mux, the
mux2_4 drives the 0.9 mm trunk itself and the mean rose by 0.3 ns, so the
drive buffer stays. Gates left where the placer put them drove their leaves
across up to 0.6 mm, so each gate now moves to the centre of its flops, and
a gate whose leaves lie more than 150 um from that centre drives them through
a clkbuf_16 and sits a level higher. The matching cell came out as
clkdlybuf4s18_2 for core_clk and clkbuf_4 for tdm_ref and hclk.

.. list-table:: Clock report on the final database (after the ECO stage), extracted parasitics, ss (ff in brackets)
   :header-rows: 1

   * - Figure
     - r04
     - r05
     - Limit
   * - core_clk mean flop
     - 3.743
     - 3.732 (1.371)
     -
   * - core_clk latest flop
     - 4.340
     - 4.407 (1.629)
     - 3.5
   * - core_clk latest SRAM pin
     - 4.323
     - 3.774 (1.385)
     - 3.5
   * - core_clk flop skew
     - 0.937
     - 0.981 (0.379)
     - 0.7
   * - OFS-1 worst error
     - 0.120
     - +0.297 (+0.131)
     - 0.15
   * - tdm_ref latest, skew
     - 3.261, 0.467
     - 3.268, 0.328
     - 4.0, 0.6
   * - hclk latest, skew
     - 2.792
     - 2.772, 0.147
     - none

The tree is no faster than r04's at the mean. With the fitted wires every
clkbuf_16 stage takes 0.3 to 0.7 ns at ss, and the eight stages of the
structure add up to about 3.6 ns before any skew. Extraction put the mean
0.13 ns and the latest flop 0.26 ns above the clock stage's placement
estimates. The latest flops (4.41 ns) hang under ``u_cfg_link.u_cfg_gate``,
whose 447 flops are spread over the west half of the core, and the earliest
(3.43 ns) under the 10-flop ring gates of ``u_tdu``. Without the 28 flops of
the latest leaf the skew would be about 0.65 ns. OFS-1 was trimmed against
the clock stage's mean and lost 0.18 ns of its offset when the mean moved on
extraction. The macro pins, each on a leaf of its own, are now within the
flop spread, and every read-data capture register is clocked between 0.20 ns
before and 0.03 ns after its macro pin.

The insertion cap is missed in three attempts: the tree builder with the
trim (r04, 4.34 ns), the tree builder on the fitted wires (trial, mean
3.85 ns) and the fixed-depth tree (r05, 4.41 ns). What limits it is the
stage count that the die's size asks for at ss, not the balance.

SRAM read data
==============

Every SRAM read-data pin now drives one buf_4 at the macro edge (224
buffers), placed before repair, and the early-latch search of the clock
stage follows the data through it. Sign-off finds no capacitance miss on the
macro pins, against 72 read-data pins up to 65.66 fF in r04. The half-cycle
state read through those buffers and the OFS-1 latches lies within the
passing setup check. Its own slack was not pulled out of the reports.

Shift mode
==========

Run r04 missed hold in shift mode by 1.221 ns at ss on 444 endpoints. A
classification of those endpoints on r04's final database (sign-off's own
list, timed again with the shift constraints) gave:

.. list-table:: Shift-mode hold misses of r04 by end and trees
   :header-rows: 1

   * - End
     - Launch to capture tree
     - ss
     - tt
     - ff
   * - D of a scan flop, scan enable held at 1
     - hclk to core_clk
     - 444, -1.221
     - 462, -0.761
     - 474, -0.519
   * - D of a scan flop
     - core_clk to tdm_ref
     - none
     - 61, -0.030
     - 113, -0.027
   * - D of a scan flop
     - tdm_ref to core_clk
     - none
     - 1, -0.016
     - 12, -0.079
   * - D of a scan flop
     - core_clk to core_clk
     - none
     - 1, -0.001
     - 6, -0.044
   * - D of a scan flop
     - port ``gem_data[25]`` to core_clk
     - none
     - 1, -0.009
     - 1, -0.002
   * - SCD, scan path
     - core_clk to core_clk
     - none
     - 14, -0.065
     - 63, -0.080

No miss ended on a non-scan cell, a clock-gate enable, a macro pin or an
output port. The cause was the trees: under ``scan_clk`` the hclk tree's
flops arrived at 4.16 ns at ss, 1.24 ns before the core_clk tree's 5.40 ns,
and the ``scan_clk`` net reached the three root muxes from one buf_4.

Each leg of ``scan_clk`` now has a clkbuf_16 at the pin, and the clock stage
puts delay cells on the legs of the earlier trees until all three reach their
flops together at ss. After the clock stage (placement estimates) the three
came to 4.935, 4.990 and 4.983 ns for core_clk, hclk and tdm_ref, with one
delay cell on the core_clk and hclk legs.

Reset recovery
==============

Recovery from ``hresetn`` into the core-side synchronizer ``u_rst_h_core``
missed by 0.624 ns in r04. The synchronizer takes a release at any time, so
its function needs no bound on these pins. Sign-off keeps one on every
asynchronous input, and the constraints now give that reason beside it. The
bound counts the 9 ns north input delay from the hclk flops' arrival
(2.8 ns), which leaves well under 0.5 ns for the path from the pin. The
placement stage now gives ``u_rst_h_core`` its own copy of the inverter and
the ``test_mode`` gate that the AHB side shares, and puts the four cells at
the ``hresetn`` pin. The shared gate drives the whole AHB reset tree and had
put 1.3 ns of slew-bound delay on the path.

Routing
=======

Global routing after the clock stage left no overflow in 30 passes
(4.27 m of guides). Repair on the routed estimates brought core_clk setup
from -1.648 ns (452.8 ns TNS) to +0.048 ns at ss, and hold repair at ff held
a 0.09 ns margin. The timing summary of the global-route database
(``scripts/report_timing.tcl``) still showed 18 hclk input-port paths
(``hwdata`` into ``u_ahb_regs``) at -0.087 ns at ff. Detailed routing ended
with no violation after nine passes in 47.5 minutes, with 3.33 m of wire
(1.34 m on met1, 1.26 m on met2, 0.61 m on met3, 0.11 m on met4, 0.01 m on
met5). ``check_antennas`` found 176 nets over the rule.

Sign-off
========

The full sign-off ran first on the final database without the ECO stage
(``signoff run --record``, both modes, all corners, 36 minutes), and its
figures are in ``signoff.csv``. Twenty checks passed, among them the new
goal on the die area. Setup and hold in functional mode passed at every
corner, and so did capacitance and the port skew in shift mode, so their
pending rows came out. The misses were these:

.. list-table:: Sign-off of the database before the ECO stage
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - grid, ir, routing, drc, lvs
     - fail at six spots
     - six ``probe_p_8`` and ``probec_p_8`` cells that repair in the
       placement and global-routing stages took as buffers. Their met4 and
       met5 shapes reach no grid strap and short to it.
   * - slack, recovery
     - -0.045 ns at ss, ``hresetn`` to ``u_rst_h_core.sync``
     - an 11.4 ns slew on the ``test_mode`` input of the copied gate
   * - slack, hold in shift mode
     - -0.137 ns at ss (306 endpoints), -0.171 ns at tt (895), -0.130 ns
       at ff (953)
     - hclk flops launching into core_clk flops under ``scan_clk``, which
       the flow's hold repair, in functional mode only, never saw
   * - electrical, slew
     - 205 pins over at ss, worst 11.4 ns
     - the ``test_mode`` nets, which are constant under case analysis, so
       repair left them unbuffered
   * - clocks, slew
     - 486.6 ps at tt against 150 ps, 5,023 of 10,380 clock pins
     - leaf buffers with up to 32 flops
   * - antenna
     - 176 nets
     - not repaired after detailed routing in this database

The ECO stage (``make eco``, ``flow/eco.tcl``) then ran on the routed
database in openroad sessions of its own: extraction, a repair on the
extracted parasitics, a shift-mode hold repair, and route sessions.

- The repair swapped the six probe cells for buf_8, lifted the case
  analysis on ``test_mode`` while ``repair_design`` ran (6 slew and 1
  capacitance violations, 5 buffers, 4 cells resized) and added 21 hold
  buffers in functional mode.
- The shift-mode session read the shift constraints and the parasitics
  extracted before the repair, found 1,422 hold endpoints under its 0.09 ns
  margin at ff and added 1,399 hold buffers. New nets are timed there
  without wire.
- The first three route sessions stopped in pin access with DRT-1231, each
  on a reset pin of a net that the ECO had not touched (``net6589``,
  ``net6617``, ``net7379``). Each following session removed the named net's
  wires first, and the fourth routed: 0 violations in 6.6 minutes.
- Three antenna rounds added 701, 17 and 3 diodes and took the nets over
  the rule from 180 to 10, 3 and 1, each route ending with no violation
  (13.4, 6.8 and 5.8 minutes).

The full sign-off then ran again on the final database after the ECO stage
(``signoff run --record``, its figures now in ``signoff.csv``):

.. list-table:: Sign-off of the final database
   :header-rows: 1

   * - Check
     - Before the ECO stage
     - After it
   * - slack (setup, hold, recovery, removal, both modes, three corners)
     - recovery -0.045 ns, shift hold -0.137 ns at ss, -0.171 ns at tt,
       -0.130 ns at ff
     - pass
   * - grid, ir, routing
     - fail (probe cells)
     - pass
   * - drc, lvs
     - fail (probe cells)
     - pass
   * - electrical, slew
     - 205 pins at ss, worst 11.4 ns
     - 86 pins at ss, worst 7.035 ns on ``jb0.u_sram/web0``
   * - electrical, capacitance
     - pass
     - pass
   * - clocks, slew at tt
     - 486.6 ps, 5,023 pins
     - 518.4 ps, 5,058 pins
   * - clocks, port skew in shift mode
     - pass
     - pass
   * - antenna
     - 176 nets
     - 1 net (ratio 407.83 against 400)

Of the sign-off's checks, 25 pass on the final database, DRC (density not
checked) and LVS among them. The slack check failed only on pending rows of
misses that are gone, and those rows came out. A run of the four checks that did not pass, alone and with the
final pending list (``--only slack,clocks,electrical,antenna``), has slack
passing (42 of 42 items) and clocks, electrical and antenna OPEN, each miss
under its row.

The slew misses that remain are on SRAM pins tied by one ``conb_1`` shared
across several macros (``web0`` and ``wmask0``) and on a few long nets. The
antenna rounds hung diodes on those nets (13 on the ``web0`` net, 40 on the
``wmask0`` net) and no repair of slew ran after them. The shift-mode repair
put in 1,399 delay cells (``dlygate4sd3_1``), which with the earlier stages'
hold buffers come to 1,586 cells, 15,875.2 um2 or 2.83% of standard-cell
area (own check, limit 8%).

The project's own checks pass on the final netlist and database: scan shift
through all 16 chains (573 to 672 flops), the four-state reset simulation,
the hold-buffer area and the outline (1.4001, 46.64% after scan replacement,
47.72% final).

What next, in order: a tie cell for each SRAM pin (``repair_tie_fanout``)
and ``repair_design`` after every antenna round; leaves of at most about 16
flops with the tree above rebalanced, for the clock-pin slew; the 447-flop
gate one level higher for the skew; OFS-1 trimmed on extracted wires in the
ECO stage; ``probe`` and ``lpflow`` cells barred in every stage rather than
in the clock and ECO stages alone.

Not done or not checked
=======================

- The clock stage marks only the three root nets as clock nets (its
  traversal stops at the nets that its own buffers created, which are clock
  nets already). The global-routing stage marks all 1,109 tree nets before
  routing. How much clock wire still lies on met1 and met2 was not measured
  on r05.
- The shift-mode hold repair times the nets that the functional repair
  created without wire, so it may have put in more delay cells than needed.
- The correlation figures of r05 compare the global-route database with the
  extraction before the ECO stage. The ECO's own estimates were not
  compared.
- The ECO's route sessions are retried by make when the router stops with
  DRT-1231, which it did three times here, each on a reset pin of a net
  that the ECO had not touched. Why those pins lost their access was not
  found.
- The tt corner is not repaired in the flow. Sign-off found no hold miss
  there after the ECO stage.
- The 20 worst paths of each clock at ss were not read one by one for this
  record, since setup passes in every mode and corner.
- The insertion and skew figures rest on the clock report's nominal
  arrivals, midway between the early and late derated ones.
