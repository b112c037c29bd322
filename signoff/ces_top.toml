# ces_top sign-off configuration
include = "signoff/ces_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ces_top/1_synth.v"
odb = "build/ces_top/6_final.odb"
gds = "build/ces_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ces_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ces_top.shift.sdc"]

# The run-time copies of the macros' LEF give every input pin a gate area,
# which the kit's LEF lacks, so that antenna repair protects those nets
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/ces_top/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/ces_top/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# The SRAM views limit address and mask transitions to 0.04 ns, beyond any
# kit driver; the SDC holds those pins to the design's 1.5 ns instead
[[timing.macro_pin]]
name = ["jb*/u_sram/addr0*", "jb*/u_sram/addr1*", "jb*/u_sram/wmask0*", "st_*/u_sram/addr0*", "st_*/u_sram/addr1*", "st_*/u_sram/wmask0*", "pts/u_sram/addr0*", "pts/u_sram/addr1*", "pts/u_sram/wmask0*"]
reason = "the typical-only SRAM view sets 0.04 ns on address and mask pins, at the edge of its own table, which no kit cell drives"
