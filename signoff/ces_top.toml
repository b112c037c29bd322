# ces_top sign-off configuration
include = ["signoff/ces_top.limits.toml", "signoff/ces_top.common.toml"]
design = "design.json"
patience = 4

# A trial run may judge an earlier stage's database: -D stage=4_cts
[vars]
stage = "6_final"

[files]
synth = "build/ces_top/1_synth.v"
odb = "build/ces_top/$stage.odb"
gds = "build/ces_top/$stage.gds"
