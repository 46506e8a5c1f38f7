FLOW_BUILD ?= build/flow
CHECKS_BUILD ?= build/checks
FINAL_DEF ?= $(FLOW_BUILD)/final/mrfc.def
FINAL_NETLIST = $(FLOW_BUILD)/final/mrfc.v
FINAL_DB = $(FLOW_BUILD)/final/mrfc.odb
SYNTH_NETLIST = $(FLOW_BUILD)/synth/mrfc.v
XPROP_NETLIST ?= $(SYNTH_NETLIST)
SCAN_RECORD = $(FLOW_BUILD)/scan_chains.tsv
SLVT_LIMIT = 32
CHECK_SECONDS = 300

BENCH_FAULTS_JOBS ?= 4
# core period of the 1.2 GHz grade, from its design file
BENCH_GRADE_PERIOD = $(shell python3 -c 'import json; print(json.load(open("designs/mrfc_1g2.json"))["clocks"][0]["period_ns"])')

.PHONY: checks check-scan check-scan-faults check-xprop check-xprop-faults check-vt check-vt-faults
.PHONY: check-reset-bypass check-reset-bypass-fault check-reset-bypass-netlist check-reset-bypass-netlist-fault
.PHONY: check-bench-faults check-bench-faults-escape check-turnaround-fault bench-grade-period check-bench-grade-period-fault

checks: check-scan check-xprop check-reset-bypass-netlist check-reset-bypass-netlist-fault check-vt

# the kit's cell models cover RVT only, so the L and SL cells, which have the same functions, are renamed
cell_models = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))
macro_models = $(sort $(wildcard sim/fakeram*.sv))
to_rvt = sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)S?L /\1R /'

# netlist simulation set-up (netlist, folder, harness) and run (folder, command)
define netlist_setup
mkdir -p $(2) && $(to_rvt) $(1) > $(2)/mrfc.v && \
printf '%s\n' +incdir+$(2) $(cell_models) $(macro_models) $(2)/mrfc.v $(3) > $(2)/files.f
endef
define netlist_run
( timeout $(CHECK_SECONDS) $(call $(2),$(1)/files.f) > $(1)/sim.log 2>&1; status=$$?; \
  grep -E "^(chain [0-9]|[0-9.]+ ns:|[0-9]+ samples|test_mode [01],|SCAN|XPROP|RESET BYPASS)" $(1)/sim.log || tail -20 $(1)/sim.log; \
  echo "simulation exit status $$status"; exit $$status )
endef

# scan shift through every chain of the final netlist
check-scan: $(FINAL_DEF)
	mkdir -p $(CHECKS_BUILD)/scan
	python3 scripts/scan_trace.py $(FINAL_NETLIST) $(SCAN_RECORD) $(CHECKS_BUILD)/scan/chains.svh
	$(call netlist_setup,$(FINAL_NETLIST),$(CHECKS_BUILD)/scan,tests/scan/mrfc_scan_tb.sv)
	$(call netlist_run,$(CHECKS_BUILD)/scan,scan_sim_command)
	grep -qx "SCAN PASS" $(CHECKS_BUILD)/scan/sim.log

# a flop of chain 2 without scan enable and a clock gate of chain 5 without test enable must both be seen
check-scan-faults: $(FINAL_DEF)
	mkdir -p $(CHECKS_BUILD)/scan_faults
	python3 tests/cases/scan_faults.py $(FINAL_NETLIST) $(SCAN_RECORD) $(CHECKS_BUILD)/scan_faults/faulty.v
	python3 scripts/scan_trace.py $(CHECKS_BUILD)/scan_faults/faulty.v $(SCAN_RECORD) $(CHECKS_BUILD)/scan_faults/chains.svh
	$(call netlist_setup,$(CHECKS_BUILD)/scan_faults/faulty.v,$(CHECKS_BUILD)/scan_faults,tests/scan/mrfc_scan_tb.sv)
	! $(call netlist_run,$(CHECKS_BUILD)/scan_faults,scan_sim_command)
	grep -q "SCAN FAIL" $(CHECKS_BUILD)/scan_faults/sim.log
	grep -Eq "^chain 2: .*, [1-9][0-9]* wrong" $(CHECKS_BUILD)/scan_faults/sim.log
	grep -Eq "^chain 5: .*, [1-9][0-9]* wrong" $(CHECKS_BUILD)/scan_faults/sim.log

