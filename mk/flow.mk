FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD ?= $(CURDIR)/build/flow
FLOW_CONFIG := $(CURDIR)/flow/config.mk
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/parity_delta_engine/base
FLOW_REPORTS = $(FLOW_BUILD)/reports/asap7/parity_delta_engine/base
FLOW_OBJECTS = $(FLOW_BUILD)/objects/asap7/parity_delta_engine/base
FLOW_STAMPS = $(FLOW_BUILD)/stamps

NUM_BANKS ?= 8
RTL_FILE_LIST ?= $(CURDIR)/build/rtl/files.txt
FUNC_SDC_FILE ?= $(CURDIR)/flow/constraints/func.sdc
FLOW_SDC_FILE ?= $(CURDIR)/flow/constraints/flow.sdc
SHIFT_SDC_FILE ?= $(CURDIR)/flow/constraints/shift.sdc

# the platform sets its own list, so ours goes on the command line
FLOW_DONT_USE = $(if $(wildcard tech/dont_use.txt),$(shell sed -e 's/\#.*//' tech/dont_use.txt | awk 'NF {print $$1}'),$(error tech/dont_use.txt is missing)) \
	DFFHQx4_ASAP7_75t_*

# synthesis maps to LVT alone, so SLVT comes in only where repair asks for it
FLOW_SYNTH_DONT_USE = $(FLOW_DONT_USE) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -j1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_CONFIG) \
	WORK_HOME=$(FLOW_BUILD) \
	FLOW_BUILD=$(FLOW_BUILD) \
	NUM_CORES=8 \
	NUM_BANKS=$(NUM_BANKS) \
	RTL_FILE_LIST=$(RTL_FILE_LIST) \
	FUNC_SDC_FILE=$(FUNC_SDC_FILE) \
	FLOW_SDC_FILE=$(FLOW_SDC_FILE) \
	SHIFT_SDC_FILE=$(SHIFT_SDC_FILE) \
	OPENROAD_EXE=$(shell command -v openroad) \
	OPENSTA_EXE=$(shell command -v sta) \
	YOSYS_EXE=$(shell command -v yosys)

# stage inputs, hashed by content
FLOW_SETTINGS = $(NUM_BANKS) $(FLOW_DONT_USE) $(FUNC_SDC_FILE) $(FLOW_SDC_FILE) $(RTL_FILE_LIST)
FLOW_SYNTH_INPUTS = $(FLOW_CONFIG) flow/stages/synth.mk flow/cells/clock_gate.sv $(FUNC_SDC_FILE) $(FLOW_SDC_FILE) $(RTL_FILE_LIST) \
	$(shell cat $(RTL_FILE_LIST) 2>/dev/null)
FLOW_FLOORPLAN_INPUTS = $(FLOW_STAMPS)/synth flow/stages/floorplan.mk flow/floorplan.py flow/floorplan.tcl flow/pins.tcl \
	flow/scan_replace.tcl flow/pdn.tcl $(wildcard tech/margins.csv) flow/set_rc.tcl tech/rc.csv
FLOW_GLOBAL_PLACE_INPUTS = $(FLOW_STAMPS)/floorplan flow/stages/place.mk flow/pins.tcl flow/scan_stitch.tcl flow/scan_enable_tree.tcl flow/connect_supply.tcl
FLOW_PLACE_INPUTS = $(FLOW_STAMPS)/global_place flow/report_place.tcl tech/margins.csv
FLOW_CTS_INPUTS = $(FLOW_STAMPS)/place flow/stages/cts.mk tech/margins.csv flow/cts_setup.tcl flow/clock_trunk.tcl flow/post_cts.tcl \
	flow/clock_nets.tcl flow/clock_leaves.tcl flow/balance_clocks.tcl flow/memory_clocks.tcl flow/memory_writers.tcl flow/scan_order.tcl \
	flow/shift_hold.tcl $(SHIFT_SDC_FILE) scripts/stage_slack.tcl scripts/timing_session.tcl
FLOW_GLOBAL_ROUTE_INPUTS = $(FLOW_STAMPS)/cts flow/stages/route.mk flow/global_route_setup.tcl flow/clock_nets.tcl flow/post_global_route.tcl \
	tech/global_route.csv
FLOW_ROUTE_INPUTS = $(FLOW_STAMPS)/global_route flow/pre_detail_route.tcl flow/post_detail_route.tcl
FLOW_ECO_INPUTS = $(FLOW_STAMPS)/route flow/eco.tcl flow/memory_trim.tcl flow/memory_writers.tcl flow/eco_route.tcl flow/final_setup.tcl flow/global_route_setup.tcl flow/clock_nets.tcl \
	$(FUNC_SDC_FILE) $(SHIFT_SDC_FILE)
FLOW_FINAL_INPUTS = $(FLOW_STAMPS)/eco flow/final_setup.tcl flow/final_timing.tcl

