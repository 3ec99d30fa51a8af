# engineering change lost_count, on release 1.2's routed database
# The released RTL, bench and layout stay as they are. The change is a patch
# applied to copies of the RTL and bench, and a script run on a copy of the
# rebuilt routed database, once its DEF is known to be release 1.2's.
ECO_DIR := $(BUILD)/eco/lost_count
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
ECO_ROUTED := $(ECO_LAYOUT_DIR)/$(TOP)
ECO_CONFIG := signoff/$(TOP)_lost_count.toml
ECO_RTL = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(RTL)) $(ECO_DIR)/rtl/es_lost_count.sv
ECO_BENCH := $(ECO_DIR)/tb/egress_shaper_tb.sv
ECO_CELLS_DIR := $(ECO_DIR)/cells
# routed DEF of release 1.2, run P29
RELEASED_DEF_SHA256 := 8a2d7fa9c4173f1237d69f19be8c49f383e979aef0643d5b96a7ef8513dfd74e

.PHONY: eco-patch eco-synth eco-cells eco-start eco-layout eco-equiv eco-checks eco-bench eco-signoff eco-ci-function eco-picture

eco-patch:
	$(call stage,eco_patch,$(RTL) $(BENCH_FILES) eco/lost_count.patch,$(ECO_RTL) $(ECO_BENCH),\
		rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb && mkdir -p $(ECO_DIR) && cp -r rtl tb $(ECO_DIR)/ \
		&& patch -d $(ECO_DIR) -p1 --no-backup-if-mismatch < eco/lost_count.patch > $(ECO_DIR)/patch.log)

# the patched copy, by the block's own synthesis script, against release 1.2's synthesis
eco-synth: eco-patch synth
	@mkdir -p $(ECO_DIR)/synth
	$(call stage,eco_synth,$(ECO_RTL) $(FUNC_SDC) tools/synth.tcl,$(ECO_DIR)/synth/$(TOP).v,\
		$(call synthesize,$(ECO_DIR)/synth,$(FUNC_SDC),$(ECO_RTL)) > $(ECO_DIR)/synth/synth.log 2>&1 \
		|| { tail -20 $(ECO_DIR)/synth/synth.log; exit 1; })
	$(PYTHON) scripts/synth_added.py $(SYNTH_DIR)/reports/summary.txt $(ECO_DIR)/synth/reports/summary.txt \
		| tee $(ECO_DIR)/synth/added.txt

# the change's logic alone, as cells for the routed database
eco-cells: eco-patch
	@mkdir -p $(ECO_CELLS_DIR)
	$(call stage,eco_cells,eco/lost_count_eco.sv $(ECO_DIR)/rtl/es_lost_count.sv rtl/es_clock_gate.sv \
		constraints/lost_count_eco.sdc tools/eco_synth.tcl scripts/eco_netlist.py,$(ECO_CELLS_DIR)/cells.tcl,\
		$(SYNTH_TOOL) tools/eco_synth.tcl $(ECO_CELLS_DIR) $(LIB_DIR) constraints/lost_count_eco.sdc es_lost_count_eco \
			eco/lost_count_eco.sv $(ECO_DIR)/rtl/es_lost_count.sv rtl/es_clock_gate.sv > $(ECO_CELLS_DIR)/synth.log 2>&1 \
		&& $(PYTHON) scripts/eco_netlist.py $(ECO_CELLS_DIR)/es_lost_count_eco.v --tcl $(ECO_CELLS_DIR)/cells.tcl)

# The change starts only from release 1.2's routed layout. The released
# floorplan and placement go with it, for the checks that read them.
eco-start: repair
	bash scripts/check_sha256.sh $(ROUTED).def $(RELEASED_DEF_SHA256) "release 1.2's"
	@mkdir -p $(ECO_LAYOUT_DIR)
	cp $(LAYOUT_DIR)/5_final.odb $(ECO_LAYOUT_DIR)/5_released.odb
	cp $(LAYOUT_DIR)/chains.txt $(ECO_LAYOUT_DIR)/released_chains.txt
	cp $(LAYOUT_DIR)/1_floorplan.def $(LAYOUT_DIR)/2_place.def $(LAYOUT_DIR)/2_place.v $(LAYOUT_DIR)/2_place_chains.txt \
		$(ECO_LAYOUT_DIR)/

ECO_LAYOUT_ENV := NETLIST=$(abspath $(ECO_DIR))/synth/$(TOP).v SDC=$(abspath $(FUNC_SDC)) SHIFT_SDC=$(abspath $(SHIFT_SDC)) \
	OUT_DIR=$(abspath $(ECO_LAYOUT_DIR)) NUM_THREADS=$(THREADS) PLATFORM_DIR=$(PLATFORM_DIR) \
	ECO_CELLS=$(abspath $(ECO_CELLS_DIR))/cells.tcl RELEASED_CHAINS=$(abspath $(ECO_LAYOUT_DIR))/released_chains.txt