# control outputs after both resets, from an unknown start
check-xprop: $(XPROP_NETLIST)
	$(call netlist_setup,$(XPROP_NETLIST),$(CHECKS_BUILD)/xprop,tests/xprop/mrfc_xprop_tb.sv)
	$(call netlist_run,$(CHECKS_BUILD)/xprop,xprop_command)
	grep -qx "XPROP PASS" $(CHECKS_BUILD)/xprop/sim.log

# the registers behind axi_awvalid and irq lose their reset
check-xprop-faults: $(XPROP_NETLIST)
	mkdir -p $(CHECKS_BUILD)/xprop_faults
	python3 tests/cases/xprop_faults.py $(XPROP_NETLIST) $(CHECKS_BUILD)/xprop_faults/faulty.v
	$(call netlist_setup,$(CHECKS_BUILD)/xprop_faults/faulty.v,$(CHECKS_BUILD)/xprop_faults,tests/xprop/mrfc_xprop_tb.sv)
	! $(call netlist_run,$(CHECKS_BUILD)/xprop_faults,xprop_command)
	grep -q "XPROP FAIL" $(CHECKS_BUILD)/xprop_faults/sim.log
	grep -q "axi_awvalid is x" $(CHECKS_BUILD)/xprop_faults/sim.log
	grep -q "irq is x" $(CHECKS_BUILD)/xprop_faults/sim.log

# RTL set-up for the capture-mode reset bench (folder, RTL folder)
reset_bench = tests/reset_bypass/mrfc_reset_bypass_tb.sv
define rtl_setup
mkdir -p $(1) && python3 scripts/unit_resets.py --rtl $(2) $(1)/unit_resets.svh && \
printf '%s\n' +incdir+$(1) $(2)/mrfc_pkg.sv -y $(2) -y sim +libext+.sv $(reset_bench) > $(1)/files.f
endef

# every unit reset register follows its pin at the first edge in capture mode, and is released at the third edge
# with test_mode low
check-reset-bypass:
	$(call rtl_setup,$(CHECKS_BUILD)/reset_bypass,rtl)
	$(call netlist_run,$(CHECKS_BUILD)/reset_bypass,reset_bypass_command)
	grep -q "^RESET BYPASS PASS" $(CHECKS_BUILD)/reset_bypass/sim.log

# without the bypass every release in test mode comes two edges late
define reset_bypass_missing
grep -q "RESET BYPASS FAIL: [0-9]* of [0-9]* checks wrong" $(1)/sim.log
for pulse in "rst_n alone" "frst_n alone" "both pins"; do \
  grep -q "^test_mode 1, $$pulse, release: [0-9]* registers* changed after 3 edges, expected 1$$" $(1)/sim.log || \
  { echo "test_mode 1, $$pulse: no late release"; exit 1; }; \
done
endef

# the same run on a copy of the RTL without the bypass
reset_bypass_fault = $(CHECKS_BUILD)/reset_bypass_fault
check-reset-bypass-fault:
	rm -rf $(reset_bypass_fault) && mkdir -p $(reset_bypass_fault)
	cp -r rtl $(reset_bypass_fault)/rtl
	sed -f tests/cases/reset_bypass_removed.sed rtl/mrfc_reset_sync.sv > $(reset_bypass_fault)/rtl/mrfc_reset_sync.sv
	grep -q "^ *assign rst_sync_n = stage2;$$" $(reset_bypass_fault)/rtl/mrfc_reset_sync.sv
	$(call rtl_setup,$(reset_bypass_fault),$(reset_bypass_fault)/rtl)
	! $(call netlist_run,$(reset_bypass_fault),reset_bypass_command)
	$(call reset_bypass_missing,$(reset_bypass_fault))

# the same bench on the final netlist, with the unit reset registers found by name
reset_bypass_rtl = $(patsubst %/,%,$(dir $(firstword $(RTL_FILES))))
check-reset-bypass-netlist: $(FINAL_DEF)
	$(call netlist_setup,$(FINAL_NETLIST),$(CHECKS_BUILD)/reset_bypass_netlist,$(reset_bench))
	python3 scripts/unit_resets.py --rtl $(reset_bypass_rtl) --netlist $(FINAL_NETLIST) \
	  $(CHECKS_BUILD)/reset_bypass_netlist/unit_resets.svh
	$(call netlist_run,$(CHECKS_BUILD)/reset_bypass_netlist,reset_bypass_command)
	grep -q "^RESET BYPASS PASS" $(CHECKS_BUILD)/reset_bypass_netlist/sim.log

# and on a copy of it in which no cell sees test_mode
reset_bypass_netlist_fault = $(CHECKS_BUILD)/reset_bypass_netlist_fault
check-reset-bypass-netlist-fault: $(FINAL_DEF)
	mkdir -p $(reset_bypass_netlist_fault)
	grep -q "(test_mode)" $(FINAL_NETLIST)
	sed -f tests/cases/reset_bypass_netlist.sed $(FINAL_NETLIST) > $(reset_bypass_netlist_fault)/faulty.v
	! grep -q "(test_mode)" $(reset_bypass_netlist_fault)/faulty.v
	$(call netlist_setup,$(reset_bypass_netlist_fault)/faulty.v,$(reset_bypass_netlist_fault),$(reset_bench))
	python3 scripts/unit_resets.py --rtl $(reset_bypass_rtl) --netlist $(reset_bypass_netlist_fault)/faulty.v \
	  $(reset_bypass_netlist_fault)/unit_resets.svh
	! $(call netlist_run,$(reset_bypass_netlist_fault),reset_bypass_command)
	$(call reset_bypass_missing,$(reset_bypass_netlist_fault))

# SLVT share of the final standard cells, and placed utilization for the record
vt_check = CHECK_NETLIST=$(1) CHECK_DB=$(2) CHECK_SLVT_LIMIT=$(SLVT_LIMIT) $(layout_command) scripts/check_vt.tcl > $(3) 2>&1
check-vt check-vt-faults: private FLOW_THREADS = 4

check-vt: $(FINAL_DEF)
	mkdir -p $(CHECKS_BUILD)/vt
	$(call vt_check,$(FINAL_NETLIST),$(FINAL_DB),$(CHECKS_BUILD)/vt/check.log); status=$$?; \
	  grep -E "^(slvt|utilization|MISS|check_vt)" $(CHECKS_BUILD)/vt/check.log || tail -20 $(CHECKS_BUILD)/vt/check.log; exit $$status
	grep -qx "check_vt: pass" $(CHECKS_BUILD)/vt/check.log

# too many SLVT cells, and a database cut short, must each fail
check-vt-faults: $(FINAL_DEF)
	mkdir -p $(CHECKS_BUILD)/vt_faults
	sed -f tests/cases/vt_faults.sed $(FINAL_NETLIST) > $(CHECKS_BUILD)/vt_faults/faulty.v
	head -c 1000000 $(FINAL_DB) > $(CHECKS_BUILD)/vt_faults/truncated.odb
	! $(call vt_check,$(CHECKS_BUILD)/vt_faults/faulty.v,$(FINAL_DB),$(CHECKS_BUILD)/vt_faults/slvt.log)
	grep "^MISS: SLVT share" $(CHECKS_BUILD)/vt_faults/slvt.log
	! $(call vt_check,$(FINAL_NETLIST),$(CHECKS_BUILD)/vt_faults/truncated.odb,$(CHECKS_BUILD)/vt_faults/database.log)
	! grep -q "^utilization" $(CHECKS_BUILD)/vt_faults/database.log
	tail -2 $(CHECKS_BUILD)/vt_faults/database.log

