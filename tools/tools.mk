# synthesis, layout and equivalence tools, described in tools/README.rst

SYNTH ?= gatesyn
PNR ?= laypnr
EQUIV ?= eqcheck
TOOL_THREADS ?= 8

TOP ?= peridot_mlse
KIT_REF = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS = $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_SDC ?= constraints/peridot_mlse_func.sdc constraints/peridot_mlse_crossings.sdc

# synthesis
SYNTH_DIR = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(TOP).v

$(SYNTH_NETLIST): tools/synth.tcl design.json $(RTL_FILES) $(SYNTH_SDC)
	mkdir -p $(SYNTH_DIR)
	$(SYNTH) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(TOOL_THREADS) "$(SYNTH_SDC)" $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/units.txt

.PHONY: synth
synth: $(SYNTH_NETLIST)

# layout: stage scripts run as $(PNR_RUN) flow/STAGE.tcl
PNR_RUN = $(PNR) -exit -threads $(TOOL_THREADS)

comma := ,
space := $(subst x, ,x)

# equivalence of the synthesized netlist with the rtl, in a real folder with the inputs one level below.
# An x, an undriven net or a parallel case in the rtl lets the netlist take any value there.
# EQUIV_FUNCTION_MODE holds scan_en and scan_mode low, for a reference rtl whose registers have no
# clock gate that scan_en opens.
EQUIV_DIR = $(realpath build)/synth/equiv
EQUIV_FUNCTION_MODE ?=

.PHONY: equiv
equiv: $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(TOP) --all-boxes $(addprefix --lib ,$(SLOW_LIBS)) -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/ref.found $(RTL_FILES) \
		> $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	cp $(SYNTH_NETLIST) $(EQUIV_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: $(TOP)" \
		"verilog_design2_top: $(TOP)" \
		"liberty_files: ['$(subst $(space),'$(comma) ',$(strip $(SLOW_LIBS)))']" \
		"mode: replace" \
		"golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/in/ref.found && echo dont_care || echo free)" \
		"coarse_cells: true" \
		"clock: [clk, apb_pclk]" \
		"reset: {rst_n: 0, apb_presetn: 0}" \
		"reset_cycles: 4" \
		$(if $(EQUIV_FUNCTION_MODE),"constants: {scan_en: 0$(comma) scan_mode: 0}" "trace_vcd: difference.vcd") \
		"control_rule: off" \
		"hints: ['in/stages']" \
		"threads: $(TOOL_THREADS)" \
		"budget_wall_s: 3600" \
		"report_json: report.json" \
		"log_file: equiv.log" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV) --config job.yaml

# equivalence of the layout's last netlist with the rtl, in function mode: scan_en and scan_mode
# held at 0, and the scan outputs, which the rtl ties low, taken off both designs
LAYOUT_NETLIST ?= build/flow/final.v
LAYOUT_RTL_FILES ?= $(RTL_FILES)
LAYOUT_HINTS ?= $(SYNTH_DIR)/stages
EQUIV_LAYOUT_DIR ?= $(realpath build)/equiv_layout

.PHONY: equiv-layout
equiv-layout: $(LAYOUT_NETLIST)
	rm -rf $(EQUIV_LAYOUT_DIR)
	mkdir -p $(EQUIV_LAYOUT_DIR)/in
	$(SYNTH) ref --top $(TOP) --all-boxes --remove-port scan_out $(addprefix --lib ,$(SLOW_LIBS)) -o $(EQUIV_LAYOUT_DIR)/in/ref.v \
		--findings $(EQUIV_LAYOUT_DIR)/in/ref.found $(LAYOUT_RTL_FILES) > $(EQUIV_LAYOUT_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_LAYOUT_DIR)/ref.log; exit 1; }
	python3 -c 'import re,sys; s=open(sys.argv[1]).read(); s=re.sub(r"^\s*scan_out,\n", "", s, count=1, flags=re.M); s=s.replace("output [7:0] scan_out;", "wire [7:0] scan_out;", 1); open(sys.argv[2], "w").write(s)' \
		$(LAYOUT_NETLIST) $(EQUIV_LAYOUT_DIR)/in/net.v
	cp -r $(LAYOUT_HINTS) $(EQUIV_LAYOUT_DIR)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: $(TOP)" \
		"verilog_design2_top: $(TOP)" \
		"liberty_files: ['$(subst $(space),'$(comma) ',$(strip $(SLOW_LIBS)))']" \
		"mode: replace" \
		"golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_LAYOUT_DIR)/in/ref.found && echo dont_care || echo free)" \
		"coarse_cells: true" \
		"clock: [clk, apb_pclk]" \
		"reset: {rst_n: 0, apb_presetn: 0}" \
		"reset_cycles: 4" \
		"constants: {scan_en: 0, scan_mode: 0}" \
		"control_rule: off" \
		"hints: ['in/stages']" \
		"threads: $(TOOL_THREADS)" \
		"budget_wall_s: 3600" \
		"report_json: report.json" \
		"log_file: equiv.log" > $(EQUIV_LAYOUT_DIR)/job.yaml
	cd $(EQUIV_LAYOUT_DIR) && $(EQUIV) --config job.yaml

