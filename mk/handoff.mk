HANDOFF = $(CURDIR)/build/handoff
HANDOFF_WORK = $(FLOW_BUILD)/handoff
HANDOFF_CORNERS = SS TT FF
HANDOFF_LOG = $(FLOW_BUILD)/logs/asap7/parity_delta_engine/base

# each port of the parent with the SS model within this of the block's own
# slack as the model is written; the model's output tables take the load
# lumped at the driver, where the block sees the wire's resistance, which put
# outputs up to 6 ps apart on the database of 6368343
MODEL_CHECK_TOLERANCE = 10

HANDOFF_INPUTS = mk/handoff.mk $(filter-out %/doc_tables.py,$(sort $(wildcard flow/handoff/*.tcl flow/handoff/*.py))) \
	scripts/model_check_block.tcl scripts/model_check_parent.tcl scripts/model_check.py scripts/pin_table.py \
	$(FUNC_SDC_FILE) $(SHIFT_SDC_FILE) $(addprefix $(FLOW_RESULTS)/,6_final.odb 6_final.spef 6_final.v 6_final.gds)

HANDOFF_RUN = $(ORFS) NUM_CORES=4 HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) run

# $(call handoff_session,script,log stem,variables)
handoff_session = $(HANDOFF_RUN) $(3) RUN_SCRIPT=$(CURDIR)/$(1) RUN_LOG_NAME_STEM=handoff_$(2) > /dev/null 2>&1 \
	|| { tail -n 20 $(HANDOFF_LOG)/handoff_$(2).log; exit 1; }

.PHONY: handoff handoff-views handoff-selftest integration-doc

handoff: final
	@$(call flow_stage,handoff,$(HANDOFF_INPUTS),$(HANDOFF)/MANIFEST.txt,$(MAKE) --no-print-directory handoff-views)

handoff-views:
	@rm -rf $(HANDOFF) $(HANDOFF_WORK)
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK) $(HANDOFF_LOG)

# write_timing_model counts a port's driving cell into every arc. A load set before the first
# timing stays in the reduced nets, and the model's load tables add the parent's load to it again
	@sed -e '/^set_driving_cell /d' -e '/^set_load /d' $(FUNC_SDC_FILE) > $(HANDOFF_WORK)/func_view.sdc
	@test $$(diff $(FUNC_SDC_FILE) $(HANDOFF_WORK)/func_view.sdc | grep -c '^<') -eq 2 || \
		{ echo "FAIL handoff: $(FUNC_SDC_FILE) has not exactly one set_driving_cell and one set_load line"; exit 1; }

	@echo "handoff: abstract"
	@$(ORFS) NUM_CORES=4 CORNERS=slow do-generate_abstract > $(HANDOFF_WORK)/generate_abstract.log 2>&1 || \
		{ tail -n 20 $(HANDOFF_WORK)/generate_abstract.log; exit 1; }
	@cp $(FLOW_RESULTS)/parity_delta_engine.lef $(HANDOFF_WORK)/orfs_abstract.lef
	@$(call handoff_session,flow/handoff/physical.tcl,physical)
	@python3 flow/handoff/abstract.py --lef $(HANDOFF_WORK)/orfs_abstract.lef --shapes $(HANDOFF_WORK)/shapes.txt \
		--out $(HANDOFF)/parity_delta_engine.lef > $(HANDOFF_WORK)/abstract.txt; \
		status=$$?; cat $(HANDOFF_WORK)/abstract.txt; exit $$status
	@python3 scripts/pin_table.py --lef $(HANDOFF)/parity_delta_engine.lef --csv $(HANDOFF)/pins.csv

	@for corner in $(HANDOFF_CORNERS); do \
		echo "handoff: timing model $$corner"; \
		$(call handoff_session,flow/handoff/timing_model.tcl,$$corner,HANDOFF_CORNER=$$corner); \
	done

	@echo "handoff: model check"
	@sed -e '/^set_driving_cell /d' $(FUNC_SDC_FILE) > $(HANDOFF_WORK)/func_undriven.sdc
	@$(call handoff_session,scripts/model_check_block.tcl,block_signed_off,MODEL_CHECK_CORNER=SS \
		MODEL_CHECK_CONSTRAINTS=$(FUNC_SDC_FILE) MODEL_CHECK_DERATES=1 MODEL_CHECK_OUT=$(HANDOFF_WORK)/block_signed_off.tsv)
	@$(call handoff_session,scripts/model_check_block.tcl,block_as_written,MODEL_CHECK_CORNER=SS \
		MODEL_CHECK_CONSTRAINTS=$(HANDOFF_WORK)/func_undriven.sdc MODEL_CHECK_DERATES=0 \
		MODEL_CHECK_SDC=$(HANDOFF_WORK)/func_undriven_SS.sdc MODEL_CHECK_OUT=$(HANDOFF_WORK)/block_as_written.tsv)
	@$(call handoff_session,scripts/model_check_parent.tcl,parent,MODEL_CHECK_CORNER=SS MODEL_CHECK_WORK=$(HANDOFF_WORK) \
		MODEL_CHECK_LEF=$(HANDOFF)/parity_delta_engine.lef MODEL_CHECK_LIB=$(HANDOFF)/parity_delta_engine_SS.lib \
		MODEL_CHECK_SDC=$(HANDOFF_WORK)/func_undriven_SS.sdc MODEL_CHECK_DELAYS=$(HANDOFF)/ports_SS.tsv \
		MODEL_CHECK_OUT=$(HANDOFF_WORK)/parent.tsv)
	@python3 scripts/model_check.py --block $(HANDOFF_WORK)/block_signed_off.tsv --written $(HANDOFF_WORK)/block_as_written.tsv \
		--model $(HANDOFF_WORK)/parent.tsv --delays $(HANDOFF)/ports_SS.tsv --tolerance $(MODEL_CHECK_TOLERANCE) \
		--run "run $(FLOW_BUILD)" --out $(HANDOFF)/model_check.txt > /dev/null || { tail -n 20 $(HANDOFF)/model_check.txt; exit 1; }
	@tail -n 1 $(HANDOFF)/model_check.txt

	@cp $(FLOW_RESULTS)/6_final.gds $(HANDOFF)/parity_delta_engine.gds
	@cp $(FLOW_RESULTS)/6_final.v $(HANDOFF)/parity_delta_engine.v
	@cp $(FLOW_RESULTS)/6_final.spef $(HANDOFF)/parity_delta_engine.spef
	@cp $(FUNC_SDC_FILE) $(HANDOFF)/func.sdc
	@cp $(SHIFT_SDC_FILE) $(HANDOFF)/shift.sdc
	@python3 flow/handoff/manifest.py --dir $(HANDOFF) --run $(FLOW_BUILD) > $(HANDOFF)/MANIFEST.txt.partial
	@mv $(HANDOFF)/MANIFEST.txt.partial $(HANDOFF)/MANIFEST.txt
	@echo "handoff: $$(($$(wc -l < $(HANDOFF)/MANIFEST.txt) - 3)) files in $(HANDOFF)"

# the stage's checks on bad inputs, after a run of the stage. The abstract's
# shapes get one pin moved to the wrong half and lose their M8 straps, and the
# SS model loses one setup arc or has one clock-to-output arc scaled by 1.1
handoff-selftest:
	@test -f $(HANDOFF)/MANIFEST.txt || { echo "FAIL handoff-selftest: run make handoff first"; exit 1; }
	@rm -rf $(HANDOFF_WORK)/selftest
	@mkdir -p $(HANDOFF_WORK)/selftest
	@sed -e 's/^pin host_tdata\[0\] INPUT SIGNAL M4 0.000 [0-9.]* 0.084 [0-9.]*$$/pin host_tdata[0] INPUT SIGNAL M4 0.000 200.000 0.084 200.024/' \
		-e '/^strap [A-Z]* M8 /d' $(HANDOFF_WORK)/shapes.txt > $(HANDOFF_WORK)/selftest/shapes.txt
	@if python3 flow/handoff/abstract.py --lef $(HANDOFF_WORK)/orfs_abstract.lef --shapes $(HANDOFF_WORK)/selftest/shapes.txt \
		--out $(HANDOFF_WORK)/selftest/abstract.lef > $(HANDOFF_WORK)/selftest/abstract.txt; then \
		echo "FAIL handoff-selftest: the abstract check passed the bad shapes"; exit 1; fi
	@grep "^FAIL" $(HANDOFF_WORK)/selftest/abstract.txt
	@grep -q "host_tdata\[0\] lies in the north half" $(HANDOFF_WORK)/selftest/abstract.txt && \
		grep -q "the grid has no M8 strap" $(HANDOFF_WORK)/selftest/abstract.txt || \
		{ echo "FAIL handoff-selftest: the abstract check missed a fault"; exit 1; }
	@for case in "removed --pin host_tvalid --kind setup_rising" "scaled --pin cmd_ready --kind rising_edge --scale 1.1"; do \
		set -- $$case; name=$$1; shift; \
		python3 scripts/broken_model.py --lib $(HANDOFF)/parity_delta_engine_SS.lib \
			--out $(HANDOFF_WORK)/selftest/$$name.lib "$$@" || exit 1; \
		$(call handoff_session,scripts/model_check_parent.tcl,selftest_$$name,MODEL_CHECK_CORNER=SS \
			MODEL_CHECK_WORK=$(HANDOFF_WORK) MODEL_CHECK_LEF=$(HANDOFF)/parity_delta_engine.lef \
			MODEL_CHECK_LIB=$(HANDOFF_WORK)/selftest/$$name.lib MODEL_CHECK_SDC=$(HANDOFF_WORK)/func_undriven_SS.sdc \
			MODEL_CHECK_DELAYS=$(HANDOFF)/ports_SS.tsv MODEL_CHECK_OUT=$(HANDOFF_WORK)/selftest/$$name.tsv); \
		if python3 scripts/model_check.py --block $(HANDOFF_WORK)/block_signed_off.tsv \
			--written $(HANDOFF_WORK)/block_as_written.tsv --model $(HANDOFF_WORK)/selftest/$$name.tsv \
			--delays $(HANDOFF)/ports_SS.tsv --tolerance $(MODEL_CHECK_TOLERANCE) --run "self-test, $$name arc" \
			--out $(HANDOFF_WORK)/selftest/model_check_$$name.txt > /dev/null; then \
			echo "FAIL handoff-selftest: the model check passed the model with the $$name arc"; exit 1; fi; \
		grep "^FAIL" $(HANDOFF_WORK)/selftest/model_check_$$name.txt; \
	done
	@grep -q "^FAIL model-check: host_tvalid setup: no path in the model" $(HANDOFF_WORK)/selftest/model_check_removed.txt && \
		grep -q "^FAIL model-check: cmd_ready setup: model" $(HANDOFF_WORK)/selftest/model_check_scaled.txt || \
		{ echo "FAIL handoff-selftest: the model check missed a broken arc"; exit 1; }
	@echo "handoff checks caught the moved pin, the missing M8 straps, the removed arc and the scaled arc"

# generated tables of the Integration document, from the hand-off folder of the run named
integration-doc:
	@test -n "$(INTEGRATION_RUN)" || { echo "name the run: make integration-doc INTEGRATION_RUN='...'"; exit 1; }
	@python3 scripts/pin_table.py --lef $(HANDOFF)/parity_delta_engine.lef --run "$(INTEGRATION_RUN)" --update doc/integration.rst
	@python3 flow/handoff/doc_tables.py --handoff $(HANDOFF) --run "$(INTEGRATION_RUN)" --update doc/integration.rst
