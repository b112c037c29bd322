# Testbench runs outside CI, on the bench of design.json built by Verilator

.PHONY: long-differential engine-spacing queue-burst queue-restart

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM_MASTERS ?= sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

TB_BUILD ?= build/tb
TB_SRAM := $(TB_BUILD)/sram
TB_THREADS ?= 2

# Functional models of the few kit cells in the RTL stand in for the kit's
# whole cell library, which is 150,000 lines of gate-level models
TB_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -j $(TB_THREADS) \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
	--top-module ces_tb --x-initial unique --x-assign unique -Imodel -Itb -Irtl -o bench
TB_SOURCES = $(TB_SRAM)/stamp tb/cell_models.sv $(RTL_FILES) $(BENCH_FILES)
tb_models = $(addprefix $(TB_SRAM)/,$(addsuffix .v,$(SRAM_MASTERS))) tb/cell_models.sv

$(TB_SRAM)/stamp: scripts/sram_sim_models.sh
	scripts/sram_sim_models.sh $(TB_SRAM) $(SRAM_MASTERS)
	@touch $@

$(TB_BUILD)/bench/bench: $(TB_SOURCES)
	$(TB_VERILATOR) --Mdir $(TB_BUILD)/bench $(tb_models) $(RTL_FILES) $(BENCH_FILES) > $(TB_BUILD)/bench.build.log 2>&1 \
		|| { tail -20 $(TB_BUILD)/bench.build.log; exit 1; }

# The same bench with the engine spacing check bound into it
$(TB_BUILD)/spacing/bench: $(TB_SOURCES) tb/engine_spacing_check.sv
	$(TB_VERILATOR) --Mdir $(TB_BUILD)/spacing $(tb_models) $(RTL_FILES) $(BENCH_FILES) tb/engine_spacing_check.sv \
		> $(TB_BUILD)/spacing.build.log 2>&1 || { tail -20 $(TB_BUILD)/spacing.build.log; exit 1; }

# Decimations at R = 32 and 64 in differential mode, against the model. The
# two runs go side by side, each under a 40-minute limit.
long-differential: $(TB_BUILD)/bench/bench
	@for ratio in 32 64; do \
		tb/bench_run.sh $(TB_BUILD)/differential_r$$ratio.log 2400 -- \
			$< +verilator+seed+1 +test=differential +ratio=$$ratio +period_ns=12 \
			> $(TB_BUILD)/differential_r$$ratio.summary & \
	done; \
	wait; \
	cat $(TB_BUILD)/differential_r32.summary $(TB_BUILD)/differential_r64.summary; \
	grep -qx 'differential_r32: PASS' $(TB_BUILD)/differential_r32.summary \
		&& grep -qx 'differential_r64: PASS' $(TB_BUILD)/differential_r64.summary

# Samples of one circuit issued five cycles apart into the integrator job
engine-spacing: $(TB_BUILD)/spacing/bench
	@tb/bench_run.sh $(TB_BUILD)/spacing.log 600 "ENGINE SPACING" -- \
		$< +verilator+seed+1 +test=spacing +period_ns=12

# A decimating playout burst of 15 circuits with line-rate T1 samples behind it
queue-burst: $(TB_BUILD)/spacing/bench
	@tb/bench_run.sh $(TB_BUILD)/queue_burst.log 600 "ENGINE SPACING" -- \
		$< +verilator+seed+1 +test=queue_burst +period_ns=12

# A restart of the line-rate circuit while its samples wait behind that burst
queue-restart: $(TB_BUILD)/spacing/bench
	@tb/bench_run.sh $(TB_BUILD)/queue_restart.log 600 "ENGINE SPACING" -- \
		$< +verilator+seed+1 +test=queue_restart +period_ns=12
