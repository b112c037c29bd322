# ces_top release 1.1 (lock hysteresis) sign-off configuration, run at
# commit 4ef648d as signoff/ces_top_lock_hysteresis.toml

# The patched copy's RTL and testbench, and the layout of the ECO on
# release 1.0's final database
include = ["signoff/ces_top.limits.toml", "signoff/ces_top.common.toml"]
design = "eco/lock_hysteresis/design.json"
patience = 4

# A trial run may judge an earlier step's database
[vars]
stage = "6_final"

[files]
synth = "build/ces_top_lock_hysteresis/1_synth.v"
odb = "build/ces_top_lock_hysteresis/$stage.odb"
gds = "build/ces_top_lock_hysteresis/$stage.gds"

# Release 1.0's final database is the start. The ECO adds flops, rewires
# register inputs and hangs gate copies on the trees, so logic, netlist,
# clock_tree and base_layers cannot hold and are not kept. The new cells
# take sites of removed filler cells, which the placement keep does not
# judge: in run r18 each of the 679 removed or refilled filler names,
# listed under except, matched no change, so none is listed.
[frozen]
start = "build/ces_top/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "a functional ECO: new cells and rewired pins on release 1.0's placed and routed database, with no start cell moved or removed"

# Targets of the ECO. Its netlist holds 289 cells: 282 of new logic (35
# flops) and 7 clock cells. The allowances are set by what the steps add for
# those cells: repair and hold buffers up to 150, antenna diodes up to 150,
# and fill cells up to 1,000 in the gaps that legalized cells leave in
# removed filler, which only filler cells may leave (up to 1,000). Nets
# rerouted count the new and changed nets, about 400, twice over for the
# router's rip-up beside them and its access retries.
[[goal]]
figure = "cells_added"
max = 1589

[[goal]]
figure = "cells_removed"
max = 1000

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1000

# Mutants are drawn from the four modules that the patch changes. The others
# are those of release 1.0, whose own configuration draws from every module
# in CI.

[[mutants.keep]]
module = "ces_sync"
reason = "unchanged from release 1.0, whose own function sign-off draws its mutants"

[[mutants.keep]]
module = "ces_reset_sync"
reason = "unchanged from release 1.0, whose own function sign-off draws its mutants"

[[mutants.keep]]
module = "ces_icg"
reason = "unchanged from release 1.0, whose own function sign-off draws its mutants"

[[mutants.keep]]
module = "ces_clock_mux"
reason = "unchanged from release 1.0, whose own function sign-off draws its mutants"

[[mutants.keep]]
module = "ces_jb_ram"
reason = "unchanged from release 1.0, whose own function sign-off draws its mutants"

[[mutants.keep]]
module = "ces_state_ram"
reason = "unchanged from release 1.0, whose own function sign-off draws its mutants"

[[mutants.keep]]
module = "ces_pts_ram"
reason = "unchanged from release 1.0, whose own function sign-off draws its mutants"

[[mutants.keep]]
module = "ces_mem_clear"
reason = "unchanged from release 1.0, whose own function sign-off draws its mutants"

[[mutants.keep]]
module = "gem_ingress"
reason = "unchanged from release 1.0, whose own function sign-off draws its mutants"

[[mutants.keep]]
module = "jbuf"
reason = "unchanged from release 1.0, whose own function sign-off draws its mutants"

[[mutants.keep]]
module = "tdu"
reason = "unchanged from release 1.0, whose own function sign-off draws its mutants"

[[mutants.keep]]
module = "ces_prefix_add40"
reason = "unchanged from release 1.0, whose own function sign-off draws its mutants"

[[mutants.keep]]
module = "dpll_mult"
reason = "unchanged from release 1.0, whose own function sign-off draws its mutants"

[[mutants.keep]]
module = "perf_counters"
reason = "unchanged from release 1.0, whose own function sign-off draws its mutants"

[[mutants.keep]]
module = "trib_link"
reason = "unchanged from release 1.0, whose own function sign-off draws its mutants"

[[mutants.keep]]
module = "nco_serializer"
reason = "unchanged from release 1.0, whose own function sign-off draws its mutants"
