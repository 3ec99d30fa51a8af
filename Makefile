include tools/tools.mk

.DEFAULT_GOAL := all

TOP := egress_shaper
BUILD := build
SYNTH_DIR := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
NETLIST := $(SYNTH_DIR)/$(TOP).v
FUNC_SDC := constraints/func.sdc
CONFIG := signoff/$(TOP).toml
PYTHON ?= python3
PYTHON_EXE ?= python3
OPENROAD ?= openroad

DESIGN := design.json
design = $(shell $(PYTHON) -c 'import json; design = json.load(open("$(DESIGN)")); print($(1))')
RTL := $(call design," ".join(design["files"]))
BENCH_TOP := $(call design,design["bench"]["top"])
BENCH_FILES := $(call design," ".join(design["bench"]["files"]))
FIRST_PERIOD := $(call design,design["clocks"][0]["period_ns"])
MODELS := $(wildcard sram/*.v) $(wildcard tb/cells/*.v)

SHIFT_SDC := constraints/shift.sdc
LAYOUT_ENV := NETLIST=$(abspath $(NETLIST)) SDC=$(abspath $(FUNC_SDC)) SHIFT_SDC=$(abspath $(SHIFT_SDC)) \
	OUT_DIR=$(abspath $(LAYOUT_DIR)) NUM_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR)
FLOORPLAN_SCRIPTS := flow/settings.tcl flow/floorplan.tcl $(wildcard flow/scan_swap.tcl flow/pdn.tcl)
PLACE_SCRIPTS := flow/settings.tcl flow/place.tcl $(wildcard flow/scan_stitch.tcl)
PLACED_DEF := $(LAYOUT_DIR)/2_place.def
PLACED_NETLIST := $(LAYOUT_DIR)/2_place.v
# the layout that the own checks and views are made from; an engineering
# change runs them on its own build folder with these emptied
CHECKED_LAYOUT := repair
CHECKED_GDS := gds

.PHONY: ci-function ci-layout ci-signoff-layout views views-check clock-to-output branch-proofs unit-tests clock-picture routed-evening clock-levels \
	hold-parts hold-correlation scan-hops clock-trade
.PHONY: all synth floorplan place cts route clock repair gds floorplan-check clock-report scan-shift hold-check cell-mix routing-check check-scripts picture hold-report \
	bench reset-split model xcheck early equiv equiv-routed ci signoff clean

all: place

# A stage runs again only when the content of its inputs or its command changes. Its stamp
# holds a hash of the inputs and of the command as make expands it, and is written once the
# outputs exist.
# $(call stage,NAME,INPUTS,OUTPUTS,COMMAND)
define stage
	@mkdir -p $(BUILD)/stamps
	@sum=$$({ sha256sum $(2); printf '%s\n' '$(subst ','"'"',$(4))'; } | sha256sum | cut -c1-64); \
	if [ -f $(BUILD)/stamps/$(1) ] && [ "$$(cat $(BUILD)/stamps/$(1))" = "$$sum" ] && ls $(3) > /dev/null 2>&1; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(BUILD)/stamps/$(1); echo "$(1): running"; \
		$(4) && ls $(3) > /dev/null && echo $$sum > $(BUILD)/stamps/$(1); \
	fi
endef

synth:
	@mkdir -p $(SYNTH_DIR)
	$(call stage,synth,$(RTL) $(FUNC_SDC) tools/synth.tcl,$(NETLIST),\
		$(call synthesize,$(SYNTH_DIR),$(FUNC_SDC),$(RTL)) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; } && cat $(SYNTH_DIR)/reports/summary.txt)

floorplan: synth
	@mkdir -p $(LAYOUT_DIR)
	$(call stage,floorplan,$(NETLIST) $(FUNC_SDC) $(FLOORPLAN_SCRIPTS),$(LAYOUT_DIR)/1_floorplan.odb,\
		$(LAYOUT_ENV) $(PNR) flow/floorplan.tcl > $(LAYOUT_DIR)/1_floorplan.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/1_floorplan.log; exit 1; })

place: floorplan
	$(call stage,place,$(LAYOUT_DIR)/1_floorplan.odb $(FUNC_SDC) $(PLACE_SCRIPTS),$(PLACED_DEF) $(PLACED_NETLIST),\
		$(LAYOUT_ENV) $(PNR) flow/place.tcl > $(LAYOUT_DIR)/2_place.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/2_place.log; exit 1; })

cts: place
	$(call stage,cts,$(LAYOUT_DIR)/2_place.odb $(FUNC_SDC) $(SHIFT_SDC) flow/settings.tcl $(LAYOUT_STEPS) flow/cts.tcl,$(LAYOUT_DIR)/3_cts.odb,\
		$(LAYOUT_ENV) $(PNR) flow/cts.tcl > $(LAYOUT_DIR)/3_cts.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/3_cts.log; exit 1; })

route: cts
	$(call stage,route,$(LAYOUT_DIR)/3_cts.odb $(FUNC_SDC) $(SHIFT_SDC) flow/settings.tcl flow/route.tcl,$(LAYOUT_DIR)/4_3_detail.odb,\
		$(LAYOUT_ENV) $(PNR) flow/route.tcl > $(LAYOUT_DIR)/4_route.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/4_route.log; exit 1; })

# clk_core tree nets level by level, on the route stage's global routes and
# after detailed routing, and the change between them
CLOCK_LEVELS_DIR := $(BUILD)/clock_levels
clock-levels: route
	@mkdir -p $(CLOCK_LEVELS_DIR)
	@for stage in 4_1_global 4_3_detail; do \
		CLOCK_STAGE=$$stage CLOCK_LEVELS=$(abspath $(CLOCK_LEVELS_DIR))/clock_levels_$$stage.tsv \
		$(LAYOUT_ENV) $(PNR) scripts/clock_levels.tcl > $(CLOCK_LEVELS_DIR)/$$stage.log 2>&1 \
		|| { tail -20 $(CLOCK_LEVELS_DIR)/$$stage.log; exit 1; }; \
	done
	$(PYTHON) scripts/clock_levels.py $(CLOCK_LEVELS_DIR)/clock_levels_4_1_global.tsv \
		$(CLOCK_LEVELS_DIR)/clock_levels_4_3_detail.tsv | tee $(CLOCK_LEVELS_DIR)/summary.txt

# trial: the trees evened out again on the detailed-routed database, and the
# clock report on the result; not a stage of the flow
routed-evening: route
	$(LAYOUT_ENV) $(PNR) flow/routed_evening.tcl > $(LAYOUT_DIR)/4_3_even.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/4_3_even.log; exit 1; }
	CLOCK_DEF=$(abspath $(LAYOUT_DIR))/4_3_even.def OUT_DIR=$(abspath $(LAYOUT_DIR)) $(OPENROAD) -exit scripts/clock_report.tcl

# SRAM clock leads on extracted wires of the detailed-routed database
clock: route
	$(call stage,clock,$(LAYOUT_DIR)/4_3_detail.odb $(FUNC_SDC) $(SHIFT_SDC) flow/settings.tcl $(LAYOUT_STEPS) flow/clock_routed.tcl,$(LAYOUT_DIR)/4_3_clock.odb,\
		$(LAYOUT_ENV) $(PNR) flow/clock_routed.tcl > $(LAYOUT_DIR)/4_3_clock.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/4_3_clock.log; exit 1; })

# repair on extracted wires, fill and the routed views, on the database that
# the clock stage saved; an engineering change starts from here
ROUTED := $(LAYOUT_DIR)/$(TOP)
repair: clock
	$(call stage,repair,$(LAYOUT_DIR)/4_3_clock.odb $(FUNC_SDC) $(SHIFT_SDC) flow/settings.tcl $(LAYOUT_STEPS) flow/repair.tcl,$(ROUTED).def $(ROUTED).v $(LAYOUT_DIR)/4_4_eco.odb,\
		$(LAYOUT_ENV) $(PNR) flow/repair.tcl > $(LAYOUT_DIR)/5_repair.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/5_repair.log; exit 1; })

gds: repair
	$(call stage,gds,$(ROUTED).def flow/finish.py,$(ROUTED).gds,\
		$(PYTHON_EXE) flow/finish.py --def $(ROUTED).def --gds $(ROUTED).gds > $(LAYOUT_DIR)/6_gds.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/6_gds.log; exit 1; })

# hand-off views of the routed layout
# Each timing model is written in a session that loads its corner alone,
# since with several corners loaded the fast model takes the slow delays.
VIEWS_DIR := $(BUILD)/views
VIEW_CORNERS := ss tt ff
VIEWS_ENV := $(LAYOUT_ENV) VIEWS_DIR=$(abspath $(VIEWS_DIR))
VIEW_FILES := $(addprefix $(VIEWS_DIR)/$(TOP),.gds .lef .v _power.v .spef _chains.txt) \
	$(VIEWS_DIR)/func.sdc $(VIEWS_DIR)/shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib $(VIEWS_DIR)/$(TOP)_shift_$(corner).lib)

views: $(CHECKED_GDS)
	@mkdir -p $(VIEWS_DIR)
	$(call stage,views,$(LAYOUT_DIR)/5_final.odb $(ROUTED).gds $(LAYOUT_DIR)/chains.txt $(FUNC_SDC) $(SHIFT_SDC) flow/settings.tcl $(LAYOUT_STEPS) flow/views.tcl,$(VIEW_FILES),\
		{ $(VIEWS_ENV) $(PNR) flow/views.tcl > $(VIEWS_DIR)/views.log 2>&1 \
		$(foreach corner,$(VIEW_CORNERS),&& $(VIEWS_ENV) VIEW_CORNER=$(corner) $(PNR) flow/views.tcl > $(VIEWS_DIR)/views_$(corner).log 2>&1) \
		&& cp $(ROUTED).gds $(VIEWS_DIR)/$(TOP).gds && cp $(LAYOUT_DIR)/chains.txt $(VIEWS_DIR)/$(TOP)_chains.txt; } \
		|| { tail -5 $(VIEWS_DIR)/views*.log; exit 1; })

# hold slack before any hold repair, taken apart by interface: the tree
# stage's database after setup repair, on global routes, each corner and
# mode in a session of its own
HOLD_PARTS_DIR := $(BUILD)/hold_parts
HOLD_CORNERS := ss tt ff
HOLD_MODES := func shift
hold-parts: cts
	@mkdir -p $(HOLD_PARTS_DIR)
	$(foreach mode,$(HOLD_MODES),$(foreach corner,$(HOLD_CORNERS),\
		HOLD_ODB=$(abspath $(LAYOUT_DIR))/3_2_setup.odb HOLD_CORNER=$(corner) HOLD_MODE=$(mode) HOLD_WIRES=global \
		HOLD_PARTS=$(abspath $(HOLD_PARTS_DIR))/$(mode)_$(corner).tsv $(LAYOUT_ENV) $(PNR) scripts/hold_parts.tcl \
		> $(HOLD_PARTS_DIR)/$(mode)_$(corner).log 2>&1 || { tail -5 $(HOLD_PARTS_DIR)/$(mode)_$(corner).log; exit 1; };))
	$(PYTHON) scripts/hold_parts.py --margin 5 --json $(HOLD_PARTS_DIR)/summary.json \
		$(foreach mode,$(HOLD_MODES),$(foreach corner,$(HOLD_CORNERS),$(HOLD_PARTS_DIR)/$(mode)_$(corner).tsv)) \
		| tee $(HOLD_PARTS_DIR)/summary.txt

# hold slack and clock arrivals of the flow's timer against sign-off's on the
# routed layout, endpoint by endpoint, on the flow's extraction and on
# sign-off's own, there also with each gate input timed alone as sign-off
# times it; sign-off must have run into its default folder
HOLD_CORRELATION_DIR := $(BUILD)/hold_correlation
SIGNOFF_TIMING := $(BUILD)/signoff/$(TOP)/timing
hold-correlation: repair
	@mkdir -p $(HOLD_CORRELATION_DIR)
	@test -d $(SIGNOFF_TIMING) || { echo "hold correlation: no sign-off timing in $(SIGNOFF_TIMING)"; exit 2; }
	$(foreach mode,$(HOLD_MODES),$(foreach corner,$(HOLD_CORNERS),\
		HOLD_ODB=$(abspath $(LAYOUT_DIR))/5_final.odb HOLD_CORNER=$(corner) HOLD_MODE=$(mode) HOLD_WIRES=extract \
		HOLD_SLACK_MAX=100000 HOLD_PARTS=$(abspath $(HOLD_CORRELATION_DIR))/flow_$(mode)_$(corner).tsv \
		HOLD_SINKS=$(abspath $(HOLD_CORRELATION_DIR))/flow_sinks_$(mode)_$(corner).tsv $(LAYOUT_ENV) $(PNR) scripts/hold_parts.tcl \
		> $(HOLD_CORRELATION_DIR)/flow_$(mode)_$(corner).log 2>&1 || { tail -5 $(HOLD_CORRELATION_DIR)/flow_$(mode)_$(corner).log; exit 1; };\
		HOLD_ODB=$(abspath $(LAYOUT_DIR))/5_final.odb HOLD_CORNER=$(corner) HOLD_MODE=$(mode) \
		HOLD_WIRES=$(abspath $(BUILD))/signoff/$(TOP)/parasitics/$(shell echo $(corner) | tr a-z A-Z).spef \
		HOLD_SLACK_MAX=100000 HOLD_PARTS=$(abspath $(HOLD_CORRELATION_DIR))/signoff_wires_$(mode)_$(corner).tsv \
		$(LAYOUT_ENV) $(PNR) scripts/hold_parts.tcl \
		> $(HOLD_CORRELATION_DIR)/signoff_wires_$(mode)_$(corner).log 2>&1 || { tail -5 $(HOLD_CORRELATION_DIR)/signoff_wires_$(mode)_$(corner).log; exit 1; };\
		HOLD_ODB=$(abspath $(LAYOUT_DIR))/5_final.odb HOLD_CORNER=$(corner) HOLD_MODE=$(mode) HOLD_INPUTS=alone \
		HOLD_WIRES=$(abspath $(BUILD))/signoff/$(TOP)/parasitics/$(shell echo $(corner) | tr a-z A-Z).spef \
		HOLD_SLACK_MAX=100000 HOLD_PARTS=$(abspath $(HOLD_CORRELATION_DIR))/signoff_wires_alone_$(mode)_$(corner).tsv \
		$(LAYOUT_ENV) $(PNR) scripts/hold_parts.tcl \
		> $(HOLD_CORRELATION_DIR)/signoff_wires_alone_$(mode)_$(corner).log 2>&1 || { tail -5 $(HOLD_CORRELATION_DIR)/signoff_wires_alone_$(mode)_$(corner).log; exit 1; };))
	$(PYTHON) scripts/hold_correlation.py --signoff $(SIGNOFF_TIMING) --json $(HOLD_CORRELATION_DIR)/summary.json \
		$(foreach mode,$(HOLD_MODES),$(foreach corner,$(HOLD_CORNERS),\
			flow:$(mode):$(corner):$(HOLD_CORRELATION_DIR)/flow_$(mode)_$(corner).tsv:$(HOLD_CORRELATION_DIR)/flow_sinks_$(mode)_$(corner).tsv \
			signoff-wires:$(mode):$(corner):$(HOLD_CORRELATION_DIR)/signoff_wires_$(mode)_$(corner).tsv \
			signoff-wires-alone:$(mode):$(corner):$(HOLD_CORRELATION_DIR)/signoff_wires_alone_$(mode)_$(corner).tsv)) \
		| tee $(HOLD_CORRELATION_DIR)/summary.txt

# scan hops of the routed layout by the level of the clock net that their
# two flops share
scan-hops: repair
	SCAN_DB=$(abspath $(LAYOUT_DIR))/5_final.odb SCAN_CHAINS=$(abspath $(LAYOUT_DIR))/chains.txt \
		SCAN_HOPS=$(abspath $(LAYOUT_DIR))/reports/scan_hops.txt $(LAYOUT_ENV) $(PNR) scripts/scan_hops.tcl \
		> $(LAYOUT_DIR)/scan_hops.log 2>&1 || { tail -5 $(LAYOUT_DIR)/scan_hops.log; exit 1; }
	cat $(LAYOUT_DIR)/reports/scan_hops.txt

# what useful skew at the register leaves could still take off the hold-fix
# chains of the routed layout, without changing it
clock-trade: repair
	TRADE_ODB=$(abspath $(LAYOUT_DIR))/5_final.odb TRADE_OUT=$(abspath $(LAYOUT_DIR))/reports/clock_trade.txt \
		$(LAYOUT_ENV) $(PNR) scripts/clock_trade.tcl > $(LAYOUT_DIR)/clock_trade.log 2>&1 \
		|| { tail -5 $(LAYOUT_DIR)/clock_trade.log; exit 1; }
	cat $(LAYOUT_DIR)/reports/clock_trade.txt

# own checks of the targets that sign-off does not measure
CHECK_DIR := $(BUILD)/checks
HOLD_JSON := $(CHECK_DIR)/hold_buffers.json
SIGNOFF_OUT := $(BUILD)/signoff/$(TOP)

floorplan-check: $(CHECKED_LAYOUT)
	$(PYTHON) scripts/check_floorplan.py --layout-dir $(LAYOUT_DIR)

clock-report: $(CHECKED_LAYOUT)
	CLOCK_DEF=$(ROUTED).def OUT_DIR=$(abspath $(LAYOUT_DIR)) $(OPENROAD) -exit scripts/clock_report.tcl

scan-shift: $(CHECKED_LAYOUT)
	$(PYTHON) scripts/scan_shift.py --netlist $(ROUTED).v --chains $(LAYOUT_DIR)/chains.txt --work $(BUILD)/scan_shift

hold-check: $(CHECKED_LAYOUT)
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/hold_buffers.py --layout-dir $(LAYOUT_DIR) --json $(HOLD_JSON)

cell-mix: $(CHECKED_LAYOUT)
	$(PYTHON) scripts/cell_mix.py --layout-dir $(LAYOUT_DIR) --floorplan $(LAYOUT_DIR)/1_floorplan.def

# the router's final check and the routed DEF, held to no violation and no
# unrouted net beyond those that signoff/pending lists
routing-check: $(CHECKED_LAYOUT)
	$(PYTHON) scripts/check_routing.py --layout-dir $(LAYOUT_DIR)

# the routed layout picture that runs/ keeps, drawn from the routed DEF
picture: repair
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(ROUTED)).def IMAGE=$(abspath runs/$(TOP)_routed.png) OUT_DIR=$(abspath $(LAYOUT_DIR)) \
		$(OPENROAD) -exit flow/picture.tcl

# the routed layout with the clk_core tree drawn over it
clock-picture: repair
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(ROUTED)).def OUT_DIR=$(abspath $(LAYOUT_DIR)) \
		IMAGE=$(abspath runs/$(TOP)_clock_tree.png) SMALL_IMAGE=$(abspath doc/images/$(TOP)_clock_tree_small.png) \
		$(OPENROAD) -exit flow/clock_picture.tcl

# every own check once on a bad input made from the layout, on which it must fail
check-scripts: repair
	bash tests/own_checks/run.sh $(LAYOUT_DIR)

# the abstract against the routed DEF, each timing model against flat timing
# of the routed netlist at its corner, and both checks once on a bad view
VIEW_CHECK_DIR := $(CHECK_DIR)/views
LIBERTY_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/check_liberty_timing.py \
	--netlist $(VIEWS_DIR)/$(TOP).v --spef $(VIEWS_DIR)/$(TOP).spef
views-check: views
	@failed=""; \
	$(PYTHON) scripts/check_lef_pins.py --lef $(VIEWS_DIR)/$(TOP).lef --def $(ROUTED).def || failed="$$failed lef"; \
	for corner in $(VIEW_CORNERS); do \
		$(LIBERTY_CHECK) --liberty $(VIEWS_DIR)/$(TOP)_$$corner.lib --sdc $(VIEWS_DIR)/func.model.sdc \
			--corner $$corner --work $(VIEW_CHECK_DIR)/func_$$corner || failed="$$failed func_$$corner"; \
		$(LIBERTY_CHECK) --liberty $(VIEWS_DIR)/$(TOP)_shift_$$corner.lib --sdc $(VIEWS_DIR)/shift.model.sdc \
			--corner $$corner --free scan_en --work $(VIEW_CHECK_DIR)/shift_$$corner || failed="$$failed shift_$$corner"; \
	done; \
	PYTHON=$(PYTHON) OWN_CHECKS_DIR=$(abspath $(CHECK_DIR))/own_checks_views bash tests/own_checks/views.sh $(LAYOUT_DIR) $(VIEWS_DIR) || failed="$$failed bad_views"; \
	if [ -n "$$failed" ]; then echo "views-check: failed:$$failed"; exit 1; fi

# the clock-to-output table of the integration notes, from the timing models;
# RUN_NAME names the run
clock-to-output: views
	@test -n "$(RUN_NAME)" || { echo "clock-to-output: set RUN_NAME"; exit 2; }
	$(PYTHON) scripts/clock_to_output.py --views $(VIEWS_DIR) --run "$(RUN_NAME)"

# the one-page hold report, from the last whole sign-off run and the hold count
# of the same layout; RUN_NAME names the run, such as "P8, commit abc1234"
hold-report:
	@test -n "$(RUN_NAME)" || { echo "hold-report: set RUN_NAME"; exit 2; }
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/hold_buffers.py --layout-dir $(LAYOUT_DIR) --json $(HOLD_JSON) || [ $$? -eq 1 ]
	$(PYTHON) scripts/hold_report.py --hold-json $(HOLD_JSON) --signoff-report $(SIGNOFF_OUT)/report.json \
		--run-name "$(RUN_NAME)"

bench:
	@mkdir -p $(BUILD)/bench
	@$(PYTHON) -c 'import json; [print(run) for run in json.load(open("$(DESIGN)"))["bench"]["plusargs"]]' > $(BUILD)/bench/runs.txt
	@failed=0; number=0; \
	while read -r run; do \
		number=$$((number + 1)); log=$(BUILD)/bench/run$$number.log; \
		$(SIM4) $(RTL) $(MODELS) $(BENCH_FILES) --top $(BENCH_TOP) $$run +period_ns=$(FIRST_PERIOD) > $$log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "pass: $$run"; \
		else echo "FAIL: $$run (exit $$status, $$log)"; failed=$$((failed + 1)); fi; \
	done < $(BUILD)/bench/runs.txt; \
	echo "$$((number - failed)) passed, $$failed failed"; \
	[ $$number -gt 0 ] && [ $$failed -eq 0 ]

# the reset of one fast domain split inside the other, emulated by holding
# the flops that its asynchronous assertion reaches; a build of its own,
# since the sign-off bench may not reach inside the design
SPLIT_TESTS := reset_core_split reset_mac_split
reset-split:
	@mkdir -p $(BUILD)/reset_split
	@failed=0; \
	for test in $(SPLIT_TESTS); do \
		log=$(BUILD)/reset_split/$$test.log; \
		$(SIM4) $(RTL) $(MODELS) $(BENCH_FILES) --top $(BENCH_TOP) +define+ES_SPLIT_EMULATION $(SPLIT_DEFINES) \
			+test=$$test +period_ns=$(FIRST_PERIOD) > $$log 2>&1; \
		status=$$?; \
		if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "pass: $$test"; \
		else echo "FAIL: $$test (exit $$status, $$log)"; failed=$$((failed + 1)); fi; \
	done; \
	[ $$failed -eq 0 ]

model:
	$(PYTHON) -m pytest -q model

xcheck:
	bash tests/xcheck/run.sh

# unit tests of the counters' upper bits and wrap and of the read engine in reset
unit-tests:
	UNITS_DIR=$(abspath $(BUILD)/units) bash tests/units/run.sh

early: place
	$(SIGNOFF) run $(CONFIG) -j 2 --early $(PLACED_DEF) --out $(BUILD)/signoff/early

equiv: place
	$(call equivalence,$(BUILD)/equiv,$(PLACED_NETLIST),$(RTL),$(SYNTH_DIR)/stages)

# the routed netlist against the placed one, which equiv proves against the RTL
equiv-routed: repair equiv
	@$(EQUIV_LAYOUT) $(BUILD)/equiv_routed $(PLACED_NETLIST) $(ROUTED).v

# CI runs the function checks beside the flow, the early check once the
# design is placed, and the checks of the routed layout beside each other,
# each at a pinned count of cores. The sign-off routing check, 34 minutes in
# release 1.2's release run, is left to the whole sign-off, so that CI stays
# within 30 minutes, and routing-check holds the router's own final check and
# the routed DEF in its place.
ci: tools-check
	$(MAKE) --no-print-directory -O -j 3 ci-function early ci-layout

ci-function:
	$(SIGNOFF) run $(CONFIG) -j 4 --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/ci_function
	$(MAKE) --no-print-directory model
	$(MAKE) --no-print-directory xcheck
	$(MAKE) --no-print-directory unit-tests
	$(MAKE) --no-print-directory reset-split
	$(MAKE) --no-print-directory branch-proofs

ci-layout: repair
	$(MAKE) --no-print-directory -O -j 8 floorplan-check scan-shift cell-mix routing-check check-scripts ci-signoff-layout equiv-routed

ci-signoff-layout: repair
	$(SIGNOFF) run $(CONFIG) -j 6 --only placement,macros,grid,crossings,slack,equiv,rtl -D layout=$(ROUTED) \
		--out $(BUILD)/signoff/ci_layout

# Every own check runs even when one before it fails, and so does sign-off;
# the target fails if any of them did. SIGNOFF_ARGS=--record writes the record.
OWN_CHECKS := floorplan-check clock-report scan-shift hold-check cell-mix routing-check check-scripts equiv-routed views-check
signoff: gds xcheck
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_ARGS) || failed="$$failed signoff"; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(BUILD)/stamps $(BUILD)/bench $(BUILD)/equiv $(BUILD)/equiv_routed $(BUILD)/variant

