FLOW_THREADS ?= 8

# SYNTH_SDC and SYNTH_DEFINES come from the flow settings of each level
synth_command = SYNTH_DEFINES="$(SYNTH_DEFINES)" gatesyn tools/synth.tcl $(FLOW_BUILD)/synth $(SYNTH_SDC) $(RTL_FILES)
layout_command = laypnr -threads $(FLOW_THREADS) -exit

equiv_libs = $(sort $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*) \
  $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*)) \
  $(foreach macro,fakeram7_64x256 fakeram_256x64 fakeram7_256x32,$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
equiv_dir = $(realpath $(FLOW_BUILD))/equiv

# the scan outputs are rewired in the layout, so they leave the reference; scan_en holds the functional mode
reference_command = gatesyn ref --top mrfc $(addprefix --lib ,$(equiv_libs)) $(addprefix -D ,$(SYNTH_DEFINES)) --remove-port scan_out \
  --findings $(equiv_dir)/ref/findings.txt -o $(equiv_dir)/ref/mrfc.v $(RTL_FILES)
define equiv_job
input_paths:
  - ['ref/mrfc.v', 'ref/mrfc.v.boxes']
  - ['net/mrfc.v', 'ref/mrfc.v.boxes']
verilog_design1_top: mrfc
verilog_design2_top: mrfc
liberty_files: ['$(subst $(eval) ,'$(comma) ',$(strip $(equiv_libs)))']
mode: replace
golden_x: free
coarse_cells: true
clock: [clk, fclk]
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, frst_n: 0}
reset_cycles: 40
hints: ['st']
budget_wall_s: 3600
threads: $(FLOW_THREADS)
report_json: report.json
endef
comma = ,
export equiv_job
equiv_command = cd $(equiv_dir) && printf '%s\n' "$$equiv_job" > job.yaml && eqcheck --config job.yaml

# zero-delay netlist simulation in four states, on the file list that the caller gives
netlist_sim = poppy sim -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4 --seed 1
scan_sim_command = $(netlist_sim) -f $(1) --top mrfc_scan_tb
xprop_command = $(netlist_sim) -f $(1) --top mrfc_xprop_tb
# capture-mode resets, on the RTL or a netlist
reset_bypass_command = $(netlist_sim) -f $(1) --top mrfc_reset_bypass_tb

# bus plan and hand-off views, one corner loaded in each session
HANDOFF_THREADS ?= 4
handoff_command = laypnr -threads $(HANDOFF_THREADS) -exit

# commands that the checks and the flow run; the guard is there because the Makefile and flow.mk both include this file
required_tools = signoff gatesyn laypnr eqcheck poppy verilator openroad sby yosys yosys-abc z3

ifndef tools_check_defined
tools_check_defined = 1
.PHONY: check-tools
check-tools:
	@missing=""; for command in $(required_tools); do command -v $$command >/dev/null 2>&1 || missing="$$missing $$command"; done; \
	if [ -n "$$missing" ]; then echo "missing tools:$$missing"; exit 1; fi; echo "tools found: $(required_tools)"
endif