# metal-only respin: synthesis of the patched rtl for sign-off, and equivalence of the respin's netlist
# with that rtl in two proofs. The checker finds no partner for spare flops that now hold rtl registers
# when it starts from the rtl (no answer after 3,100 s), so the patched synthesis is proved equal to the
# rtl, and the respin netlist equal to that synthesis, register by register in function mode.
RESPIN_RTL_DIR ?= build/respin/rtl
RESPIN_RTL_FILES = $(addprefix $(RESPIN_RTL_DIR)/,$(notdir $(RTL_FILES)))
RESPIN_SYNTH_DIR ?= build/respin/synth
RESPIN_NETLIST ?= build/respin/flow/final.v
EQUIV_RESPIN_DIR ?= $(realpath build)/respin/equiv

$(RESPIN_SYNTH_DIR)/$(TOP).v: tools/synth.tcl $(RESPIN_RTL_FILES) $(SYNTH_SDC)
	mkdir -p $(RESPIN_SYNTH_DIR)
	$(SYNTH) --run-record $(RESPIN_SYNTH_DIR)/run.json tools/synth.tcl $(RESPIN_SYNTH_DIR) $(TOOL_THREADS) "$(SYNTH_SDC)" $(RESPIN_RTL_FILES) \
		> $(RESPIN_SYNTH_DIR)/synth.log 2>&1 || { tail -40 $(RESPIN_SYNTH_DIR)/synth.log; exit 1; }

.PHONY: respin-synth equiv-respin
respin-synth: $(RESPIN_SYNTH_DIR)/$(TOP).v

equiv-respin: $(RESPIN_NETLIST) $(RESPIN_SYNTH_DIR)/$(TOP).v
	$(MAKE) --no-print-directory -o $(RESPIN_SYNTH_DIR)/$(TOP).v equiv SYNTH_DIR=$(RESPIN_SYNTH_DIR) \
		RTL_FILES="$(RESPIN_RTL_FILES)" EQUIV_DIR=$(EQUIV_RESPIN_DIR)/synthesis
	rm -rf $(EQUIV_RESPIN_DIR)/layout
	mkdir -p $(EQUIV_RESPIN_DIR)/layout/in
	for design in synthesis layout; do \
	  netlist=$$([ $$design = synthesis ] && echo $(RESPIN_SYNTH_DIR)/$(TOP).v || echo $(RESPIN_NETLIST)); \
	  python3 -c 'import re,sys; s=open(sys.argv[1]).read(); s=re.sub(r", scan_out\);", ");", s, count=1); s=re.sub(r"^\s*scan_out,\n", "", s, count=1, flags=re.M); s=s.replace("output [7:0] scan_out;", "wire [7:0] scan_out;", 1); open(sys.argv[2], "w").write(s)' \
	    $$netlist $(EQUIV_RESPIN_DIR)/layout/in/$$design.v; \
	done
	cp $(EQUIV_RESPIN_DIR)/synthesis/in/ref.v.boxes $(EQUIV_RESPIN_DIR)/layout/in/
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/synthesis.v', 'in/ref.v.boxes']" \
		"  - ['in/layout.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: $(TOP)" \
		"verilog_design2_top: $(TOP)" \
		"liberty_files: ['$(subst $(space),'$(comma) ',$(strip $(SLOW_LIBS)))']" \
		"mode: replace" \
		"clock: [clk, apb_pclk]" \
		"reset: {rst_n: 0, apb_presetn: 0}" \
		"reset_cycles: 4" \
		"constants: {scan_en: 0, scan_mode: 0}" \
		"control_rule: off" \
		"threads: $(TOOL_THREADS)" \
		"budget_wall_s: 3600" \
		"report_json: report.json" \
		"log_file: equiv.log" > $(EQUIV_RESPIN_DIR)/layout/job.yaml
	cd $(EQUIV_RESPIN_DIR)/layout && $(EQUIV) --config job.yaml
