====
Runs
====

Each run that decided something has a record beside this table. Slack is the
worst of each clock's flop and port endpoints (the state-read latches borrow
and are reported apart), at ss 1.60 V 100 C for setup and at ff 1.95 V -40 C
for hold, with the SRAMs' typical-only view derated by 10%. Figures that rest
on that view are estimates.

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 22 8 14 9 7 18

   * - Run
     - Commit
     - Stage reached
     - Setup WNS at ss (core_clk, tdm_ref, hclk)
     - TNS
     - Hold WNS at ff (core_clk)
     - Overflow
     - DRC
     - Size
   * - r01
     - before 88eedd7
     - synthesis
     - not timed
     - n/a
     - n/a
     - n/a
     - n/a
     - 51,732 instances at ``PERF_COUNTERS`` = 6, 0.460 mm2 of cells
   * - r02
     - 69de2f0
     - detailed placement
     - +0.976, +7.015, +6.831 ns (ideal clocks)
     - 0
     - +0.046 ns (ideal clocks, no hold repair yet)
     - not routed
     - not routed
     - 45,336 instances at ``PERF_COUNTERS`` = 3, 0.409 mm2 of cells, 46.34% utilization

   * - r03
     - 18d18ad
     - global routing; detailed routing's first pass
     - +0.072, +6.070, +4.972 ns (propagated clocks, global-route parasitics, after repair)
     - 0
     - +0.050 ns
     - 5,135 gcells after 30 passes
     - 79,289 after the first detailed-routing pass
     - 46.3% starting utilization; core_clk insertion 3.690 ns at ss (limit 3.5)

   * - r04
     - 2f9e7da
     - detailed routing, GDS, full sign-off
     - -3.352, +6.025, +4.559 ns (extracted); +0.426, +6.603, +5.685 ns after global routing
     - -668.6 ns
     - -0.080 ns (extracted; 69 endpoints)
     - 0 gcells after 30 passes
     - 0 after nine detailed-routing passes; sign-off DRC and LVS pass
     - 47% utilization after routing; 149 nets over the antenna rule

   * - r05
     - a5ab58e
     - ECO on the routed database, GDS, full sign-off
     - setup met at ss (worst flop endpoint +0.41 ns extracted before the ECO); +4.146 and +5.586 ns for hclk and tdm_ref (finishing stage, extracted)
     - 0
     - met at every corner in both modes (sign-off)
     - 0 gcells after 30 passes
     - 0 after detailed routing and after each ECO route; DRC and LVS pass
     - 47.7% utilization after the ECO; 1,586 hold buffers (2.83%); 1 net over the antenna rule

   * - r06
     - 0eb1c0b
     - ``make signoff`` from a clean checkout (placement onward rebuilt), ECO, GDS, full sign-off, hand-off views
     - setup met at ss (sign-off); +3.771 and +5.648 ns for hclk and tdm_ref (finishing stage, extracted)
     - 0
     - met at every corner in both modes (sign-off, +0.057 ns at worst)
     - 0 gcells after 30 passes
     - 0 after detailed routing and after each ECO route; DRC and LVS pass
     - 48.05% utilization after the ECO; 1,476 hold buffers (2.56%); 1 net over the antenna rule

   * - r07
     - f45732e
     - ECO from r06's routed database (leaves upsized on extracted wires, diodes at failing pins), GDS, full sign-off, hand-off views
     - setup met at ss (sign-off)
     - 0
     - met at every corner in both modes (sign-off, +0.059 ns at worst)
     - r06's routes
     - 0 after each ECO route; DRC and LVS pass
     - 48.07% utilization; 1,476 hold buffers (2.56%); clock-pin slew 141.75 ps at tt; 1 net over the antenna rule

   * - r08
     - d35d508 (flow), f4b0604 (sign-off)
     - ECO from r06's routed database with the ``pts`` read-clock leaf, GDS, full sign-off, hand-off views
     - setup met at ss (sign-off)
     - 0
     - met at every corner in both modes (sign-off, +0.057 ns at worst)
     - r06's routes
     - 0 after each ECO route; DRC and LVS pass
     - SIGNOFF PASS (28 checks); 48.07% utilization; 1,476 hold buffers (2.56%); no net over the antenna rule; clock report misses the core_clk insertion cap and skew

   * - r09
     - 77bd27c
     - GDS, full sign-off (SIGNOFF FAIL: clocks, electrical)
     - met (extracted)
     - 0
     - met
     - 0
     - 0; DRC and LVS pass
     - 48,071 instances, 32-entry queue
   * - r10
     - 51977a8
     - GDS, full sign-off (SIGNOFF FAIL: electrical), own checks, hand-off
     - met (extracted)
     - 0
     - +0.058 ns
     - 0
     - 0; DRC and LVS pass
     - 602,597 um2 of cells; core_clk latest flop 3.716 ns, skew 0.886 ns

   * - r11
     - 2c8cffb, 25961ea
     - GDS, full sign-off (SIGNOFF FAIL: antenna), clock report, own checks, hand-off
     - met (extracted)
     - 0
     - +0.058 ns
     - 0
     - 0; DRC and LVS pass
     - 602,624 um2 of cells; electrical rounds close slew and capacitance; 2 nets over the antenna rule; core_clk latest flop 3.715 ns, skew 0.885 ns

   * - r12
     - 66ffb48
     - GDS, full sign-off (SIGNOFF FAIL: clocks, and antenna on a stale pending row; SIGNOFF OPEN on clocks with the new pending list), clock report, own checks, hand-off (check fails on one arc)
     - met (extracted); 0.000, +3.441, +4.521 ns after global routing
     - 0
     - +0.070 ns
     - 0
     - 0; DRC and LVS pass
     - 632,826 um2 of cells; trees without a leaf stage; core_clk latest flop 3.558 ns, skew 0.638 ns; 6 hclk clock pins at 152.04 ps at tt
   * - r13
     - b8b5cec
     - GDS, clock report, sign-off clock and timing groups only (slack fails)
     - -0.0126 ns at ss on a core_clk clock-gate enable (extracted, sign-off); 0.000, +3.267, +4.521 ns after global routing
     - -0.031 ns (ECO stage)
     - +0.043 ns (sign-off)
     - 0
     - 0; DRC and LVS not run
     - matching cells clkbuf_8 or clkbuf_4; no clock pin over the slew limit; core_clk latest flop 3.543 ns, skew 0.640 ns
   * - r14
     - 620bda6, ECO and later on e346767
     - GDS, full sign-off (SIGNOFF PASS, 29 checks), clock report (fails on OFS-1 st_a at ss), own checks, hand-off (check passes)
     - met (extracted); 0.000, +3.270, +4.600 ns after global routing
     - 0
     - +0.056 ns
     - 0
     - 0; DRC and LVS pass
     - 636,289 um2 of cells; tree levels cut into halves of equal load; core_clk latest flop 3.434 ns, skew 0.652 ns; OFS-1 st_a 0.172 ns late at ss
   * - r15
     - 6345299, stages up to detailed routing from r14
     - ECO stage, GDS, full sign-off (SIGNOFF PASS, 29 checks), clock report (passes), own checks (pass; hold area on a corrected list), hand-off (check passes)
     - met (extracted)
     - 0
     - +0.059 ns (shift), +0.087 ns (func)
     - 0
     - 0; DRC and LVS pass
     - 636,297 um2 of cells; st_a tap and trim sized again in the electrical rounds; OFS-1 within 0.093 ns at ss; core_clk latest flop 3.477 ns, skew 0.652 ns
   * - r16
     - ce6bb38, empty build folder (release 1.0)
     - every stage to GDS, full sign-off (SIGNOFF PASS, 29 checks), clock report, own checks, hand-off (all pass)
     - met (extracted)
     - 0
     - +0.059 ns (shift), +0.087 ns (func)
     - 0
     - 0; DRC and LVS pass
     - databases equal to r15's; 636,297 um2 of cells; core_clk latest flop 3.477 ns, skew 0.652 ns; OFS-1 within 0.093 ns
   * - r17
     - 7a91daa (tag v1.0), empty build folder on a new machine
     - every stage to GDS, full sign-off (SIGNOFF PASS, 29 checks), clock report, own checks, hand-off (all pass)
     - worst register 0.020 ns (core_clk, ss), half-cycle read 0.155 ns
     - 0
     - +0.059 ns (shift), +0.087 ns (func)
     - 0
     - 0; DRC and LVS pass
     - every figure of r16; MD5 sums of its databases kept in the record; setup margin by clock, mode and corner
   * - r18
     - working tree before a93f966, on r17's final database (release 1.1 ECO)
     - ECO steps, sign-off of ``ces_top_lock_hysteresis`` (second run 28 pass; electrical and clocks fail), clock report, own checks, hand-off (pass)
     - met (extracted)
     - 0
     - +0.059 ns (shift), +0.094 ns (func)
     - 0
     - 0; DRC and LVS pass
     - 282 logic and 7 clock cells inserted, 340 cells added in all, no start cell moved; core_clk latest flop 3.476 ns; 50 pins over slew and 5 over capacitance at ss; 29 new clock pins over 150 ps at tt

   * - r19
     - clean clone of 2f36f67 from an empty build folder, moved to 9aa17a7 before the ECO (release run)
     - release 1.0 to GDS with its sign-off (SIGNOFF PASS, 29 checks), clock report, own checks, hand-off (pass); the ECO steps, its sign-off (27 pass; goals, and electrical and clocks on stale pending rows, fail), clock report, own checks (run again by hand), hand-off (pass)
     - worst register 0.154 ns (core_clk, ss, ECO), half-cycle read 0.154 ns
     - 0
     - +0.059 ns (shift), +0.093 ns (func)
     - 0
     - 0; DRC and LVS pass
     - release 1.0 databases equal to r17's by MD5, GDS and SPEF equal up to time stamps; ECO: 338 cells added, no start cell moved or resized, 1,008 nets rerouted (goal 1,000); no pin over slew or capacitance; clock slew 148.3 ps worst at tt

   * - r20
     - clean clone of bd758cc in a copy of r19's build folder (ECO from its shift step)
     - ECO steps and sign-off (28 pass; goals and clocks fail); taken back
     - worst register as r19
     - 0
     - +0.059 ns (shift)
     - 0
     - 0; DRC and LVS pass
     - 1,005 nets rerouted; three clock pins of the new engine flops at 156.1 ps at tt
   * - r21a
     - clean clone of 0ebe78f (lock hysteresis folded in, no repairs)
     - sign-off (28 pass; electrical fails on one SRAM data pin, 1.516 ns against 1.5 ns)
     - +0.175, +5.698, +3.990 ns
     - 0
     - +0.053 ns (shift), +0.075 ns (func)
     - 0
     - 0; DRC and LVS pass
     - 637,307 um2 of cells, 56,864 placed cells, 3.604 m
   * - r21
     - clean clone of 78b28d0, resumed at placement on 15d7d36; sign-off configuration and bench of 3d85016
     - release 1.2: sign-off, clock report, own checks and hand-off
     - +0.133, +5.644, +5.756 ns
     - 0
     - +0.086 ns (shift), +0.091 ns (func)
     - 0
     - 0; DRC and LVS pass
     - 640,518 um2 of cells, 57,771 placed cells, 3.628 m
   * - r22
     - clean clone of 377c8e0, one make
     - release 1.2 rebuilt: sign-off, clock report, own checks and hand-off; databases equal to r21's
     - +0.133, +5.644, +5.756 ns
     - 0
     - +0.086 ns (shift), +0.091 ns (func)
     - 0
     - 0; DRC and LVS pass
     - 640,518 um2 of cells, 57,771 placed cells, 3.628 m
   * - r23
     - clone of 6fc50aa with the files of 6ffdfa7, empty build folder
     - release 1.2 laid out with the antenna diode's gate area left out of the cell view: sign-off, clock report, own checks and hand-off
     - +0.196, +5.667, +5.532 ns
     - 0
     - +0.090 ns (shift), +0.090 ns (func)
     - 0
     - 0; DRC and LVS pass; 0 nets over the antenna rule by the corrected view (r22's database: 73)
     - 645,432 um2 of cells, 59,731 placed cells, 3.632 m

``signoff.csv`` holds the main figures of the last full sign-off run,
written with ``--record``: ``ces_top`` by run r23 (release 1.2). The sign-off
command holds later runs to them within 2%. Release 1.0's figures of run r16
are in that file at commit 7a91daa.

Records: ``r01-first-synthesis.rst``, ``r02-trial-place.rst``,
``r03-first-full-pass.rst``, ``r04-edge-rows.rst``,
``r05-designed-trees.rst``, ``r06-branch-trees.rst``,
``r07-leaf-sizing.rst`` (with the inverter-tree trials at the clock stage),
``r08-read-leaf.rst``, ``r10-gate-copies.rst`` (r09 and r10),
``r11-electrical-rounds.rst`` (with the trees without a leaf stage at the
clock stage), ``r12-leafless-trees.rst``, ``r13-matching-cells.rst``, ``r14-balanced-trees.rst``,
``r15-offset-rounds.rst``, ``r16-release.rst``, ``r17-rebuild.rst``,
``r18-lock-hysteresis.rst``, ``r19-release-run.rst``,
``r21a-folded-trial.rst``, ``r21-release.rst``, ``r22-rebuild.rst``,
``r23-antenna-view.rst``.
