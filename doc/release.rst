=========
Releases
=========

Release 1.2
===========

Release 1.2 of ``ces_top`` is release 1.0 with hysteresis on every circuit's
lock bit and five repairs of the RTL, laid out again from RTL by the flow of
release 1.0. Its RTL is that of commit 15d7d36. Run r21 first built it, and
run r22 on commit 377c8e0 rebuilt r21's databases and ended in SIGNOFF PASS.
That layout breaks the antenna rule on 73 nets (by check_antennas with the
corrected view below), which the antenna checks did not see, because the
kit's cell LEF gives the antenna diode a gate area that check_antennas
counts. Commit 6ffdfa7 has the flow read a copy of the cell
LEF without it, and run r23 laid release 1.2 out again with that copy and
ended in SIGNOFF PASS (record ``runs/r23-antenna-view.rst``). r23's layout is
the one handed off now.

Changes against release 1.0, at the ports and registers:

- ``LOCK_THRESH[31:16]`` is the unlock threshold ``U``. A locked circuit
  clears its lock bit at a decimation with ``|y| > U``, or ``|y| > L`` while
  ``U`` is 0, so a loop near the threshold no longer raises a loss-of-lock
  event at every other decimation.
- An EqD load, or a transfer of ``TEQD`` or ``TOD_NS``, in the cycle of a
  frame sync or during the step that follows it counts for the next sync.
  Release 1.0 could apply part of it at that sync.
- A slip, overrun or underrun just after the head read of a played word
  keeps that word's differential sample. Release 1.0 lost it.
- A restart keeps its first, flagged word. Release 1.0 could answer an open
  word request of the tributary with it before the tributary had taken its
  new enable, and the tributary dropped it.
- A core reset that meets a core read ends the read with ERROR. In release
  1.0 a split arrival of the core reset view at the response state machine
  could hold ``hreadyout`` low until ``hresetn``.
- ``hresetn`` can no longer make the core take a configuration that was
  never sent. The configuration registers are cleared two hclk edges after
  ``hresetn`` falls, and the handshakes of each crossing belong to one reset.

Run r23 was ``make gds`` on a clone of 6fc50aa carrying the files of
6ffdfa7, from an empty build folder with eight threads, then ``make signoff
HANDOFF_RUN=r23`` in the same folder, which rebuilt nothing. It ended in:

- SIGNOFF PASS from the sign-off command, 29 checks, in the func and shift
  modes at ss, tt and ff, with the antenna check judging by the copy;
- CLOCK REPORT PASS from the project's clock report with extracted
  parasitics (insertion, skew, scheduled offsets, read-data capture);
- OWN CHECKS PASS: scan shift through all 16 chains, the four-state reset
  simulation, the hold-buffer area and the outline;
- HANDOFF CHECK PASS on every hand-off view.

``signoff/pending`` is empty. The figures are in the README's table of
targets and in the record. The offset table (``doc/offsets.rst``) is
generated from r23. The integration notes (``doc/integration.rst``) quote
run r21 where they give figures of the layout, and say so. Figures that rest
on the SRAMs' typical-only view (power, IR drop, paths through the macros)
are estimates.

Contents of the hand-off folder (``make handoff``, ``build/ces_top/handoff``):
the GDS with the SRAM layouts merged, the LEF abstract, the netlist plain and
with power pins, Liberty models at ss, ff and tt, SPEF at ss, ff and tt, the
func and shift SDC, the offset table and the pin table.

Release 1.0
===========

Release 1.0 of ``ces_top`` is the design and flow of commit ce6bb38, signed
off by run r16. Commit 7a91daa (tag ``v1.0``) landed r16's record and
rebuilds the release. The commits between ce6bb38 and the tag change run records,
documents, one report script (``scripts/hold_classes.tcl``, which no stage
runs) and ``signoff/pending``, whose one row, the project's own OFS-1 item,
is removed since the clock report of runs r15 and r16 passes. None of them is
an input of a flow stage or of the hand-off views.

Run r16 was ``make signoff`` on a clean checkout of ce6bb38 from an empty
build folder, with eight threads. It ended in:

- SIGNOFF PASS from the sign-off command, 29 checks, in the func and shift
  modes at ss, tt and ff;
- CLOCK REPORT PASS from the project's clock report on the final database
  with extracted parasitics (insertion, skew, scheduled offsets, read-data
  capture);
- OWN CHECKS PASS: scan shift through all 16 chains, the four-state reset
  simulation, the hold-buffer area and the outline;
- HANDOFF CHECK PASS on every hand-off view.

At commit 7a91daa ``signoff/pending`` is empty, and the integration notes
and the offset table there quote run r16. The figures are in the README's
table of targets and in the record ``runs/r16-release.rst``.

Release 1.1
===========

Release 1.1 adds hysteresis to the lock bit of every circuit
(``LOCK_THRESH[31:16]`` is the unlock threshold), built as a functional ECO
on release 1.0's final database from the patches in ``eco/lock_hysteresis/``.
It is not released. Run r19, ``make signoff`` on a clean clone from an empty
build folder, rebuilt release 1.0 with every database equal to run r17's
(SIGNOFF PASS with 29 checks, and every own check) and built the ECO on it in
the same make. The ECO's sign-off passed every check but ``goals``, where
1,008 nets rerouted exceed the ECO's own goal of 1,000, and two checks that
failed only on pending rows left from run r18; its clock report, own checks
and hand-off check pass. The goal miss was the one row of
``signoff/pending`` at commit 4ef648d. A first attempt at it, run r20, left the count at
1,005 and put the clock slew of the three new engine flops over the limit
(156.1 ps at tt), and was taken back. Release 1.2 holds the same change in its RTL, and the ECO's
patches and scripts run at commit 4ef648d.
