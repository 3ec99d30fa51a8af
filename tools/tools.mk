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


# the commands above must be installed; nothing in the project installs them
.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(SIM_TOOL) $(EQUIV_TOOL) $(SIGNOFF); do \
		command -v $$tool > /dev/null || { echo "tools-check: $$tool is not installed"; exit 1; }; \
	done
	@test -d $(LIB_DIR) || { echo "tools-check: no ASAP7 libraries in $(LIB_DIR)"; exit 1; }