# $(call flow_stage,name,inputs,output,command) runs the command only when the
# inputs' content differs from the stamp, since ORFS's own rules go by file dates
# make -n still runs a line that holds $(MAKE), so a dry run must neither
# run the stage nor write its stamp
DRY_RUN = $(findstring n,$(firstword -$(MAKEFLAGS)))

flow_stage = mkdir -p $(FLOW_STAMPS); \
	hash=$$( { echo "$(FLOW_SETTINGS)"; cat $(2); } | sha256sum | cut -c1-32 ); \
	if [ -f $(3) ] && [ "$$hash" = "$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" ]; then \
		echo "$(1): inputs unchanged, $(3) kept"; \
	elif [ -n "$(DRY_RUN)" ]; then \
		echo "$(1): would run"; \
	else \
		rm -f $(FLOW_STAMPS)/$(1); \
		start=$$(date +%s); \
		$(4) || exit 1; \
		echo "$(1): $$(( $$(date +%s) - start )) s"; \
		echo $$hash > $(FLOW_STAMPS)/$(1); \
	fi

FLOW_SYNTH_COMMAND = $(ORFS) DONT_USE_CELLS="$(FLOW_SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth

FLOW_FLOORPLAN_COMMAND = python3 flow/floorplan.py --stat $(FLOW_REPORTS)/synth_stat.txt --platform $(FLOW_HOME)/platforms/asap7 \
	--num-banks $(NUM_BANKS) --out $(FLOW_BUILD)/floorplan && \
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-2_1_floorplan && \
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/scan_replace.tcl RUN_LOG_NAME_STEM=2_1_scan_replace && \
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-2_2_floorplan_macro do-2_3_floorplan_tapcell \
		do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

FLOW_GLOBAL_PLACE_COMMAND = $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

FLOW_PLACE_COMMAND = $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc && \
	$(ORFS) run PLACE_SETUP_MARGIN=$(call margin,placement,2) RUN_SCRIPT=$(CURDIR)/flow/report_place.tcl RUN_LOG_NAME_STEM=report_place \
	> $(FLOW_BUILD)/report_place.log 2>&1

# repair margins of a stage from the technology set-up, in ps
margin = $(shell awk -F, '$$1 == "$(1)" {print $$$(2)}' tech/margins.csv)
stage_margins = SETUP_SLACK_MARGIN=$(call margin,$(1),2) HOLD_SLACK_MARGIN=$(call margin,$(1),3)

# the flow's own report of the tree stage comes before the shift-mode hold
# session, which changes the database; the functional timing after it is
# taken as the stage margin check takes it, at both corners
FLOW_CTS_COMMAND = $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(call stage_margins,cts) do-4_1_cts && \
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" SCAN_HOLD_MARGIN=$(call margin,scan_shift,3) run RUN_SCRIPT=$(CURDIR)/flow/shift_hold.tcl \
		RUN_LOG_NAME_STEM=4_2_shift_hold && \
	env STAGE_ODB=$(FLOW_RESULTS)/4_1_cts.odb STAGE_CLOCK_TREE=1 STAGE_PARASITICS=placement FLOW_HOME=$(FLOW_HOME) \
		FUNC_SDC_FILE=$(FUNC_SDC_FILE) openroad -no_init -no_splash -threads 8 -exit scripts/stage_slack.tcl \
		> $(FLOW_BUILD)/cts_after_shift.log 2>&1 && \
	sed -n 's/^\(setup\|hold\)_slack_ps /functional \1 slack after the shift-mode session, ps: /p' $(FLOW_BUILD)/cts_after_shift.log && \
	[ $$(grep -c '^\(setup\|hold\)_slack_ps ' $(FLOW_BUILD)/cts_after_shift.log) -eq 2 ] && \
	$(ORFS) do-4_cts

FLOW_GLOBAL_ROUTE_COMMAND = $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" $(call stage_margins,global_route) do-5_1_grt

