# ces_top sign-off settings of every release: modes, macros, scan, allowed
# cells and crossings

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
name = ["jb*.u_sram/addr0*", "jb*.u_sram/addr1*", "jb*.u_sram/wmask0*", "st_*.u_sram/addr0*", "st_*.u_sram/addr1*", "st_*.u_sram/wmask0*", "pts.u_sram/addr0*", "pts.u_sram/addr1*", "pts.u_sram/wmask0*"]
reason = "the typical-only SRAM view sets 0.04 ns on address and mask pins, at the edge of its own table, which no kit cell drives"

# Read-data latches of the state macros, closed by the macro's own port 1
# clock, so that the data outlive an early clock (OFS-1)
[[allow]]
what = "latch"
names = ["st_a.hold*", "st_b.hold*"]
reason = "the state macros' read data pass a latch that closes on the macro's port 1 clock and holds them however early that clock is scheduled"

# AHB-Lite SEQ and NONSEQ are treated alike, so htrans[0] is never read
[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the slave accepts SEQ and NONSEQ transfers alike and only htrans[1] tells an active transfer from IDLE or BUSY"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "tdm_rst_n"]
reason = "each reset reaches every domain only through that domain's two-stage reset synchronizer"

# hresetn is released synchronously to hclk and used directly there; only
# its way into the core domain is a crossing. The two hclk flops that time the
# configuration clear sample it as a timed north input, and their second
# stage keeps its assertion from being taken in one edge.
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["hresetn"]
to = ["u_rst_h_core.meta", "u_rst_h_core.sync"]
reason = "the fabric's reset reaches the core domain only through a two-stage reset synchronizer there"

[[crossing]]
scheme = "synchroniser"
from = ["g_trib[*].u_nco.freq_ack", "g_trib[*].u_nco.mb_req", "u_ahb_regs.cfg_req", "u_ahb_regs.rd_req", "u_cfg_link.cfg_ack", "u_cfg_link.event_toggle", "u_cfg_link.rd_ack", "u_trib_link.g_circuit[*].acknowledge", "u_trib_link.g_circuit[*].request"]
reason = "request and acknowledge toggles of the handshakes, each into a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_regs.phase_word", "u_ahb_regs.circuit[*].fields", "u_ahb_regs.gain_adapt", "u_ahb_regs.gain_diff", "u_ahb_regs.lock_thresh", "u_ahb_regs.teqd", "u_ahb_regs.tod_armed", "u_ahb_regs.tod_ns", "u_ahb_regs.tod_sfc"]
reason = "the read address and the configuration registers, held in hclk until the core captures them on its synchronized request toggle; hresetn clears both toggles at once and these registers only by the synchronous cfg_clear two hclk edges later, so they never change while the core can capture them"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_link.rd_data"]
reason = "counter and status read data, held in core_clk until hclk captures them on the synchronized acknowledge toggle"

[[crossing]]
scheme = "qualified"
from = ["u_trib_link.g_circuit[*].type_value", "u_trib_link.g_circuit[*].mailbox_frame", "u_trib_link.g_circuit[*].mailbox_data", "u_trib_link.g_circuit[*].freq_value", "u_trib_link.g_circuit[*].enable_value"]
reason = "frequency word, type, enable and mailbox word, held in core_clk until the tributary captures them on its synchronized toggle"
