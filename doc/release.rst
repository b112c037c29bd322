===========
Release 1.0
===========

Release 1.0 of ``ces_top`` is the design and flow of commit ce6bb38, signed
off by run r16. The tag ``v1.0`` marks the commit that lands this note and
r16's record. The commits between ce6bb38 and the tag change run records,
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

``signoff/pending`` is empty. The figures are in the README's table of
targets and in the record ``runs/r16-release.rst``; the integration notes
(``doc/integration.rst``) and the scheduled clock offsets (``doc/offsets.rst``)
quote the same run. Figures that rest on the SRAMs' typical-only view
(power, IR drop, paths through the macros) are estimates.

What the release leaves to the chip is listed under "Left to the chip" in the
integration notes, and the known weaknesses are listed in the README.

Contents of the hand-off folder (``make handoff``, ``build/ces_top/handoff``):
the GDS with the SRAM layouts merged, the LEF abstract, the netlist plain and
with power pins, Liberty models at ss, ff and tt, SPEF at ss, ff and tt, the
func and shift SDC, the offset table and the pin table.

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
and hand-off check pass. The goal miss is the one row of
``signoff/pending``. A first attempt at it, run r20, left the count at
1,005 and put the clock slew of the three new engine flops over the limit
(156.1 ps at tt), and was taken back. Release 1.0 stays as tagged.