eco-layout: eco-start eco-cells
	$(call stage,eco_layout,$(ECO_LAYOUT_DIR)/5_released.odb $(ECO_LAYOUT_DIR)/released_chains.txt $(ECO_CELLS_DIR)/cells.tcl \
		$(FUNC_SDC) $(SHIFT_SDC) flow/settings.tcl $(LAYOUT_STEPS) tools/eco_steps.tcl eco/lost_count.tcl,\
		$(ECO_ROUTED).def $(ECO_ROUTED).v $(ECO_LAYOUT_DIR)/5_final.odb $(ECO_LAYOUT_DIR)/chains.txt,\
		$(ECO_LAYOUT_ENV) $(PNR) eco/lost_count.tcl > $(ECO_LAYOUT_DIR)/eco.log 2>&1 \
		|| { tail -20 $(ECO_LAYOUT_DIR)/eco.log; exit 1; })
	$(call stage,eco_gds,$(ECO_ROUTED).def flow/finish.py,$(ECO_ROUTED).gds,\
		$(PYTHON_EXE) flow/finish.py --def $(ECO_ROUTED).def --gds $(ECO_ROUTED).gds > $(ECO_LAYOUT_DIR)/6_gds.log 2>&1 \
		|| { tail -20 $(ECO_LAYOUT_DIR)/6_gds.log; exit 1; })

# The change's netlist against the patched RTL, in two steps as the released
# layout is proved: the patched synthesis against the patched RTL, then the
# change's netlist against that synthesis, register by register. Proved in
# one step, from the RTL with the synthesis's stages as hints, the change's
# netlist ended with no answer after 18 minutes (126 registers unmatched).
# The scan outputs, tied low in synthesis, are taken off both netlists.
SCAN_OUT_OFF = perl -0pe 's/,\s*scan_out\s*\)/)/; s/^(\s*)output\s+(\[\d+:0\]\s*)?scan_out;/$$1wire $$2scan_out;/m'
eco-equiv: eco-layout eco-synth
	$(call equivalence,$(ECO_DIR)/equiv,$(ECO_DIR)/synth/$(TOP).v,$(ECO_RTL),$(ECO_DIR)/synth/stages)
	@mkdir -p $(ECO_DIR)/equiv_layout_in
	$(SCAN_OUT_OFF) $(ECO_DIR)/synth/$(TOP).v > $(ECO_DIR)/equiv_layout_in/synth.v
	$(SCAN_OUT_OFF) $(ECO_ROUTED).v > $(ECO_DIR)/equiv_layout_in/layout.v
	@$(EQUIV_LAYOUT) $(ECO_DIR)/equiv_routed $(ECO_DIR)/equiv_layout_in/synth.v $(ECO_DIR)/equiv_layout_in/layout.v

# CI: the patch applied, and the change's function checks on the patched copy
eco-ci-function: eco-patch
	$(SIGNOFF) run $(ECO_CONFIG) -j 4 --only lock,design,bench --out $(BUILD)/signoff/ci_lost_count

# the patched bench, every run of the change's design description
eco-bench: eco-patch
	$(MAKE) --no-print-directory bench BUILD=$(ECO_DIR) DESIGN=eco/lost_count_design.json

# The own checks of the released layout run on the change's, from its build
# folder, with the four-state check on the patched RTL, the change's
# equivalence, and the abstract's pins and outline against release 1.2's.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_DIR) CHECKED_LAYOUT= CHECKED_GDS=
eco-checks: eco-layout eco-synth
	@failed=""; \
	for check in floorplan-check clock-report scan-shift hold-check cell-mix views-check; do \
		$(ECO_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	XCHECK_RTL=$(abspath $(ECO_DIR))/rtl bash tests/xcheck/run.sh || failed="$$failed xcheck"; \
	$(PYTHON) scripts/check_lef_pins.py --lef $(ECO_DIR)/views/$(TOP).lef --def $(ROUTED).def \
		|| failed="$$failed released_pins"; \
	$(MAKE) --no-print-directory eco-equiv || failed="$$failed equiv"; \
	PYTHON=$(PYTHON) bash tests/own_checks/eco.sh $(ROUTED).def $(ECO_DIR) || failed="$$failed bad_inputs"; \
	if [ -n "$$failed" ]; then echo "eco-checks: failed:$$failed"; exit 1; fi

eco-signoff: eco-checks
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_ARGS)

# the routed layout with the change's cells marked, for runs/
eco-picture: eco-layout
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(ECO_ROUTED)).def IMAGE=$(abspath $(ECO_DIR))/routed.png \
		OUT_DIR=$(abspath $(ECO_LAYOUT_DIR)) $(OPENROAD) -exit flow/picture.tcl
	QT_QPA_PLATFORM=offscreen klayout -z -nc -rx -rd source=$(ECO_ROUTED)_full.png -rd changed=$(ECO_ROUTED).def -rd released=$(ROUTED).def \
		-rd target=runs/$(TOP)_lost_count.png -rd width=900 -r eco/lost_count_picture.py
