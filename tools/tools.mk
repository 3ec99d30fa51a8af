# tool commands
empty :=
space := $(empty) $(empty)
comma := ,

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck
SIGNOFF := signoff

THREADS ?= 4
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# four-state and two-state simulators, also read by the test scripts
SIM4 := $(SIM_TOOL) sim
SIM2 := $(SIM_TOOL) verilate
export SIM4 SIM2

# layout runner, one stage script a call, settings from the environment
PNR := $(PNR_TOOL) -threads $(THREADS) -exit
# the layout tool's own commands, behind procedures that the stage scripts call
LAYOUT_STEPS := tools/layout_steps.tcl

# synthesis: $(call synthesize,OUT_DIR,SDC,SOURCES)
synthesize = $(SYNTH_TOOL) tools/synth.tcl $(1) $(LIB_DIR) $(2) $(3)

# the libraries that every netlist may use, slow corner
EQUIV_LIBS = $(wildcard $(foreach flavour,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*.lib*))) \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_256x34,$(LIB_DIR)/$(macro).lib)

# equivalence: $(call equivalence,WORK_DIR,NETLIST,SOURCES,STAGES)
# the checker refuses links and inputs in its own folder, so it runs in the real path of
# WORK_DIR with every input copied one folder below. scan_out is taken off both sides
# because the RTL ties it low and the layout drives it from the chains.
define equivalence
	@echo "equivalence: $(2) against the RTL in $(1)"
	@rm -rf $(1) && mkdir -p $(1)/in
	@$(SYNTH_TOOL) ref --top egress_shaper $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) \
		--remove-port scan_out -o $(1)/in/reference.v $(3) 2> $(1)/reference.log
	@perl -0pe 's/,\s*scan_out\s*\)/)/; s/^(\s*)output\s+(\[\d+:0\]\s*)?scan_out;/$$1wire $$2scan_out;/m' \
		$(2) > $(1)/in/netlist.v
	@cp -r $(4) $(1)/in/stages
	@printf '%s\n' \
		"input_paths: ['in/reference.v', 'in/netlist.v']" \
		"verilog_design1_top: egress_shaper" \
		"verilog_design2_top: egress_shaper" \
		"liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [clk_core, clk_mac, pclk]" \
		"constants: {scan_mode: 0, scan_en: 0}" \
		"control_rule: off" \
		"hints: ['in/stages']" \
		"threads: $(THREADS)" \
		"budget_wall_s: 3600" \
		"report_json: report.json" \
		"log_file: equiv.log" > $(1)/job.yaml
	@cd $$(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status
endef

# a later netlist of the layout against an earlier one, register by register:
# $(EQUIV_LAYOUT) WORK_DIR EARLIER LATER; the own checks read it too
EQUIV_LAYOUT = bash $(abspath tools/equiv_layout.sh) --threads $(THREADS) $(foreach lib,$(EQUIV_LIBS),--lib $(lib))
export EQUIV_LAYOUT


# equivalence of a changed copy of one RTL file with the RTL, at one module's ports
# $(call variant_equivalence,WORK_DIR,TOP,SOURCES,CHANGED_FILE,PERL_EDIT,CONSTANTS,EXPECTED_EXIT)
# The copy is synthesized and the RTL written as the reference. A proof that
# must hold expects exit 0, and its counterpart on a bad input expects 1.
VARIANT_LIBS = $(wildcard $(foreach group,AO INVBUF OA SIMPLE SEQ,$(LIB_DIR)/asap7sc7p5t_$(group)_LVT_SS_nldm_2*.lib*))

define variant_equivalence
	@echo "variant equivalence: $(4) changed, $(2) in $(1)"
	@rm -rf $(1) && mkdir -p $(1)/in $(1)/changed
	@perl -0pe '$(5)' $(4) > $(1)/changed/$(notdir $(4))
	@! cmp -s $(4) $(1)/changed/$(notdir $(4)) || { echo "variant equivalence: the edit changed nothing"; exit 1; }
	@$(SYNTH_TOOL) ref --top $(2) $(foreach lib,$(VARIANT_LIBS),--lib $(lib)) --ignore-assertions \
		-o $(1)/in/reference.v $(3) > $(1)/reference.log 2>&1
	@$(SYNTH_TOOL) tools/variant_synth.tcl $(1)/in $(LIB_DIR) $(2) \
		$(foreach source,$(3),$(if $(filter $(4),$(source)),$(1)/changed/$(notdir $(4)),$(source))) > $(1)/synth.log 2>&1
	@printf '%s\n' \
		"input_paths:" \
		"  - ['in/reference.v', 'in/reference.v.boxes']" \
		"  - ['in/netlist.v', 'in/reference.v.boxes']" \
		"verilog_design1_top: $(2)" \
		"verilog_design2_top: $(2)" \
		"liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(VARIANT_LIBS),'$(lib)'))]" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [clk]" \
		"constants: {$(6)}" \
		"hints: ['in/stages']" \
		"threads: $(THREADS)" \
		"budget_wall_s: 900" \
		"report_json: report.json" \
		"log_file: equiv.log" > $(1)/job.yaml
	@cd $$(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; tail -1 run.log; \
		test $$status -eq $(7) || { echo "variant equivalence: exit $$status, expected $(7)"; exit 1; }
endef

# the admission tracker's hold branch, reached only while scan_en opens its clock gate
ADMISSION_RTL = rtl/es_pkg.sv rtl/es_admission.sv rtl/es_occupancy.sv rtl/es_verdict.sv rtl/es_clock_gate.sv
ADMISSION_LOAD_EDIT = s/^(\s*)end else if \(active\) begin$$/$$1end else begin/m

.PHONY: branch-proofs
branch-proofs:
	$(call variant_equivalence,$(BUILD)/variant/admission_hold,es_admission,$(ADMISSION_RTL),rtl/es_admission.sv,$(ADMISSION_LOAD_EDIT),scan_en: 0,0)
	$(call variant_equivalence,$(BUILD)/variant/admission_hold_scan,es_admission,$(ADMISSION_RTL),rtl/es_admission.sv,$(ADMISSION_LOAD_EDIT),,1)

# the commands above must be installed; nothing in the project installs them
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL) $(SIGNOFF); do \
		command -v $$tool > /dev/null || { echo "tools-check: $$tool is not installed"; exit 1; }; \
	done
	@test -d $(LIB_DIR) || { echo "tools-check: no ASAP7 libraries in $(LIB_DIR)"; exit 1; }
