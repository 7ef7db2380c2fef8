PHYSCHECKS = build/physchecks
PHYSCHECKS_SELFTEST = $(PHYSCHECKS)/selftest
CHECK_RESULTS ?= $(FLOW_RESULTS)

# the routed database, the global-routed one and the sign-off extraction at the slow corner
CHECK_ODB ?= $(CHECK_RESULTS)/6_final.odb
GRT_ODB ?= $(CHECK_RESULTS)/5_1_grt.odb
SIGNOFF_SPEF ?= build/signoff/parity_delta_engine/parasitics/SS.spef

CLOCK_ODB ?= $(CHECK_ODB)
CLOCK_PARASITICS ?= $(SIGNOFF_SPEF)
UTIL_ODB ?= $(CHECK_ODB)
UTIL_SYNTH_ODB ?= $(CHECK_RESULTS)/1_synth.odb
UTIL_OUTLINE ?= build/flow/floorplan/outline.mk
LAYER_ODB ?= $(CHECK_ODB)
STAGES ?= placement,cts,global_route

CHECK_ENV = env FLOW_HOME=$(FLOW_HOME) FUNC_SDC_FILE=$(FUNC_SDC_FILE)
CHECK_OPENROAD = openroad -no_init -no_splash -threads 4 -exit
LAYER_CHECK = env FLOW_HOME=$(FLOW_HOME) FLOW_CONFIG=flow/config.mk SCAN_CHAINS_REQUIRED=1 \
	openroad -no_init -no_splash -threads 1 -exit scripts/check_floorplan.tcl
WRONG_COPY = openroad -no_init -no_splash -threads 1 -exit scripts/wrong_copy.tcl

# $(call run_check,log,command,closing line) keeps the tool's messages in the log and
# passes only on a clean exit that printed the closing line
run_check = mkdir -p $(PHYSCHECKS); \
	$(2) > $(PHYSCHECKS)/$(1).log 2>&1; status=$$?; \
	grep -v -P '^(\[(WARNING|INFO) |\t)' $(PHYSCHECKS)/$(1).log; \
	[ $$status -eq 0 ] && grep -q '^$(3)' $(PHYSCHECKS)/$(1).log

# $(call expect_fail,log,command,line...) passes only when the command fails with every line given
expect_fail = mkdir -p $(PHYSCHECKS_SELFTEST); \
	if $(2) > $(PHYSCHECKS_SELFTEST)/$(1).log 2>&1; then \
		grep -v -P '^(\[(WARNING|INFO) |\t)' $(PHYSCHECKS_SELFTEST)/$(1).log; echo "the bad input passed"; exit 1; fi; \
	grep -v -P '^(\[(WARNING|INFO) |\t)' $(PHYSCHECKS_SELFTEST)/$(1).log

.PHONY: physical-checks physical-checks-selftest clock-check clock-check-selftest util-check util-check-selftest \
	layer-check layer-check-selftest correlation-check correlation-global correlation-fanout correlation-check-selftest \
	stage-margin-check stage-margin-check-selftest

# every check runs, and the target fails if any of them did
physical-checks:
	@failed=""; \
	for check in clock-check util-check layer-check correlation-check stage-margin-check; do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "FAIL physical-checks:$$failed"; exit 1; fi; \
	echo "PASS physical-checks"

physical-checks-selftest: clock-check-selftest util-check-selftest layer-check-selftest \
	correlation-check-selftest stage-margin-check-selftest

# clock insertion and skew
clock-check:
	@$(call run_check,clock,$(CHECK_ENV) CLOCK_ODB=$(CLOCK_ODB) CLOCK_PARASITICS=$(CLOCK_PARASITICS) \
		$(CHECK_OPENROAD) scripts/clock_check.tcl,PASS clock-check)

# one flop clocked from the port ahead of the tree; the copy is timed on estimated
# parasitics, since an extraction does not describe the changed clock net
clock-check-selftest:
	@mkdir -p $(PHYSCHECKS_SELFTEST)
	@WRONG_SOURCE=$(CLOCK_ODB) WRONG_KIND=clock WRONG_COPY=$(PHYSCHECKS_SELFTEST)/clock.odb $(WRONG_COPY) \
		> $(PHYSCHECKS_SELFTEST)/clock_copy.log 2>&1 || { cat $(PHYSCHECKS_SELFTEST)/clock_copy.log; exit 1; }
	@$(call expect_fail,clock,$(CHECK_ENV) CLOCK_ODB=$(PHYSCHECKS_SELFTEST)/clock.odb CLOCK_PARASITICS=placement \
		CLOCK_MEMORY_EARLY_MAX=-100 $(CHECK_OPENROAD) scripts/clock_check.tcl)
	@flop=$$(sed -n 's/^wrong copy: \(.*\) clocked from the clk port$$/\1/p' $(PHYSCHECKS_SELFTEST)/clock_copy.log); \
	grep "^  first " $(PHYSCHECKS_SELFTEST)/clock.log | grep -qF " at $$flop/CLK" && \
		grep -q "^FAIL clock_skew" $(PHYSCHECKS_SELFTEST)/clock.log || { echo "early flop not caught"; exit 1; }
	@echo "clock check caught the flop clocked ahead of the tree"
	@grep -q "^FAIL memory_clock_offset: .*window 10.0 to -100 ps" $(PHYSCHECKS_SELFTEST)/clock.log || \
		{ echo "SRAM clock offset outside a window ending at -100 ps not caught"; exit 1; }
	@echo "clock check caught the SRAM clocks outside the window"
	@awk '/^\*D_NET/ && !dropped {skip = 1; dropped = 1; print "dropped " $$2 > "/dev/stderr"} \
		skip && /^\*END/ {skip = 0; next} !skip' $(CLOCK_PARASITICS) > $(PHYSCHECKS_SELFTEST)/unannotated.spef \
		2> $(PHYSCHECKS_SELFTEST)/unannotated_net.txt
	@$(call expect_fail,unannotated,$(CHECK_ENV) CLOCK_ODB=$(CLOCK_ODB) CLOCK_PARASITICS=$(PHYSCHECKS_SELFTEST)/unannotated.spef \
		$(CHECK_OPENROAD) scripts/clock_check.tcl)
	@grep -q "leaves 1 loaded drivers unannotated" $(PHYSCHECKS_SELFTEST)/unannotated.log || \
		{ echo "net without parasitics not caught: $$(cat $(PHYSCHECKS_SELFTEST)/unannotated_net.txt)"; exit 1; }
	@echo "clock check refused an extraction without the parasitics of $$(cut -d' ' -f2 $(PHYSCHECKS_SELFTEST)/unannotated_net.txt)"

# utilization and SLVT share
util-check:
	@$(call run_check,util,env UTIL_ODB=$(UTIL_ODB) UTIL_SYNTH_ODB=$(UTIL_SYNTH_ODB) UTIL_OUTLINE=$(UTIL_OUTLINE) \
		$(CHECK_OPENROAD) scripts/util_check.tcl,PASS util-check)

# every third LVT cell made SLVT, against an outline whose core is 10% wider
util-check-selftest:
	@mkdir -p $(PHYSCHECKS_SELFTEST)
	@WRONG_SOURCE=$(UTIL_ODB) WRONG_KIND=slvt WRONG_COPY=$(PHYSCHECKS_SELFTEST)/slvt.odb $(WRONG_COPY) \
		> $(PHYSCHECKS_SELFTEST)/slvt_copy.log 2>&1 || { cat $(PHYSCHECKS_SELFTEST)/slvt_copy.log; exit 1; }
	@awk '/^export CORE_AREA/ {$$6 = sprintf("%.3f", $$4 + 1.1 * ($$6 - $$4))} {print}' $(UTIL_OUTLINE) \
		> $(PHYSCHECKS_SELFTEST)/outline.mk
	@$(call expect_fail,util,env UTIL_ODB=$(PHYSCHECKS_SELFTEST)/slvt.odb UTIL_SYNTH_ODB=$(UTIL_SYNTH_ODB) \
		UTIL_OUTLINE=$(PHYSCHECKS_SELFTEST)/outline.mk $(CHECK_OPENROAD) scripts/util_check.tcl)
	@grep -q "^FAIL utilization" $(PHYSCHECKS_SELFTEST)/util.log || { echo "wrong outline not caught"; exit 1; }
	@grep -q "^FAIL slvt_share" $(PHYSCHECKS_SELFTEST)/util.log || { echo "SLVT cells not caught"; exit 1; }
	@echo "utilization check caught the wrong outline and the SLVT cells"

# routing layers, pin sides, macro orientation and keep-outs on the routed database
layer-check:
	@test -f $(LAYER_ODB) || { echo "FAIL layer-check: missing database $(LAYER_ODB)"; exit 1; }
	@$(call run_check,layers,env FLOORPLAN_ODB=$(LAYER_ODB) $(LAYER_CHECK),floorplan check passed)

layer-check-selftest:
	@mkdir -p $(PHYSCHECKS_SELFTEST)
	@WRONG_SOURCE=$(LAYER_ODB) WRONG_KIND=layers WRONG_COPY=$(PHYSCHECKS_SELFTEST)/layers.odb $(WRONG_COPY) \
		> $(PHYSCHECKS_SELFTEST)/layers_copy.log 2>&1 || { cat $(PHYSCHECKS_SELFTEST)/layers_copy.log; exit 1; }
	@$(call expect_fail,layers,env FLOORPLAN_ODB=$(PHYSCHECKS_SELFTEST)/layers.odb $(LAYER_CHECK))
	@grep -q "^FAIL routing layers: .*net selftest_high_wire on M8" $(PHYSCHECKS_SELFTEST)/layers.log || \
		{ echo "signal wire on M8 not caught"; exit 1; }
	@echo "layer check caught the signal wire on M8"

# global route against sign-off: wire capacitance per layer and the worst setup slacks
correlation-global:
	@mkdir -p $(PHYSCHECKS)/correlation
	@$(call run_check,correlation_global_lengths,env WIRE_ODB=$(GRT_ODB) WIRE_SOURCE=global_route \
		WIRE_OUT=$(PHYSCHECKS)/correlation/global_lengths.csv $(CHECK_OPENROAD) scripts/wire_layers.tcl,wire lengths)
	@$(call run_check,correlation_global_slacks,$(CHECK_ENV) ENDPOINT_ODB=$(GRT_ODB) ENDPOINT_PARASITICS=global_route \
		ENDPOINT_OUT=$(PHYSCHECKS)/correlation/global_slacks.csv $(CHECK_OPENROAD) scripts/endpoint_slacks.tcl,endpoints)

correlation-check: correlation-global
	@$(call run_check,correlation_routed_lengths,env WIRE_ODB=$(CHECK_ODB) WIRE_SOURCE=routed \
		WIRE_OUT=$(PHYSCHECKS)/correlation/routed_lengths.csv $(CHECK_OPENROAD) scripts/wire_layers.tcl,wire lengths)
	@$(call run_check,correlation_signoff_slacks,$(CHECK_ENV) ENDPOINT_ODB=$(CHECK_ODB) ENDPOINT_PARASITICS=$(SIGNOFF_SPEF) \
		ENDPOINT_OUT=$(PHYSCHECKS)/correlation/signoff_slacks.csv $(CHECK_OPENROAD) scripts/endpoint_slacks.tcl,endpoints)
	@missed=""; \
	python3 scripts/correlation.py capacitance --rc tech/rc.csv \
		--global-lengths $(PHYSCHECKS)/correlation/global_lengths.csv \
		--routed-lengths $(PHYSCHECKS)/correlation/routed_lengths.csv --spef $(SIGNOFF_SPEF); cap=$$?; \
	python3 scripts/correlation.py slack --global-slacks $(PHYSCHECKS)/correlation/global_slacks.csv \
		--signoff-slacks $(PHYSCHECKS)/correlation/signoff_slacks.csv; slack=$$?; \
	for part in correlation_cap:$$cap correlation_slack:$$slack; do \
		case $${part#*:} in \
			0) ;; \
			1) missed="$${missed:+$$missed, }$${part%%:*}" ;; \
			*) echo "ERROR correlation-check: $${part%%:*} exited $${part#*:}"; exit 2 ;; \
		esac; \
	done; \
	if [ -n "$$missed" ]; then echo "FAIL correlation-check: $$missed"; exit 1; fi; \
	echo "PASS correlation-check"

