====================================
r16: release 1.0 from an empty build
====================================

The flow ran as ``make signoff HANDOFF_RUN=r16`` on a clean checkout of
commit ce6bb38 with eight threads, from an empty build folder: every stage
from synthesis to the GDS, then the sign-off command with ``--record``, the
clock report on the final database, the own checks and ``make handoff``, in
that order, as one make. Nothing was copied in and nothing was restarted.
The flow inputs of ce6bb38 equal those of 6345299, on which run r15 ran.

.. image:: r16-release.png

Reproduction
============

Each database of this run is byte for byte that of r15 (and, up to detailed
routing, of r14), by MD5 sum:

.. list-table::
   :header-rows: 1

   * - Database
     - r16 against r15
   * - ``1_synth.v``, ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``5_2_route.odb``
     - equal (r14's too)
   * - ``5_3_eco_repair.odb``, ``5_3_eco_routed.odb``, ``5_3_eco.odb``
     - equal
   * - ``6_final.odb``, ``6_final.v``
     - equal
   * - ``6_final.gds``
     - equal record by record except for the time stamps of the library and
       its structures
   * - ``6_final_slow.spef``, ``6_final_fast.spef``
     - equal except for the ``*DATE`` line

The ECO stage's table and its DRT-1231 restarts are those of r15, and so is
the hold-buffer list. This run builds that list from an empty folder
(1,413 names), and it equals the list with which r15's hold-area check was
run again.

Stage times on this machine: synthesis 1 minute, floorplan 1, global
placement and scan 16, placement 2, clock stage 19, global routing 5,
detailed routing 37, ECO stage 92, finish and GDS 3,
sign-off command 47, clock report, own checks and hand-off 20: 4 hours
3 minutes in all.

Results
=======

The sign-off command passes every check::

   PASS  slack        42 of 42 items passed, 388 s
   PASS  clocks       16 of 16 items passed, 834 s
   PASS  lvs          11 of 11 items passed, 1541 s
   PASS  drc          3 of 3 items passed, 2710 s
   SIGNOFF PASS ces_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup is met at ss, tt and ff in both modes (the state-read latches borrow).
Hold is +0.295/+0.186/+0.087 ns in func and +0.271/+0.088/+0.059 ns in shift
at ss/tt/ff. Power is 82.58 mW on the ``workload`` run (an estimate, typical
SRAM view; macros 49.11 mW, clock 21.06 mW), the cells take 636,297 um2, the
wires 3.572 m, and the IR drop is 0.812 mV on VPWR and 0.794 mV on VGND (an
estimate, macros at 3 mW). DRC passed with density not checked. Coverage is
98.84% of lines and 98.47% of branches, the mutants 30 of 30 and 20 of 20.
``runs/signoff.csv`` holds this run's figures.

The clock report passes::

   clock     corner kind     sinks  earliest    latest      mean    limit   result
   core_clk  slow   flop      7862     2.825     3.477     3.209      3.5       ok
   core_clk  fast   flop      7862     1.082     1.310     1.215      3.5       ok
   core_clk  slow   macro       12     2.860     3.243     2.998      3.5       ok
   core_clk  fast   macro       12     1.097     1.241     1.151      3.5       ok
   core_clk  slow   offset      66     2.116     2.166     2.140      3.5       ok
   core_clk  fast   offset      66     0.759     0.776     0.767      3.5       ok
   core_clk  slow   skew         -         -     0.652         -      0.7       ok
   core_clk  fast   skew         -         -     0.228         -      0.7       ok
   tdm_ref   slow   flop      2324     2.973     3.257     3.139      4.0       ok
   tdm_ref   fast   flop      2324     1.089     1.186     1.145      4.0       ok
   tdm_ref   slow   skew         -         -     0.284         -      0.6       ok
   tdm_ref   fast   skew         -         -     0.097         -      0.6       ok
   hclk      slow   flop       614     2.271     2.497     2.403        -       ok
   hclk      fast   flop       614     0.844     0.910     0.879        -       ok
   hclk      slow   skew         -         -     0.226         -        -       ok
   hclk      fast   skew         -         -     0.066         -        -       ok
   
   offset sink                         corner   latency      plan  achieved     error  result
   OFS-1  st_a port 1 clock            slow       2.166     1.000     1.043    +0.043      ok
   OFS-1  st_a latches (32)            slow   2.154-2.163     1.000 1.047-1.055    +0.055      ok
   OFS-1  st_b port 1 clock            slow       2.128     1.000     1.081    +0.081      ok
   OFS-1  st_b latches (32)            slow   2.116-2.125     1.000 1.085-1.093    +0.093      ok
   OFS-1  st_a port 1 clock            fast       0.776     0.379     0.440    +0.061      ok
   OFS-1  st_a latches (32)            fast   0.769-0.774     0.379 0.442-0.446    +0.068      ok
   OFS-1  st_b port 1 clock            fast       0.766     0.379     0.449    +0.071      ok
   OFS-1  st_b latches (32)            fast   0.759-0.764     0.379 0.451-0.456    +0.077      ok

The own checks pass: scan shift through all 16 chains with 10,800 scan
flops, the four-state reset simulation, hold buffers 1,413 cells and
14,143.6 um2 (2.22% of 636,296.5 um2, against 8%), and the outline (46.82%
at the floorplan, 49.27% final).

The hand-off check passes on every view (``HANDOFF_RUN`` r16)::

   corner    arcs  model - flat   derated excess  arcs
   slow       892       +9.5 ps           538 ps  hwdata[28] setup_rising hclk fall; hresetn setup_rising hclk rise
   fast       892       +5.2 ps           191 ps  hwdata[29] setup_rising hclk rise; hresetn setup_rising hclk rise
   typical    892       +5.7 ps           307 ps  hwdata[20] setup_rising hclk fall; hresetn setup_rising hclk rise
   HANDOFF CHECK PASS

``doc/offsets.rst`` is this run's generated offset table, and
``doc/integration.rst`` quotes this run.

Shift-mode hold buffers
=======================

``scripts/hold_classes.tcl`` traces each buffer that the ECO stage's
shift-mode step added to the pin its chain ends on, takes the earliest path
to that pin at ff in shift mode on the extracted parasitics, and names the
root mux of both ends. On this run's final database and on r12's:

.. list-table::
   :header-rows: 1

   * - Start tree, end tree, end pin
     - r12 (596 buffers)
     - r16 (1,279 buffers)
   * - core_clk to tdm_ref, ``D``
     - 135
     - 862
   * - hclk to core_clk, ``D``
     - 416
     - 402
   * - tdm_ref to core_clk, ``D``
     - 25
     - 8
   * - core_clk to hclk, ``D``
     - 4
     - 0
   * - input port to core_clk or hclk, ``D``
     - 17
     - 4
   * - core_clk to core_clk, ``SCD``
     - 0
     - 4

Nearly all of them are on the clock crossings, which in test mode become
paths of one clock, since ``scan_clk`` then drives all three root muxes. They
matter in the capture cycle; in function the crossing words are held stable
by their handshakes. The rise from r12 is on the core_clk to tdm_ref words
(``u_trib_link`` into the 16 NCOs): the capture clock minus the launch clock
at ff went from -0.012 ns on average (-0.052 to +0.032 ns) in r12 to
+0.014 ns (-0.041 to +0.112 ns) here: 26 ps more skew against hold on these
paths. Their data delays were not compared between the two runs, so how much
of the rise the skew alone explains is not known. The buffers take 2.22% of
the cell area against the 8% limit, and no change is made for them. The
script stops with an error on a start index beyond its list (seen on r15's
list with index 5000); it is also written to stop on a listed buffer missing
from the database and on a pin with no path, which were not tried.
