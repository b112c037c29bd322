# ces_top implementation flow

DESIGN ?= ces_top
BUILD := build/$(DESIGN)
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
SETUP := flow/$(DESIGN)/setup.tcl

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SRAM_MASTERS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SDC_FILES := constraints/$(DESIGN).func.sdc constraints/$(DESIGN).shift.sdc

export DESIGN
export RTL_FILES

# A stage's log is shown in part only when it fails. It is written as the
# stage runs, so that a long stage can be followed.
run_openroad = openroad -no_init -exit $(2) > $(LOGS)/$(1).log 2>&1 || (tail -40 $(LOGS)/$(1).log; exit 1)
views = scripts/sram_views.sh $(BUILD)/views $(SRAM_MASTERS) && scripts/cell_views.sh $(BUILD)/views

.DELETE_ON_ERROR:

.PHONY: all synth floorplan global_place scan place cts global_route detail_route ci-flow check-floorplan check-flow clean FORCE \
	ci check-tools ci-function ci-early crossing-sim picture clock-report signoff

all: gds

include flow/eco.mk
include flow/finish.mk
include scripts/checks.mk
include scripts/correlation.mk
include tb/long.mk

# Stage inputs are judged by content: each stamp changes only with its hash
$(STAMPS)/synth: FORCE
	@scripts/stamp.sh $@ flow/synth.tcl $(SETUP) $(RTL_FILES)

$(STAMPS)/floorplan: $(BUILD)/1_synth.v FORCE
	@scripts/stamp.sh $@ $< flow/lib.tcl flow/floorplan.tcl flow/pdn.tcl flow/$(DESIGN)/floorplan.tcl \
		$(SETUP) scripts/sram_views.sh scripts/cell_views.sh

$(STAMPS)/global_place: $(BUILD)/2_floorplan.odb FORCE
	@scripts/stamp.sh $@ $< flow/lib.tcl flow/global_place.tcl $(SETUP) $(SDC_FILES)

$(STAMPS)/scan: $(BUILD)/3_1_global_place.odb FORCE
	@scripts/stamp.sh $@ $< flow/lib.tcl flow/scan.tcl flow/scan_chains.tcl $(SETUP)

$(STAMPS)/place: $(BUILD)/3_2_scan.odb FORCE
	@scripts/stamp.sh $@ $< flow/lib.tcl flow/place.tcl $(SETUP) $(SDC_FILES)

$(STAMPS)/cts: $(BUILD)/3_place.odb FORCE
	@scripts/stamp.sh $@ $< flow/lib.tcl flow/cts.tcl flow/clock_sinks.tcl flow/clock_tree.tcl flow/$(DESIGN)/clock.tcl \
		$(SETUP) $(SDC_FILES)

$(STAMPS)/global_route: $(BUILD)/4_cts.odb FORCE
	@scripts/stamp.sh $@ $< flow/lib.tcl flow/global_route.tcl flow/$(DESIGN)/clock.tcl flow/$(DESIGN)/route.tcl $(SETUP) $(SDC_FILES)

$(STAMPS)/detail_route: $(BUILD)/5_1_grt.odb FORCE
	@scripts/stamp.sh $@ $< flow/lib.tcl flow/detail_route.tcl flow/$(DESIGN)/route.tcl $(SETUP)

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
global_place: $(BUILD)/3_1_global_place.odb
scan: $(BUILD)/3_2_scan.odb
place: $(BUILD)/3_place.odb
cts: $(BUILD)/4_cts.odb
global_route: $(BUILD)/5_1_grt.odb
detail_route: $(BUILD)/5_2_route.odb

$(BUILD)/1_synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS)
	yosys -c flow/synth.tcl -l $(LOGS)/1_synth.log > /dev/null || (tail -40 $(LOGS)/1_synth.log; exit 1)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(LOGS)
	$(views)
	$(call run_openroad,2_floorplan,flow/floorplan.tcl)

$(BUILD)/3_1_global_place.odb: $(STAMPS)/global_place
	$(views)
	$(call run_openroad,3_1_global_place,flow/global_place.tcl)

$(BUILD)/3_2_scan.odb: $(STAMPS)/scan
	$(call run_openroad,3_2_scan,flow/scan.tcl)

$(BUILD)/3_place.odb: $(STAMPS)/place
	$(views)
	$(call run_openroad,3_place,flow/place.tcl)

