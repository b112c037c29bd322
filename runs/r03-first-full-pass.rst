==================================================
r03: clock trees, global and detailed routing
==================================================

The first pass past placement: the clock stage, global routing with repair
and antenna repair, detailed routing, fill and the GDS, on the full design at
``PERF_COUNTERS`` = 3 (``make gds``, eight threads). It decided the clock
tree settings, freed the scan enable in the flow, lowered the placement
density and the global-route adjustments, and showed that the floorplan's
inner channel does not route.

.. image:: r03-first-full-pass.png

Cells are coloured by unit as in r02, and global-route overflow after 30
passes is drawn in red over them (darker for more overflow in one gcell).

Clock trees
===========

OpenROAD's tree builder at stock settings took the ``core_clk`` flops to a
mean of 4.19 ns at ss with 0.84 ns of spread (placement parasitics, tree only,
on the density 0.60 placement). Three causes were read off the paths:

* The builder drew each root mux from its pin to the tree's centre, so the
  1 mm wire from the south edge hung on the pin's driver. The muxes are now
  held beside their pins, and a clkbuf_16 after each drives the trunk
  (-0.15 ns).
* A repeater every 150 um added levels (-0.6 ns without the setting).
* The clock gates form a tree of their own, which the builder balances
  against the free flops with chains of delay buffers, each loaded with a
  dozen gates (0.55 ns a stage). Clusters of three gates within 40 um under
  one buffer took the mean to 3.18 ns and the spread to 0.65 ns.

.. list-table:: core_clk flops at ss, tree only, density 0.60 placement
   :header-rows: 1

   * - Settings
     - Mean (ns)
     - Spread (ns)
   * - stock, repeater every 150 um
     - 4.190
     - 0.837
   * - no repeater distance, mux held at its pin
     - 3.547
     - 0.929
   * - flop clusters 30 in 120 um
     - 3.580
     - 0.778
   * - gate clusters 6 in 60 um, trunk driver
     - 3.318
     - 0.729
   * - gate clusters 3 in 40 um, trunk driver (kept)
     - 3.175
     - 0.650
   * - gate clusters 2 in 30 um
     - 3.260
     - 0.728
   * - ``-no_insertion_delay``
     - 3.194
     - 1.788

Neither ``-balance_levels`` nor ``-delay_buffer_derate`` changed the tree.
Moving late gates and leaf buffers to earlier branches (three rounds, 155
moves) loaded those branches and left the latest flop later, so it was not
kept. A trunk driver inserted before the builder made it skip the clock.

The clock report on the kept settings, density 0.60, after hold repair, was
clean: flops 2.81 to 3.46 ns, macros 2.85 to 3.34 ns, OFS-1 sinks 1.01 to
1.02 ns early at ss and 0.37 ns at ff (plan 0.38), ``tdm_ref`` 2.17 to
2.62 ns. With the placement density at 0.35 (below) the cells spread and
the trees lengthen::

   core_clk  slow   flop      7378     3.064     3.690     3.414      3.5     FAIL
   core_clk  slow   macro       12     3.444     3.622     3.490      3.5     FAIL
   core_clk  slow   offset      66     2.430     2.451     2.440      3.5       ok
   core_clk  slow   skew         -         -     0.626         -      0.7       ok
   tdm_ref   slow   flop      2324     1.971     2.641     2.437      4.0       ok
   tdm_ref   slow   skew         -         -     0.670         -      0.6     FAIL
   OFS-1  st_a port 1 clock            slow       2.434     1.000     0.980    -0.020      ok
   OFS-1  st_b port 1 clock            slow       2.451     1.000     0.963    -0.037      ok
   OFS-1  st_a port 1 clock            fast       0.944     0.380     0.355    -0.025      ok

The state macros' latches sit within 5 ps of their macro pin, and the flops
that capture the other macros' read data are clocked 0.02 to 0.45 ns before
the macro pin, so the data cannot expire before capture (R2-2).

Scan enable
===========

The first global route reported a net of 10,606 pins: ``scan_en``, which
reaches every scan flop and the clock gates' test enables. Under the
functional mode's case analysis it is a constant, so repair never buffered
it. The flow now leaves ``scan_en`` free from placement on. Repair then gave
it a buffer tree, and the shift paths between neighbouring flops get hold
repair. Sign-off's modes still hold it by case analysis.

Congestion
==========

Global routing overflowed. Nearly all of it lies in gcells of zero capacity
over the macros, where the SRAMs' obstructions cover met1 to met4: nets
leave the channel between the jitter-buffer rows north and south across
``jb1`` and ``jb3``. The nets with most overflowed gcells were the
jitter-buffer read data, the write data of ``jb0`` and the configuration
words.

