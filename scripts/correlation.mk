# Wire estimates of a database against its extracted parasitics

.PHONY: correlation

CORRELATION_ODB ?= $(BUILD)/5_1_grt.odb
CORRELATION_SPEF ?= $(BUILD)/6_final
CORRELATION_OUT ?= $(BUILD)/reports/correlation_$(basename $(notdir $(CORRELATION_ODB))).txt
CORRELATION_THREADS ?= 2

# The database is not a prerequisite, so that a report never starts a rebuild
# of the flow; the script fails on a missing file instead
correlation:
	@mkdir -p $(LOGS) $(dir $(CORRELATION_OUT))
	@$(views)
	@ODB=$(CORRELATION_ODB) SPEF=$(CORRELATION_SPEF) OUT=$(CORRELATION_OUT) THREADS=$(CORRELATION_THREADS) \
		openroad -no_init -no_splash -exit -log $(LOGS)/correlation.log scripts/correlation.tcl > /dev/null 2>&1; \
		tail -1 $(LOGS)/correlation.log | grep -q '^CORRELATION DONE$$' \
		|| { grep 'CORRELATION FAIL' $(LOGS)/correlation.log || tail -5 $(LOGS)/correlation.log; \
			echo "correlation failed: $(LOGS)/correlation.log"; exit 1; }
	@sed -n '/^Spread/,$$p' $(CORRELATION_OUT)
	@echo "report: $(CORRELATION_OUT)"