$(BUILD)/4_cts.odb: $(STAMPS)/cts
	$(views)
	$(call run_openroad,4_cts,flow/cts.tcl)

$(BUILD)/5_1_grt.odb: $(STAMPS)/global_route
	$(views)
	$(call run_openroad,5_1_grt,flow/global_route.tcl)

$(BUILD)/5_2_route.odb: $(STAMPS)/detail_route
	$(views)
	$(call run_openroad,5_2_route,flow/detail_route.tcl)

# Insertion, skew and scheduled offsets of a database's clock trees
CLOCK_ODB ?= $(BUILD)/4_cts.odb
CLOCK_SPEF ?=
clock-report: $(CLOCK_ODB)
	@mkdir -p $(LOGS)
	$(views)
	@ODB=$(CLOCK_ODB) SPEF=$(CLOCK_SPEF) REPORT_DIR=$(BUILD)/reports openroad -no_init -exit -log $(LOGS)/clock_report.log scripts/clock_report.tcl > /dev/null; \
		sed -n '/^Clock tree report/,$$p' $(LOGS)/clock_report.log; \
		tail -1 $(LOGS)/clock_report.log | grep -q '^CLOCK REPORT PASS$$' \
		|| { echo "clock report failed: $(LOGS)/clock_report.log"; exit 1; }

# CI: the flow through global placement, then its checks
ci-flow: scan check-flow

check-flow: $(BUILD)/3_2_scan.odb
	$(views)
	$(call run_openroad,check_flow,scripts/check_flow.tcl)
	@tail -1 $(LOGS)/check_flow.log | grep -q '^FLOW CHECK PASS$$'

# Cells are held out of the halos only once they are legalized
CHECK_ODB ?= $(BUILD)/3_place.odb
LEGALIZED ?= $(if $(findstring 3_place,$(CHECK_ODB)),1,0)
check-floorplan: $(CHECK_ODB) $(BUILD)/2_floorplan.odb
	ODB=$(CHECK_ODB) LEGALIZED=$(LEGALIZED) $(call run_openroad,check_floorplan,scripts/check_floorplan.tcl)
	@tail -1 $(LOGS)/check_floorplan.log | grep -q '^FLOORPLAN CHECK PASS$$'

# The test command: function sign-off and the flow through global placement
# side by side, then the floorplan and early sign-off checks on that database
SIGNOFF_OUT := build/signoff
SCAN_ODB := $(BUILD)/3_2_scan.odb

ci: check-tools
	$(MAKE) -j2 ci-function ci-flow crossing-sim
	$(MAKE) check-floorplan CHECK_ODB=$(SCAN_ODB)
	$(MAKE) ci-early
	@echo "5 passed, 0 failed"

check-tools:
	@for tool in yosys openroad sta verilator signoff python3 iverilog vvp; do \
		command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci-function

# Gate-level host crossing with reset views that reach their sinks one edge apart
crossing-sim:
	scripts/crossing_sim.sh $(BUILD)/crossing_sim

ci-early: $(SCAN_ODB)
	signoff run signoff/$(DESIGN).toml --early $(SCAN_ODB) --out $(SIGNOFF_OUT)/ci-early

# Layout picture of a stage's database (PICTURE_ODB), for the run records
PICTURE_ODB ?= $(BUILD)/3_place.odb
PICTURE ?= $(BUILD)/layout.png
picture: $(PICTURE_ODB)
	ODB=$(PICTURE_ODB) DUMP=$(BUILD)/layout_dump.txt openroad -no_init -exit scripts/layout_dump.tcl > $(LOGS)/picture.log
	python3 scripts/layout_picture.py $(BUILD)/layout_dump.txt $(PICTURE)

# Sign-off from a clean checkout: the flow to GDS, the command, the clock
# report on the final database, the own checks and the hand-off views. The
# command's figures go to runs/signoff.csv.
signoff: gds
	@status=0; \
	signoff run signoff/$(DESIGN).toml --record --out $(SIGNOFF_OUT)/$(DESIGN) || status=1; \
	$(MAKE) --no-print-directory clock-report CLOCK_ODB=$(BUILD)/6_final.odb CLOCK_SPEF=$(BUILD)/6_final || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory handoff || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)

FORCE:
