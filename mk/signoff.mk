SIGNOFF_OUT ?= build/signoff/full
SIGNOFF_PENDING = signoff/pending

# the project's own checks, each as CHECK:ITEMS, where ITEMS are the items, comma-separated,
# that may stand in the pending list one by one under their own keys; a check without items
# fails on any miss
OWN_CHECKS = scan-shift: reset-xcheck: \
	clock-check:clock_insertion,clock_skew,memory_clock_offset,apb_clock_insertion,apb_clock_skew \
	util-check: layer-check: correlation-check:correlation_cap,correlation_slack \
	stage-margin-check:stage_margin_placement_setup,stage_margin_cts_setup,stage_margin_cts_hold,stage_margin_global_route_setup,stage_margin_global_route_hold

.PHONY: signoff own-checks own-checks-selftest own-check-case

# every result from the sources to GDS and the hand-off views, then the sign-off
# command and the own checks
signoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory final handoff || exit 1; \
	[ -z "$(DRY_RUN)" ] || exit 0; \
	mkdir -p $(SIGNOFF_OUT); \
	signoff run $(SIGNOFF_CONFIG) -j 8 --out $(SIGNOFF_OUT); status=$$?; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	echo "make signoff took $$(( ($$(date +%s) - start) / 60 )) min"; \
	exit $$status

# a check that fails counts as open only when it ran to its end and each item that it missed
# has its own row in the pending list (scripts/own_check_verdict.py)
OWN_CHECK_RUN ?= $(MAKE) --no-print-directory SIGNOFF_SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef
OWN_CHECK_LOGS ?= build/own-checks
own-checks:
	@mkdir -p $(OWN_CHECK_LOGS); \
	failed=0; \
	for entry in $(OWN_CHECKS); do \
		check=$${entry%%:*}; items=$${entry#*:}; \
		$(OWN_CHECK_RUN) $$check > $(OWN_CHECK_LOGS)/$$check.log 2>&1; status=$$?; \
		python3 scripts/own_check_verdict.py --check $$check --items "$$items" --status $$status \
			--log $(OWN_CHECK_LOGS)/$$check.log --pending $(SIGNOFF_PENDING) || failed=1; \
	done; \
	exit $$failed

# the gating on written logs (tests/cases/own_checks): each case's check misses an item without
# a row, or stops, while a row for another item of the same check stands, and must fail; the
# last case misses only the item with a row and must count as open
OWN_CASES = tests/cases/own_checks
OWN_CASE_OUT = build/own-checks-selftest
CLOCK_ITEMS = $(word 2,$(subst :, ,$(filter clock-check:%,$(OWN_CHECKS))))
CORRELATION_ITEMS = $(word 2,$(subst :, ,$(filter correlation-check:%,$(OWN_CHECKS))))
MARGIN_ITEMS = $(word 2,$(subst :, ,$(filter stage-margin-check:%,$(OWN_CHECKS))))
# $(call own_case,log,check,items) runs make own-checks with the check replaced by the log
own_case = $(MAKE) --no-print-directory own-checks SIGNOFF_PENDING=$(OWN_CASES)/pending OWN_CHECKS=$(2):$(3) \
	OWN_CHECK_RUN="sh $(OWN_CASES)/replay.sh $(OWN_CASES)/$(1).log 1" OWN_CHECK_LOGS=$(OWN_CASE_OUT)/$(1) \
	> $(OWN_CASE_OUT)/$(1).out 2>&1
own-checks-selftest:
	@mkdir -p $(OWN_CASE_OUT)
	@failed=0; \
	for case in clock_skew_missed:clock-check:$(CLOCK_ITEMS) clock_stopped:clock-check:$(CLOCK_ITEMS) \
		correlation_cap_missed:correlation-check:$(CORRELATION_ITEMS) \
		correlation_unreadable:correlation-check:$(CORRELATION_ITEMS) \
		stage_margin_missed:stage-margin-check:$(MARGIN_ITEMS); do \
		log=$${case%%:*}; rest=$${case#*:}; check=$${rest%%:*}; items=$${rest#*:}; \
		if $(call own_case,$$log,$$check,$$items); then \
			echo "FAIL own-checks-selftest: $$log passed make own-checks: $$(cat $(OWN_CASE_OUT)/$$log.out)"; failed=1; \
		elif grep -q "^FAIL $$check: " $(OWN_CASE_OUT)/$$log.out; then \
			echo "caught $$log: $$(grep "^FAIL $$check: " $(OWN_CASE_OUT)/$$log.out)"; \
		else \
			echo "FAIL own-checks-selftest: $$log failed without a verdict line: $$(cat $(OWN_CASE_OUT)/$$log.out)"; failed=1; \
		fi; \
	done; \
	if $(call own_case,clock_insertion_missed,clock-check,$(CLOCK_ITEMS)) && \
		grep -q "^open clock-check: clock_insertion pending" $(OWN_CASE_OUT)/clock_insertion_missed.out; then \
		echo "open clock_insertion_missed: $$(cat $(OWN_CASE_OUT)/clock_insertion_missed.out)"; \
	else \
		echo "FAIL own-checks-selftest: clock_insertion_missed did not count as open: $$(cat $(OWN_CASE_OUT)/clock_insertion_missed.out)"; \
		failed=1; \
	fi; \
	[ $$failed -eq 0 ] && echo "PASS own-checks-selftest"