# detailed routing is most of the run time and has the machine to itself, so it
# takes 14 threads; the count stays fixed, since the router's result follows it
FLOW_ROUTE_COMMAND = $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" NUM_CORES=14 do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# hold repair on the routed block: a repair round for each mode at both
# corners, then one route round, then a timing round for each mode. The
# functional round writes each net's setup slack, and the shift round leaves
# alone the nets short of it. The repair rounds route nothing: the route round
# (flow/eco_route.tcl) removes every wire and routes the block again from the
# guides, at the route stage's 14 threads, since an incremental route of the
# changed nets did not converge on this block. It needs the machine to itself
# (36 GB in the route stage). Without a repair, the route round writes the
# router's database unchanged and the timing rounds, which the final stage's
# report repeats, are left out.
eco_round = $(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" NUM_CORES=6 HOLD_SLACK_MARGIN=5 $(1) \
	run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco_$(2)

FLOW_ECO_COMMAND = \
	$(call eco_round,ECO_SDC_FILE=$(FUNC_SDC_FILE) ECO_INPUT=5_3_fillcell.odb ECO_OUTPUT=5_4_eco_func.odb \
		ECO_SLACKS_OUT=5_4_eco_func_setup.txt,func) && \
	$(call eco_round,ECO_SDC_FILE=$(SHIFT_SDC_FILE) ECO_INPUT=5_4_eco_func.odb ECO_OUTPUT=5_4_eco_shift.odb \
		ECO_SLACKS_IN=5_4_eco_func_setup.txt,shift) && \
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" NUM_CORES=14 ECO_INPUT=5_4_eco_shift.odb ECO_OUTPUT=5_4_eco.odb \
		run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=5_4_eco_route && \
	{ grep -qx unchanged $(FLOW_OBJECTS)/5_4_eco_route.txt || { \
	$(call eco_round,ECO_SDC_FILE=$(FUNC_SDC_FILE) ECO_INPUT=5_4_eco.odb,check_func) && \
	$(call eco_round,ECO_SDC_FILE=$(SHIFT_SDC_FILE) ECO_INPUT=5_4_eco.odb,check_shift); }; }

# ORFS's fill step reads 5_route.odb, so the ECO's database goes in its place;
# the router's own database stays in 5_3_fillcell.odb, which the ECO reads
FLOW_FINAL_COMMAND = cp $(FLOW_RESULTS)/5_4_eco.odb $(FLOW_RESULTS)/5_route.odb && \
	$(ORFS) DONT_USE_CELLS="$(FLOW_DONT_USE)" do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

.PHONY: synth floorplan global-place place cts global-route route eco final final-picture clock-picture handoff ci-place placed-odb flow-rtl-list

flow-rtl-list:
	@test -s $(RTL_FILE_LIST) || { echo "missing RTL file list $(RTL_FILE_LIST)"; exit 1; }

synth: flow-rtl-list
	@$(call flow_stage,synth,$(FLOW_SYNTH_INPUTS),$(FLOW_RESULTS)/1_synth.odb,$(FLOW_SYNTH_COMMAND))

floorplan: synth
	@$(call flow_stage,floorplan,$(FLOW_FLOORPLAN_INPUTS),$(FLOW_RESULTS)/2_floorplan.odb,$(FLOW_FLOORPLAN_COMMAND))

global-place: floorplan
	@$(call flow_stage,global_place,$(FLOW_GLOBAL_PLACE_INPUTS),$(FLOW_RESULTS)/3_3_place_gp.odb,$(FLOW_GLOBAL_PLACE_COMMAND))

place: global-place
	@$(call flow_stage,place,$(FLOW_PLACE_INPUTS),$(FLOW_RESULTS)/3_place.odb,$(FLOW_PLACE_COMMAND))

cts: place
	@$(call flow_stage,cts,$(FLOW_CTS_INPUTS),$(FLOW_RESULTS)/4_cts.odb,$(FLOW_CTS_COMMAND))

global-route: cts
	@$(call flow_stage,global_route,$(FLOW_GLOBAL_ROUTE_INPUTS),$(FLOW_RESULTS)/5_1_grt.odb,$(FLOW_GLOBAL_ROUTE_COMMAND))

route: global-route
	@$(call flow_stage,route,$(FLOW_ROUTE_INPUTS),$(FLOW_RESULTS)/5_route.odb,$(FLOW_ROUTE_COMMAND))

eco: route
	@$(call flow_stage,eco,$(FLOW_ECO_INPUTS),$(FLOW_RESULTS)/5_4_eco.odb,$(FLOW_ECO_COMMAND))

final: eco
	@$(call flow_stage,final,$(FLOW_FINAL_INPUTS),$(FLOW_RESULTS)/6_final.gds,$(FLOW_FINAL_COMMAND))

# picture of the routed block for the record
final-picture: final
	@$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_final.tcl RUN_LOG_NAME_STEM=report_final \
		> $(FLOW_BUILD)/report_final.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/report_final.log; exit 1; }
	@echo $(FLOW_BUILD)/final.png

# picture of the clock nets alone, on the routed block by default
PICTURE_ODB ?= 6_final.odb
clock-picture:
	@$(ORFS) PICTURE_ODB=$(PICTURE_ODB) run RUN_SCRIPT=$(CURDIR)/flow/report_clock.tcl RUN_LOG_NAME_STEM=report_clock \
		> $(FLOW_BUILD)/report_clock.log 2>&1 || { tail -n 20 $(FLOW_BUILD)/report_clock.log; exit 1; }
	@echo $(FLOW_BUILD)/clock.png

# constraint, macro and supply checks on the globally placed database
ci-place: global-place
	@$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=check_place \
		> $(FLOW_BUILD)/check_place.log 2>&1; \
	status=$$?; \
	grep -E "^(FAIL|checking|macros checked|supply pins|failures)" $(FLOW_BUILD)/check_place.log; \
	[ $$status -eq 0 ] && grep -q "^checks done" $(FLOW_BUILD)/check_place.log && \
		! grep -q "^FAIL" $(FLOW_BUILD)/check_place.log

placed-odb:
	@echo $(FLOW_RESULTS)/3_3_place_gp.odb
