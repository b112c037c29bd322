# The project's own checks of the targets that signoff does not measure

.PHONY: own-checks scan-sim reset-sim hold-area outline

CHECKS := $(BUILD)/checks

# Netlists and the databases they were written from
NETLIST ?= $(BUILD)/6_final.v
NETLIST_ODB ?= $(BUILD)/6_final.odb
SCAN_NETLIST ?= $(NETLIST)
RESET_NETLIST ?= $(NETLIST)
HOLD_ODB ?= $(BUILD)/6_final.odb
HOLD_LIST ?= $(BUILD)/reports/6_final_hold_buffers.txt
# The floorplan stage replaces the flops by scan flops and inserts the taps,
# so its database holds the starting cells. The scan stage's database also
# carries the buffers of timing-driven global placement.
OUTLINE_START_ODB ?= $(BUILD)/2_floorplan.odb
OUTLINE_ODB ?= $(BUILD)/6_final.odb

# An OpenROAD check shows its log and passes on its own last line only
own_check = openroad -no_init -no_splash -exit -log $(LOGS)/$(1).log $(2) > /dev/null 2>&1; \
	cat $(LOGS)/$(1).log; \
	tail -1 $(LOGS)/$(1).log | grep -q '^$(3) PASS$$' || { \
		tail -1 $(LOGS)/$(1).log | grep -q '^$(3) FAIL' || echo "$(3) FAIL: no result, see $(LOGS)/$(1).log"; \
		exit 1; }

scan-sim: $(SCAN_NETLIST) $(NETLIST_ODB)
	@scripts/scan_shift_sim.sh $(SCAN_NETLIST) $(NETLIST_ODB) $(CHECKS)/scan_sim

reset-sim: $(RESET_NETLIST)
	@scripts/reset_sim.sh $(RESET_NETLIST) $(CHECKS)/reset_sim

hold-area: $(HOLD_ODB)
	@mkdir -p $(LOGS)
	@ODB=$(HOLD_ODB) HOLD_LIST=$(HOLD_LIST) $(call own_check,hold_area,scripts/hold_area.tcl,HOLD AREA)

outline: $(OUTLINE_START_ODB) $(OUTLINE_ODB)
	@mkdir -p $(LOGS)
	@START_ODB=$(OUTLINE_START_ODB) ODB=$(OUTLINE_ODB) $(call own_check,outline,scripts/outline.tcl,OUTLINE)

# All four, each one run whatever the others give. Make passes no -o to a
# sub-make, so a caller whose databases must not be remade names them in
# OWN_CHECK_FLAGS (-o FILE ...), as the ECO's sign-off does.
OWN_CHECK_FLAGS ?=
own-checks:
	@failed=""; \
	for check in scan-sim reset-sim hold-area outline; do \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(OWN_CHECK_FLAGS) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS"
