# ces_top: TDM circuit-emulation clock recovery

`ces_top` is the downstream circuit-emulation block of a GPON ONU. It takes GEM
fragments for 16 E1/T1 circuits from the GTC framer at one 32-bit word per
cycle, keeps their payload in a jitter buffer of four SRAM macros, measures
each fragment's timing against the PON time base, and recovers each circuit's
clock with one time-shared digital PLL whose filter state sits in two more
macros. Sixteen NCOs and serializers on `tdm_ref` play the tributaries out,
and an AHB-Lite slave on `hclk` holds the configuration and counters. It is
one flat block in sky130hd at 83.33 MHz with seven SRAM macros.

![Placed ces_top, flops coloured by unit, macros dark](runs/r02-trial-place.png)

The design is **not signed off**. It is placed on its floorplan (run r02);
clock trees, routing and the full sign-off are still to come.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| GEM ingress throughput | 1000 words per kcycle | 1000 | bench `workload`, sign-off bench check |
| core_clk setup at ss | 12.0 ns, 0.35 ns uncertainty | WNS +0.976 ns, ideal clocks, placed | r02 |
| tdm_ref setup at ss | 15.258 ns, 0.45 ns | WNS +7.015 ns, ideal clocks, placed | r02 |
| hclk setup at ss | 20.0 ns, 0.6 ns | WNS +6.831 ns, ideal clocks, placed | r02 |
| Half-cycle state read | met with OFS-1 | +1.37 ns without OFS-1, +2.37 ns with it (estimate, typical SRAM view) | r02 |
| Hold at ss and ff, 50 ps | met | not yet (needs the clock tree) | open |
| core_clk insertion | 3.5 ns at most | not yet | open |
| core_clk skew | 0.7 ns, offsets within 0.15 ns of plan | not yet | open |
| tdm_ref insertion and skew | 4.0 ns, 0.6 ns | not yet | open |
| Hold buffers | under 8% of cell area | not yet | open |
| Outline | 1.4:1 at 46% starting utilization | die 2635.3 x 1882.2 um (1.400), 46.34% | r02 |
| Layers | met1 to met5, grid on met4 and met5 | flow settings, flow check passes | r02 |
| Static IR drop | 3% per rail, macros at 3 mW | not yet | open |
| Size | about 37,000 instances | 45,336 at `PERF_COUNTERS` = 3, the nearest allowed value | r01, r02 |
| Coverage | 90% of lines and branches | 98.8% lines, 98.3% branches | sign-off coverage check |
| Mutants | 85% of 30, 70% of 20 in control | 29 of 30 (96.7%), 20 of 20 in control (100%) | sign-off mutants check on this bench |

Figures that rest on the SRAMs' typical-only view are estimates. `runs/`
holds the table of runs and a record of each.

## Building and testing

The test command, which CI runs on every landing:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants) beside the flow through global placement and scan
stitching, then the project's floorplan check and the early sign-off on that
database. Other targets: `make synth`, `floorplan`, `place`, `picture`,
`check-floorplan`. A stage reruns only when the content of its inputs changes.
Build results go to `build/`.

Tools the project needs, all on the build machine: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), Yosys with `read_slang`,
OpenROAD and its `sta`, Verilator, Python 3, and the sky130A kit under
`$PDK_ROOT` with its SRAM macros.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | the Tcl flow: shared procedures, stage scripts, `flow/ces_top/` settings |
| `scripts/` | floorplan and flow checks, timing summary, layout picture |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, design review |
| `runs/` | run table and records |