# every geometry fault of the design review must fail at least one testbench run
check-bench-faults:
	python3 scripts/bench_faults.py -j $(BENCH_FAULTS_JOBS) tests/cases/geometry_faults/*.sed

# a narrowing that no run can see must be reported as escaped, and the check must fail
check-bench-faults-escape:
	mkdir -p build/bench_faults
	set -o pipefail; ! python3 scripts/bench_faults.py -j $(BENCH_FAULTS_JOBS) --out build/bench_faults/escape \
	  tests/cases/geometry_harmless/rate_reserve_top.sed | tee build/bench_faults/escape.log
	grep -q "^unfaulted .* every run passes$$" build/bench_faults/escape.log
	grep -q "^rate_reserve_top .* ESCAPED$$" build/bench_faults/escape.log

# rate loops 3 and 5 cycles longer with TURN_MAX counting from the loop start read no longer turnaround,
# so only the runs that watch the sample port may catch them: the row gap of test=workload, and the refusals past the
# gap that test=rows counts at the end of test=wide; 2 cycles longer is a turnaround of 10, which every run passes
check-turnaround-fault:
	mkdir -p build/bench_faults
	set -o pipefail; python3 scripts/bench_faults.py -j $(BENCH_FAULTS_JOBS) --out build/bench_faults/turnaround \
	  tests/cases/turnaround_faults/*.sed tests/cases/turnaround_harmless/*.sed | tee build/bench_faults/turnaround.log || true
	grep -q "^unfaulted .* every run passes$$" build/bench_faults/turnaround.log
	for case in rate_loop_late3 rate_loop_late; do \
	  grep -Eq "^$$case .* caught by workload \(BENCH FAIL\)(, wide \(BENCH FAIL\))?$$" build/bench_faults/turnaround.log && \
	  grep -q "gap of [0-9]* cycles after the row above" "build/bench_faults/turnaround/$$case/obj/test=workload.log" && \
	  grep -Eq "^FIGURE turnaround_cycles ([0-9]|10)$$" "build/bench_faults/turnaround/$$case/obj/test=workload.log" || \
	  { echo "$$case: not caught by the row gap alone"; exit 1; }; \
	done
	grep -q "^rate_loop_late2 .* ESCAPED$$" build/bench_faults/turnaround.log
	grep -q "^FIGURE turnaround_cycles 10$$" "build/bench_faults/turnaround/rate_loop_late2/obj/test=workload.log"
	grep -q "^FIGURE row_gap_cycles 5$$" "build/bench_faults/turnaround/rate_loop_late2/obj/test=workload.log"

# every testbench run at the core period of the 1.2 GHz grade, on the released RTL
bench-grade-period:
	python3 scripts/run_bench.py --period $(BENCH_GRADE_PERIOD) --out build/bench_grade

# the frst_n release sweep with its old fixed lead waits a negative time at this period, so test=resets must fail
bench_grade_fault = build/bench_grade_fault
check-bench-grade-period-fault:
	rm -rf $(bench_grade_fault) && mkdir -p $(bench_grade_fault)
	cp -r tb $(bench_grade_fault)/tb
	sed -f tests/cases/testbench_faults/release_sweep_lead.sed tb/mrfc_tb.sv > $(bench_grade_fault)/tb/mrfc_tb.sv
	grep -q "response_until - 64'd60" $(bench_grade_fault)/tb/mrfc_tb.sv
	grep -q "#(60.0 \* clk_period + release_ns - 40.0)" $(bench_grade_fault)/tb/mrfc_tb.sv
	set -o pipefail; ! python3 scripts/run_bench.py --period $(BENCH_GRADE_PERIOD) --tb $(bench_grade_fault)/tb \
	  --out $(bench_grade_fault)/obj | tee $(bench_grade_fault)/run.log
	grep -q "^test=resets,seed=3 .* FAIL" $(bench_grade_fault)/run.log
	grep -q "^11 passed, 1 failed$$" $(bench_grade_fault)/run.log
	grep -q "Missed a time slot" "$(bench_grade_fault)/obj/test=resets,seed=3.log"