# a measurement, not a check: each net's worst wire delay to its loads at the
# global route against the sign-off extraction, by the net's load count
correlation-fanout:
	@mkdir -p $(PHYSCHECKS)/correlation
	@$(call run_check,correlation_global_wires,$(CHECK_ENV) NET_ODB=$(GRT_ODB) NET_PARASITICS=global_route \
		NET_OUT=$(PHYSCHECKS)/correlation/global_wires.csv $(CHECK_OPENROAD) scripts/net_wire_delay.tcl,nets)
	@$(call run_check,correlation_signoff_wires,$(CHECK_ENV) NET_ODB=$(CHECK_ODB) NET_PARASITICS=$(SIGNOFF_SPEF) \
		NET_OUT=$(PHYSCHECKS)/correlation/signoff_wires.csv $(CHECK_OPENROAD) scripts/net_wire_delay.tcl,nets)
	@python3 scripts/correlation.py fanout --global-delays $(PHYSCHECKS)/correlation/global_wires.csv \
		--signoff-delays $(PHYSCHECKS)/correlation/signoff_wires.csv

# M5 extracted 20% over its global route, and one endpoint 20.5 ps apart
correlation-check-selftest:
	@$(call expect_fail,correlation_cap,python3 scripts/correlation.py capacitance --rc tech/rc.csv \
		--global-lengths tests/cases/correlation_global_lengths.csv \
		--routed-lengths tests/cases/correlation_routed_lengths.csv --spef tests/cases/correlation_m5_high.spef)
	@grep -q "^FAIL correlation_cap: M5 outside" $(PHYSCHECKS_SELFTEST)/correlation_cap.log || \
		{ echo "M5 capacitance not caught"; exit 1; }
	@$(call expect_fail,correlation_slack,python3 scripts/correlation.py slack \
		--global-slacks tests/cases/correlation_global_slacks.csv \
		--signoff-slacks tests/cases/correlation_signoff_slacks.csv)
	@grep -q "^FAIL correlation_slack: 1 of 4 endpoints" $(PHYSCHECKS_SELFTEST)/correlation_slack.log || \
		{ echo "endpoint slack not caught"; exit 1; }
	@echo "correlation check caught the M5 capacitance and the endpoint slack"

# each flow stage against its own margins
stage-margin-check:
	@$(call run_check,stage_margins,$(CHECK_ENV) python3 scripts/stage_margins.py --results $(CHECK_RESULTS) \
		--margins tech/margins.csv --logs $(PHYSCHECKS)/stage_margins --stages $(STAGES),PASS stage-margin-check)

# placement held to margins 1,000 ps above the technology set-up's
stage-margin-check-selftest:
	@mkdir -p $(PHYSCHECKS_SELFTEST)
	@awk -F, -v OFS=, '$$1 == "placement" {$$2 += 1000} {print}' tech/margins.csv > $(PHYSCHECKS_SELFTEST)/margins.csv
	@$(call expect_fail,stage_margins,$(CHECK_ENV) python3 scripts/stage_margins.py --results $(CHECK_RESULTS) \
		--margins $(PHYSCHECKS_SELFTEST)/margins.csv --logs $(PHYSCHECKS_SELFTEST)/stage_margins --stages placement)
	@grep -q "^FAIL stage_margin_placement_setup: " $(PHYSCHECKS_SELFTEST)/stage_margins.log || \
		{ echo "raised margin not caught"; exit 1; }
	@echo "stage margin check caught the raised placement margin"
