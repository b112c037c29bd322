# Fill, GDS and hand-off views

# A trial may start from an earlier database in a folder of its own (BUILD),
# with placement estimates where there are no wires to extract yet
FINISH_INPUT ?= $(BUILD)/5_3_eco.odb
FINISH_PARASITICS ?= extracted
HANDOFF := $(BUILD)/handoff
KIT := $(PDK_ROOT)/sky130A/libs.ref
PYTHON_EXE ?= python3
CORNERS := slow fast

.PHONY: finish gds handoff

$(STAMPS)/finish: $(FINISH_INPUT) FORCE
	@scripts/stamp.sh $@ $< flow/lib.tcl flow/finish.tcl $(SETUP) $(SDC_FILES)

$(STAMPS)/gds: $(BUILD)/6_final.odb FORCE
	@scripts/stamp.sh $@ $(BUILD)/6_final.def scripts/stream_gds.py

$(STAMPS)/views: $(BUILD)/6_final.odb FORCE
	@scripts/stamp.sh $@ $< flow/lib.tcl flow/views.tcl $(SETUP) $(SDC_FILES)

finish: $(BUILD)/6_final.odb
gds: $(BUILD)/6_final.gds

$(BUILD)/6_final.odb: $(STAMPS)/finish
	@mkdir -p $(LOGS)
	$(views)
	FINISH_INPUT=$(FINISH_INPUT) FINISH_DIR=$(BUILD) FINISH_PARASITICS=$(FINISH_PARASITICS) $(call run_openroad,6_final,flow/finish.tcl)

# Cell layouts from the kit, the layer map from its KLayout technology, and
# the LEF views that the layout was made with
$(BUILD)/6_final.gds: $(STAMPS)/gds
	$(views)
	$(PYTHON_EXE) scripts/stream_gds.py --def $(BUILD)/6_final.def --top $(DESIGN) --out $@ \
		--map $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.map \
		--lef $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
		--lef $(BUILD)/views/sky130_fd_sc_hd.lef \
		$(foreach master,$(SRAM_MASTERS),--lef $(BUILD)/views/$(master).lef) \
		--gds $(KIT)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
		$(foreach master,$(SRAM_MASTERS),--gds $(KIT)/sky130_sram_macros/gds/$(master).gds) \
		> $(LOGS)/6_final_gds.log 2>&1 || (tail -20 $(LOGS)/6_final_gds.log; exit 1)
	@tail -1 $(LOGS)/6_final_gds.log

# Hand-off views
include flow/handoff.mk
