# Hand-off views of the final database, then their check

HANDOFF_CORNERS := slow fast typical
HANDOFF_MODES := func shift
HANDOFF_CHECKS := $(BUILD)/checks/handoff
KIT_LIB := $(KIT)/sky130_fd_sc_hd/lib

# Run that the generated tables and constraints quote
HANDOFF_RUN ?= r14

HANDOFF_FILES := $(HANDOFF)/$(DESIGN).gds $(HANDOFF)/$(DESIGN).lef \
	$(HANDOFF)/$(DESIGN).v $(HANDOFF)/$(DESIGN)_power.v \
	$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib $(HANDOFF)/$(DESIGN)_$(corner).spef) \
	$(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(DESIGN).$(mode).sdc) \
	$(HANDOFF)/offsets.rst $(HANDOFF)/pins.rst
HANDOFF_FLAT := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECKS)/ports_$(corner).txt)

handoff_view = VIEW=$(1) RUN=$(HANDOFF_RUN) FINISH_DIR=$(BUILD) $(call run_openroad,6_view_$(1),flow/views.tcl)

.PHONY: handoff check-handoff

handoff: $(HANDOFF_FILES) $(HANDOFF_FLAT)
	@$(MAKE) --no-print-directory check-handoff

# Layout, abstract and netlists
$(HANDOFF)/$(DESIGN).gds: $(BUILD)/6_final.gds
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(DESIGN).lef: $(STAMPS)/views
	$(views)
	$(call handoff_view,abstract)

$(HANDOFF)/$(DESIGN).v: $(BUILD)/6_final.odb
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/6_final.v $@

$(HANDOFF)/$(DESIGN)_power.v: $(STAMPS)/views
	$(call handoff_view,power_netlist)

# Parasitics: the finishing stage extracts ss and ff, the typical corner is
# extracted here
$(HANDOFF)/$(DESIGN)_typical.spef: $(STAMPS)/views
	$(call handoff_view,typical_parasitics)

$(HANDOFF)/$(DESIGN)_%.spef: $(BUILD)/6_final.odb
	@mkdir -p $(HANDOFF)
	cp $(BUILD)/6_final_$*.spef $@

# Constraints by mode, then each Liberty model from a session of its own corner.
# A changed database of a released block keeps the release's reference pins:
# HANDOFF_KEEP names the release's hand-off folder.
HANDOFF_KEEP ?=
$(HANDOFF)/$(DESIGN).%.sdc: $(STAMPS)/views $(if $(HANDOFF_KEEP),$(HANDOFF_KEEP)/$(DESIGN).%.sdc)
	$(views)
	KEEP_REFERENCE=$(if $(HANDOFF_KEEP),$(HANDOFF_KEEP)/$(DESIGN).$*.sdc) $(call handoff_view,$*)

$(HANDOFF)/$(DESIGN)_%.lib: $(HANDOFF)/$(DESIGN).func.sdc $(HANDOFF)/$(DESIGN)_%.spef
	$(views)
	$(call handoff_view,$*)

# Scheduled offsets from the clock report on the final database. The report
# is read whatever its verdict, since an insertion miss must not hide the
# table, and the generator fails on a report that did not finish.
$(HANDOFF)/offsets.rst: $(BUILD)/6_final.odb scripts/clock_report.tcl scripts/offset_table.py
	@mkdir -p $(HANDOFF) $(LOGS)
	$(views)
	ODB=$(BUILD)/6_final.odb SPEF=$(BUILD)/6_final REPORT_DIR=$(BUILD)/reports openroad -no_init -exit \
		-log $(LOGS)/clock_report_handoff.log scripts/clock_report.tcl > /dev/null 2>&1 || true
	$(PYTHON_EXE) scripts/offset_table.py --report $(BUILD)/reports/clock_6_final.txt \
		--log $(LOGS)/clock_report_handoff.log --run $(HANDOFF_RUN) --out $@

$(HANDOFF)/pins.rst: $(HANDOFF)/$(DESIGN).lef scripts/lef_pin_table.py
	$(PYTHON_EXE) scripts/lef_pin_table.py --lef $< --design $(DESIGN) --run $(HANDOFF_RUN) --out $@

# Flat timing of the hand-off netlist at each corner, from the constraints
# that the model was written with, and again with the sign-off derates
handoff_libs.slow = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(foreach master,$(SRAM_MASTERS),$(BUILD)/views/$(master).slow.lib)
handoff_libs.fast = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(foreach master,$(SRAM_MASTERS),$(BUILD)/views/$(master).fast.lib)
handoff_libs.typical = $(KIT_LIB)/sky130_fd_sc_hd__tt_025C_1v80.lib $(foreach master,$(SRAM_MASTERS),$(KIT)/sky130_sram_macros/lib/$(master)_TT_1p8V_25C.lib)

$(HANDOFF_CHECKS)/ports_%.txt: $(HANDOFF)/$(DESIGN)_%.lib $(HANDOFF)/$(DESIGN).v scripts/port_timing.tcl
	@mkdir -p $(HANDOFF_CHECKS) $(LOGS)
	rm -f $(HANDOFF_CHECKS)/ports_$*_derated.txt
	CORNER_LIBS="$(handoff_libs.$*)" NETLIST=$(HANDOFF)/$(DESIGN).v SPEF=$(HANDOFF)/$(DESIGN)_$*.spef \
		SDC=$(BUILD)/$(DESIGN).model_$*.sdc DERATES=$(HANDOFF)/$(DESIGN).func.sdc \
		OUT=$@.tmp OUT_DERATED=$(HANDOFF_CHECKS)/ports_$*_derated.txt \
		sta -no_init -exit scripts/port_timing.tcl > $(LOGS)/port_timing_$*.log 2>&1 \
		|| (tail -20 $(LOGS)/port_timing_$*.log; exit 1)
	@grep -q '^PORT TIMING DONE' $(LOGS)/port_timing_$*.log || (tail -20 $(LOGS)/port_timing_$*.log; exit 1)
	mv $@.tmp $@

# Every view, the model against flat timing, and the generated tables
check-handoff:
	@mkdir -p $(HANDOFF_CHECKS)
	$(PYTHON_EXE) scripts/check_handoff.py --handoff $(HANDOFF) --design $(DESIGN) \
		--def $(BUILD)/6_final.def --rtl rtl/$(DESIGN).v \
		--corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) \
		--flat $(HANDOFF_CHECKS) --report $(HANDOFF_CHECKS)/check.txt
