# ECO on the routed database

.PHONY: eco

ECO_ROUTE_SESSIONS := 4
# Rounds of repair on the extracted wires after the route sessions; a round
# with nothing over a slew or capacitance limit ends at once
ECO_ELECTRICAL_ROUNDS := 2
ECO_ACCESS_LIST := $(BUILD)/5_3_eco_access_nets.txt

$(STAMPS)/eco: $(BUILD)/5_2_route.odb FORCE
	@scripts/stamp.sh $@ $< flow/eco.mk flow/lib.tcl flow/eco.tcl flow/clock_sinks.tcl flow/$(DESIGN)/clock.tcl flow/$(DESIGN)/route.tcl flow/$(DESIGN)/eco.tcl \
		$(SETUP) $(SDC_FILES)

eco: $(BUILD)/5_3_eco.odb

# Parasitics of the routed database, the repair, then the route sessions. A
# route session that stops on DRT-1231 lists the nets that it named, and the
# next one removes their wires before it routes.
$(BUILD)/5_3_eco_routed.odb: $(STAMPS)/eco
	$(views)
	ECO_STEP=extract $(call run_openroad,5_3_eco_extract,flow/eco.tcl)
	ECO_STEP=repair $(call run_openroad,5_3_eco_repair,flow/eco.tcl)
	ECO_STEP=shift $(call run_openroad,5_3_eco_shift,flow/eco.tcl)
	@for session in $$(seq $(ECO_ROUTE_SESSIONS)); do \
		log=$(LOGS)/5_3_eco_route_$$session.log; \
		ECO_STEP=route openroad -no_init -exit flow/eco.tcl > $$log 2>&1 && exit 0; \
		grep -q 'stopped with DRT-1231' $$log || { tail -40 $$log; exit 1; }; \
		grep 'stopped with DRT-1231' $$log | tail -1; \
	done; \
	echo "eco: the router still stops on DRT-1231 after $(ECO_ROUTE_SESSIONS) sessions"; exit 1

# The electrical rounds work on a copy, so that a failed round leaves the
# routed database for the next attempt. A round that stops on DRT-1231 is
# tried again like a route session.
$(BUILD)/5_3_eco.odb: $(BUILD)/5_3_eco_routed.odb
	cp $< $@
	@for corner in slow fast; do cp $(BUILD)/5_3_eco_routed_$$corner.spef $(BUILD)/5_3_eco_$$corner.spef; done
	@for round in $$(seq $(ECO_ELECTRICAL_ROUNDS)); do \
		rm -f $(ECO_ACCESS_LIST); \
		for session in $$(seq $(ECO_ROUTE_SESSIONS)); do \
			log=$(LOGS)/5_3_eco_electrical_$${round}_$$session.log; \
			if ECO_ROUND=$$round ECO_STEP=electrical openroad -no_init -exit flow/eco.tcl > $$log 2>&1; then \
				grep 'eco: .*electrical round' $$log; continue 2; \
			fi; \
			grep -q 'stopped with DRT-1231' $$log || { tail -40 $$log; exit 1; }; \
			grep 'stopped with DRT-1231' $$log | tail -1; \
		done; \
		echo "eco: electrical round $$round still stops on DRT-1231 after $(ECO_ROUTE_SESSIONS) sessions"; exit 1; \
	done
