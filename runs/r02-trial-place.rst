===============================================
r02: trial placement on the designed floorplan
===============================================

The full design at ``PERF_COUNTERS`` = 3 ran through synthesis, floorplan,
power grid, global placement, scan stitching and placement with repair at
both corners (``make place``, eight threads, commit 69de2f0). It is the trial
netlist's end point: the clock trees, routing and sign-off come next.

.. image:: r02-trial-place.png

Flops are coloured by unit (orange ``gem_ingress``, blue ``jbuf``, purple
``tdu``, red ``dpll``, green ``perf_counters``, yellow ``ahb_regs`` and
``cfg_link``, teal the tributaries and ``trib_link``), other cells are grey and
the macros are dark.

Floorplan figures from the project's floorplan check::

   utilization at floorplan: 46.34%
   outline: 2635.3 x 1882.2 um, ratio 1.400
   st_a to st_b port 1 gap: 133.8 um
   scan flops: 10316, stitched: 10316
   FLOORPLAN CHECK PASS

Timing from ``scripts/report_timing.tcl`` on ``3_place.odb``, ideal clocks
and placement parasitics (wire RC from the technology LEF)::

   clock        corner kind    wns_ns     tns_ns failing
   core_clk     slow  max      0.976      0.000       0
   hclk         slow  max      6.831      0.000       0
   tdm_ref      slow  max      7.015      0.000       0
   core_clk     fast  min      0.046      0.000       0
   hclk         fast  min      0.085      0.000       0
   tdm_ref      fast  min      0.189      0.000       0

   u_dpll.integrator_sum[39]$_DFF_P_/D   11.17    9.80    1.37 (MET)

The last line is the half-cycle state read, from the macro's read data
through the latches and the 40-bit adder, without OFS-1. With the port-1
clock and its latches 1.0 ns early it has +2.37 ns, and the port-1 address
path falls from +9.37 to +8.37 ns. Both rest on the typical-only SRAM view
and are estimates. The worst core_clk path is in the counter update
(``u_perf_counters`` select register to its sum).

Every clock is inside the trial target (WNS no worse than -0.60, -0.76 and
-1.0 ns), with margin. What the picture shows is the open point. The placer
has no region constraints, so the units settle where their nets pull them.
The west band, planned for ``gem_ingress`` and ``tdu``, is almost empty:
``gem_ingress`` sits in the channel between the jitter-buffer rows, next to
their write ports, and ``tdu`` by the state column. ``perf_counters`` and
``ahb_regs`` fill the north band as planned, and the tributaries the east
band. The south of the core is empty, because the 46% starting utilization
counts the macros, which leave the standard cells about 17% of the free
area. We will keep this placement and judge it again after the clock tree,
since the units' positions follow the data flow even where they leave the
planned bands.

Not run here: clock trees, hold repair, routing, extraction, the full sign-off
and IR drop. The hold figures above are with ideal clocks.