.. list-table:: Global-route overflow (total, in gcells)
   :header-rows: 1

   * - Database
     - Adjustments met1 to met5
     - Passes
     - Overflow
   * - clock stage, density 0.60
     - 0.45 0.35 0.2 0.15 0.15
     - 30
     - 24,343
   * - global placement, density 0.60
     - 0.45 0.35 0.2 0.15 0.15
     - 5
     - 20,304
   * - global placement, density 0.35
     - 0.45 0.35 0.2 0.15 0.15
     - 5
     - 17,088
   * - same, jitter-buffer rows turned (port 1 edges outward)
     - 0.45 0.35 0.2 0.15 0.15
     - 5
     - 13,201
   * - global placement, density 0.35
     - 0.45 0.35 0.2 0.15 0.15
     - 30
     - 17,968
   * - global placement, density 0.35
     - 0.2 0.1 0.1 0.05 0.05
     - 30
     - 7,818
   * - same, jitter-buffer gap 180 um, west band 200 um
     - 0.2 0.1 0.1 0.05 0.05
     - 30
     - 7,821
   * - clock stage, density 0.35 (this run)
     - 0.2 0.1 0.1 0.05 0.05
     - 30
     - 5,135

The lower density moved ``gem_ingress`` into the west band, as planned, and
cut the overflow at five passes from 20,304 to 17,088. Lighter adjustments
halved what was left, and a wider gap between the jitter-buffer columns
changed nothing. What remains comes from the channel itself: every unit whose
nets reach the playout logic there leaves it across a macro. The next
floorplan must give that logic exits. Turning the jitter-buffer rows so that
their port 1 edges face outward into the north and south bands cut the
overflow at five passes by a quarter (17,088 to 13,201) in a trial of global
placement alone, with ``jbuf`` still in the channel beside the write ports;
that trial was not taken further.

Timing after global routing
===========================

Repair against the global-route parasitics (``repair_design``, setup, then
hold at both corners, 141 more hold buffers) closed the paths that the
routed estimates had opened (core_clk WNS -4.296 ns at ss before repair).
``scripts/report_timing.tcl`` on ``5_1_grt.odb``, propagated clocks and
global-route parasitics::

   clock        corner kind    wns_ns     tns_ns failing
   core_clk     slow  max      0.072      0.000       0
   hclk         slow  max      4.972      0.000       0
   tdm_ref      slow  max      6.070      0.000       0
   core_clk     slow  min      0.306      0.000       0
   core_clk     fast  min      0.050      0.000       0
   hclk         fast  min      0.131      0.000       0
   tdm_ref      fast  min      0.053      0.000       0

   u_dpll.integrator_sum[20]$_DFF_P_/D   14.75   13.67    1.08 (MET)

The last line is the half-cycle state read with OFS-1, an estimate on the
typical-only SRAM view. Antenna repair after global routing rerouted its nets
through the overflow on each pass; after 45 minutes it had not finished, so
this pass was routed without it and the antenna check is left to sign-off.
Detailed routing is bounded to ten passes for this run.

Detailed routing
================

The detailed router took the global-route database (5,135 overflowed
gcells) through its first pass in 16 minutes on eight threads and left
79,289 violations::

   Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4   via4   met5
   Cut Spacing          0     88      0      6      0      6      0     58      0     13      0
   Metal Spacing        0      0   7845      0   1781      0   1357      0    333      0   1134
   Recheck             85      0   4384      0   2488      0   1105      0    560      0    144
   Short                0      5  29922     87  11040    140  11090     93   4212    243   1055
   Total wire length = 4627186 um.
   Total wire length on LAYER met1 = 1710990 um.
   Total wire length on LAYER met2 = 1636702 um.
   Total wire length on LAYER met4 = 320619 um.

Two thirds of the wire lies on met1 and met2, which the lighter adjustments
left to the global router, and most violations are shorts there. The heavier
adjustments that suit the router's pin access are the ones that overflow over
the macros, so the two can only be reconciled by the floorplan: the routed
database of this pass is not usable for sign-off, and the run was stopped
after its second pass had started.

Not run in this record: the full sign-off on a routed database, IR drop, DRC
and LVS of the GDS, and the project's own checks on the final netlist. The
trial sign-off on the clock-stage netlist passed size, equiv, structure,
crossings, bench and gatesim (12 of 12 runs on the synthesized and layout
netlists from four starts).
