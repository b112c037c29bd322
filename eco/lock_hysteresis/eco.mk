# Release 1.1: lock hysteresis as a functional ECO on release 1.0's final
# database. The released tree (rtl/, model/, tb/) stays as it is; the change
# is a set of patches that make applies to a copy of it.
# These rules and patches apply to the tree of commit 4ef648d, whose Makefile
# includes this file; release 1.2's RTL already holds the change.

LH_DIR := eco/lock_hysteresis
LH_BUILD := build/$(DESIGN)_lock_hysteresis
LH_TREE := $(LH_BUILD)/tree
LH_STAMPS := $(LH_BUILD)/stamps
LH_PATCHES := $(sort $(wildcard $(LH_DIR)/*.patch))
LH_SOURCES := $(sort $(wildcard rtl/*.v model/*.v tb/*.sv tb/*.v tb/*.sh tb/*.mk))

.PHONY: eco-tree

eco-tree: $(LH_TREE)/done

# The copy is made again whenever a patch or a released source changes
$(LH_STAMPS)/tree: FORCE
	@scripts/stamp.sh $@ $(LH_PATCHES) $(LH_SOURCES)

$(LH_TREE)/done: $(LH_STAMPS)/tree
	rm -rf $(LH_TREE)
	mkdir -p $(LH_TREE)
	cp -r rtl model tb $(LH_TREE)/
	@for patch in $(LH_PATCHES); do \
		patch -d $(LH_TREE) -p1 --quiet --no-backup-if-mismatch --forward < $$patch \
			|| { echo "eco-tree: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

# The rules below build the ECO in its own folder. Release 1.0's rules,
# run again with BUILD set to that folder for the GDS and the checks, would
# otherwise meet these ones on the same targets.
ifneq ($(BUILD),$(LH_BUILD))

# Full synthesis of the patched tree, which the ECO netlist is proved
# against, and the new logic alone
LH_RTL = $(addprefix $(LH_TREE)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
LH_LOGS := $(LH_BUILD)/logs
LH_START := $(BUILD)/6_final.odb
LH_ENV = LH_BUILD=$(LH_BUILD) LH_START=$(LH_START) LH_START_SPEF=$(BUILD)/6_final LH_LOGIC=$(LH_BUILD)/logic/logic.txt DESIGN=$(DESIGN)
# Repair rounds on the extracted wires; a round with nothing to repair ends
# at once. In run r18 two rounds took the pins over a slew limit from 264
# to 50.
LH_ROUNDS := 4
LH_ROUTE_SESSIONS := 4
lh_openroad = $(LH_ENV) openroad -no_init -exit $(2) > $(LH_LOGS)/$(1).log 2>&1 || (tail -40 $(LH_LOGS)/$(1).log; exit 1)

.PHONY: eco-lock-hysteresis eco-lock-hysteresis-synth eco-lock-hysteresis-signoff

eco-lock-hysteresis-synth: $(LH_BUILD)/1_synth.v

$(LH_STAMPS)/synth: $(LH_TREE)/done FORCE
	@scripts/stamp.sh $@ flow/synth.tcl $(SETUP) flow/$(DESIGN)_lock_hysteresis/setup.tcl $(LH_RTL)

$(LH_BUILD)/1_synth.v: $(LH_STAMPS)/synth
	@mkdir -p $(LH_LOGS)
	DESIGN=$(DESIGN)_lock_hysteresis RTL_FILES="$(LH_RTL)" yosys -c flow/synth.tcl -l $(LH_LOGS)/1_synth.log > /dev/null \
		|| (tail -40 $(LH_LOGS)/1_synth.log; exit 1)

$(LH_STAMPS)/logic: FORCE
	@scripts/stamp.sh $@ $(LH_DIR)/eco_logic.v $(LH_DIR)/synth_logic.tcl $(LH_DIR)/logic_list.py $(SETUP)

$(LH_BUILD)/logic/logic.txt: $(LH_STAMPS)/logic
	@mkdir -p $(LH_LOGS)
	ECO_LOGIC_DIR=$(LH_BUILD)/logic yosys -c $(LH_DIR)/synth_logic.tcl -l $(LH_LOGS)/logic.log > /dev/null \
		|| (tail -40 $(LH_LOGS)/logic.log; exit 1)
	python3 $(LH_DIR)/logic_list.py --out $@ $(LH_BUILD)/logic/lh_ahb_regs.json \
		$(LH_BUILD)/logic/lh_cfg_link.json $(LH_BUILD)/logic/lh_dpll.json

# The ECO on release 1.0's final database: insertion with repair and
# legalization, shift-mode hold, routes of the changed nets with antenna
# repair, then repair rounds on each new extraction. Each step saves its
# database and reruns when the content of its inputs changes.
LH_SCRIPTS := $(LH_DIR)/procs.tcl flow/lib.tcl $(SETUP) flow/$(DESIGN)_lock_hysteresis/setup.tcl \
	flow/$(DESIGN)/clock.tcl flow/$(DESIGN)/eco.tcl flow/$(DESIGN)/route.tcl $(SDC_FILES)

$(LH_STAMPS)/insert: $(LH_START) $(LH_BUILD)/logic/logic.txt FORCE
	@scripts/stamp.sh $@ $(LH_START) $(LH_BUILD)/logic/logic.txt $(LH_DIR)/insert.tcl $(LH_SCRIPTS)

$(LH_BUILD)/7_1_insert.odb: $(LH_STAMPS)/insert
	@mkdir -p $(LH_LOGS) $(LH_BUILD)/reports
	rm -f $(LH_BUILD)/reports/*
	$(call lh_openroad,7_1_insert,$(LH_DIR)/insert.tcl)

$(LH_STAMPS)/shift: $(LH_BUILD)/7_1_insert.odb FORCE
	@scripts/stamp.sh $@ $< $(LH_DIR)/step.tcl $(LH_SCRIPTS)

$(LH_BUILD)/7_2_shift.odb: $(LH_STAMPS)/shift
	LH_STEP=shift $(call lh_openroad,7_2_shift,$(LH_DIR)/step.tcl)

$(LH_STAMPS)/route: $(LH_BUILD)/7_2_shift.odb FORCE
	@scripts/stamp.sh $@ $< $(LH_DIR)/step.tcl $(LH_SCRIPTS)

$(LH_BUILD)/7_3_route.odb: $(LH_STAMPS)/route
	rm -f $(LH_BUILD)/access_nets.txt
	@for session in $$(seq $(LH_ROUTE_SESSIONS)); do \
		log=$(LH_LOGS)/7_3_route_$$session.log; \
		$(LH_ENV) LH_STEP=route openroad -no_init -exit $(LH_DIR)/step.tcl > $$log 2>&1 && break; \
		grep -q 'stopped with DRT-1231' $$log || { tail -40 $$log; exit 1; }; \
		grep 'stopped with DRT-1231' $$log | tail -1; \
		test $$session -lt $(LH_ROUTE_SESSIONS) || { echo "eco: still DRT-1231 after $(LH_ROUTE_SESSIONS) sessions"; exit 1; }; \
	done

$(LH_BUILD)/7_3_eco.odb: $(LH_BUILD)/7_3_route.odb
	cp $< $@
	LH_STEP=extract $(call lh_openroad,7_3_extract_0,$(LH_DIR)/step.tcl)
	@for round in $$(seq $(LH_ROUNDS)); do \
		rm -f $(LH_BUILD)/access_nets.txt; \
		for session in $$(seq $(LH_ROUTE_SESSIONS)); do \
			log=$(LH_LOGS)/7_3_round_$${round}_$$session.log; \
			$(LH_ENV) LH_STEP=round LH_ROUND=$$round openroad -no_init -exit $(LH_DIR)/step.tcl > $$log 2>&1 && break; \
			grep -q 'stopped with DRT-1231' $$log || { tail -40 $$log; exit 1; }; \
			test $$session -lt $(LH_ROUTE_SESSIONS) || { echo "eco: still DRT-1231 after $(LH_ROUTE_SESSIONS) sessions"; exit 1; }; \
		done; \
		grep -h '^eco: before round' $(LH_LOGS)/7_3_round_$${round}_*.log | tail -1; \
		$(LH_ENV) LH_STEP=extract openroad -no_init -exit $(LH_DIR)/step.tcl > $(LH_LOGS)/7_3_extract_$$round.log 2>&1 \
			|| { tail -40 $(LH_LOGS)/7_3_extract_$$round.log; exit 1; }; \
	done
	@grep -h '^eco: extracted' $(LH_LOGS)/7_3_extract_*.log

# Hold buffers of the ECO database: release 1.0's and the new ones
$(LH_BUILD)/reports/hold_buffers.txt: $(LH_BUILD)/7_3_eco.odb
	cat $(BUILD)/reports/6_final_hold_buffers.txt $(wildcard $(LH_BUILD)/reports/hold_buffers_*.txt) \
		| grep -v '^$$' | sort -u > $@

# Fill, final database and netlist, then the GDS by release 1.0's rule
$(LH_BUILD)/6_final.odb: $(LH_BUILD)/7_3_eco.odb $(LH_BUILD)/reports/hold_buffers.txt flow/finish.tcl
	FINISH_INPUT=$(LH_BUILD)/7_3_eco.odb FINISH_DIR=$(LH_BUILD) LH_BUILD=$(LH_BUILD) DESIGN=$(DESIGN)_lock_hysteresis \
		openroad -no_init -exit flow/finish.tcl > $(LH_LOGS)/6_final.log 2>&1 || (tail -40 $(LH_LOGS)/6_final.log; exit 1)

$(LH_BUILD)/6_final.gds: $(LH_BUILD)/6_final.odb scripts/stream_gds.py
	$(MAKE) --no-print-directory -o $(LH_BUILD)/6_final.odb gds BUILD=$(LH_BUILD)

# The ECO's cells, clock connections and arrivals, and its layout picture
# with the new cells marked
$(LH_BUILD)/reports/eco_cells.txt: $(LH_BUILD)/6_final.odb $(LH_DIR)/report.tcl
	LH_BUILD=$(LH_BUILD) openroad -no_init -exit $(LH_DIR)/report.tcl > $(LH_LOGS)/report.log 2>&1 \
		|| (tail -40 $(LH_LOGS)/report.log; exit 1)

$(LH_BUILD)/layout.png: $(LH_BUILD)/reports/eco_cells.txt scripts/layout_picture.py
	ODB=$(LH_BUILD)/6_final.odb DUMP=$(LH_BUILD)/layout_dump.txt openroad -no_init -exit scripts/layout_dump.tcl > $(LH_LOGS)/picture.log
	python3 scripts/layout_picture.py $(LH_BUILD)/layout_dump.txt $@ --mark $(LH_BUILD)/reports/eco_cell_names.txt

eco-lock-hysteresis: $(LH_BUILD)/6_final.gds $(LH_BUILD)/1_synth.v $(LH_BUILD)/layout.png


endif

# Sign-off of the ECO: the command, the clock report, the own checks and
# the hand-off views, each run whatever the others give. The checks reuse
# release 1.0's targets in the ECO's folder, whose final database and GDS
# are built by the rules above and must not be remade by 1.0's.
LH_KEEP = -o $(LH_BUILD)/6_final.odb -o $(LH_BUILD)/6_final.gds
eco-lock-hysteresis-signoff: eco-lock-hysteresis
	@status=0; \
	signoff run signoff/$(DESIGN)_lock_hysteresis.toml --record --out $(SIGNOFF_OUT)/$(DESIGN)_lock_hysteresis || status=1; \
	$(MAKE) --no-print-directory $(LH_KEEP) clock-report BUILD=$(LH_BUILD) CLOCK_ODB=$(LH_BUILD)/6_final.odb CLOCK_SPEF=$(LH_BUILD)/6_final || status=1; \
	$(MAKE) --no-print-directory $(LH_KEEP) own-checks BUILD=$(LH_BUILD) OUTLINE_START_ODB=$(BUILD)/2_floorplan.odb \
		OWN_CHECK_FLAGS="$(LH_KEEP)" || status=1; \
	$(MAKE) --no-print-directory $(LH_KEEP) handoff BUILD=$(LH_BUILD) HANDOFF_KEEP=$(BUILD)/handoff || status=1; \
	exit $$status

# CI: function sign-off of the patched copy, beside that of release 1.0
.PHONY: ci-eco-function

ci-eco-function: eco-tree
	signoff run signoff/$(DESIGN)_lock_hysteresis.toml --only lock,design,bench,coverage,mutants \
		--out $(SIGNOFF_OUT)/ci-eco-function
