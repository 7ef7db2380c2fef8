FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(CURDIR)/build/flow
TECH_PLATFORM = $(FLOW_HOME)/platforms/asap7
TECH_FRESH = build/tech/fresh

FLOORPLAN_ODB ?= $(FLOW_BUILD)/results/asap7/parity_delta_engine/base/3_3_place_gp.odb
FLOORPLAN_SELFTEST = build/tech/selftest
SCAN_CHAINS_REQUIRED ?= 0
FLOORPLAN_CHECK = env FLOW_HOME=$(FLOW_HOME) FLOW_CONFIG=flow/config.mk SCAN_CHAINS_REQUIRED=$(SCAN_CHAINS_REQUIRED) \
	openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl

.PHONY: tech tech-check floorplan-check floorplan-check-selftest

tech:
	python3 scripts/tech_setup.py --platform $(TECH_PLATFORM) --out tech
	python3 scripts/correlation_case.py --rc tech/rc.csv --out tests/cases/correlation_m5_high.spef

# the committed set-up must equal a fresh generation from the installed kit
tech-check:
	rm -rf $(TECH_FRESH)
	python3 scripts/tech_setup.py --platform $(TECH_PLATFORM) --out $(TECH_FRESH)
	@diff -r tech $(TECH_FRESH) || { echo "tech/ differs from a fresh generation: run make tech"; exit 1; }
	python3 scripts/correlation_case.py --rc tech/rc.csv --out $(TECH_FRESH)/correlation_m5_high.spef
	@diff tests/cases/correlation_m5_high.spef $(TECH_FRESH)/correlation_m5_high.spef || \
		{ echo "tests/cases/correlation_m5_high.spef differs from a fresh generation: run make tech"; exit 1; }
	@echo "tech/ matches a fresh generation"

floorplan-check:
	@test -f $(FLOORPLAN_ODB) || { echo "no placed database $(FLOORPLAN_ODB)"; exit 1; }
	FLOORPLAN_ODB=$(FLOORPLAN_ODB) $(FLOORPLAN_CHECK)

# a copy with one bank turned and one pin moved must fail on exactly those checks
floorplan-check-selftest:
	@test -f $(FLOORPLAN_ODB) || { echo "no placed database $(FLOORPLAN_ODB)"; exit 1; }
	rm -rf $(FLOORPLAN_SELFTEST)
	mkdir -p $(FLOORPLAN_SELFTEST)
	FLOORPLAN_ODB=$(FLOORPLAN_ODB) FLOORPLAN_WRONG_COPY=$(FLOORPLAN_SELFTEST)/wrong.odb $(FLOORPLAN_CHECK)
	@if FLOORPLAN_ODB=$(FLOORPLAN_SELFTEST)/wrong.odb $(FLOORPLAN_CHECK) > $(FLOORPLAN_SELFTEST)/check.log 2>&1; then \
		cat $(FLOORPLAN_SELFTEST)/check.log; echo "the wrong copy passed"; exit 1; fi
	@cat $(FLOORPLAN_SELFTEST)/check.log
	@grep -q "^FAIL orientation banks: .* R0 pins west" $(FLOORPLAN_SELFTEST)/check.log || { echo "turned bank not caught"; exit 1; }
	@grep -q "^    host_tdata\[0\] .* wants west" $(FLOORPLAN_SELFTEST)/check.log || { echo "moved pin not caught"; exit 1; }
	@echo "floorplan check caught the turned bank and the moved pin"
