# hashes of the released netlist, placed and final layout; a change that moves any must be signed off again
RELEASE_HASHES = runs/release.sha256
HASH_BUILD ?= $(FLOW_BUILD)

.PHONY: check-release-netlist check-release-placed check-release-layout check-release-faults check-release-placed-fault

define release_hash_check
set -o pipefail; line=$$(grep -E '^[0-9a-f]{64}  $(1)$$' $(RELEASE_HASHES)) || \
  { echo "MISS: $(RELEASE_HASHES) has no hash of $(1)"; exit 1; }; \
echo "$$line" | (cd $(2) && sha256sum --strict -c -) || \
  { echo "MISS: $(2)/$(1) differs from the release"; exit 1; }
endef

check-release-netlist: $(FLOW_BUILD)/synth/mrfc.v
	@$(call release_hash_check,synth/mrfc.v,$(HASH_BUILD))

# the placed layout, which CI builds, so that a change to a shared flow script shows before the whole run
check-release-placed: $(PLACED_DEF)
	@$(call release_hash_check,place.def,$(HASH_BUILD))

check-release-layout: $(FINAL_DEF)
	@$(call release_hash_check,final/mrfc.def,$(HASH_BUILD))

# the check must fail on a netlist with one changed character and on a missing layout
check-release-faults: $(FLOW_BUILD)/synth/mrfc.v
	rm -rf $(FLOW_BUILD)/release_faults && mkdir -p $(FLOW_BUILD)/release_faults/synth
	sed '0,/ mrfc(/s// mrfd(/' $(FLOW_BUILD)/synth/mrfc.v > $(FLOW_BUILD)/release_faults/synth/mrfc.v
	! $(MAKE) -s --no-print-directory check-release-netlist HASH_BUILD=$(FLOW_BUILD)/release_faults \
	  > $(FLOW_BUILD)/release_faults/netlist.log 2>&1
	grep -q "MISS: .*synth/mrfc.v differs from the release" $(FLOW_BUILD)/release_faults/netlist.log
	! $(MAKE) -s --no-print-directory check-release-layout HASH_BUILD=$(FLOW_BUILD)/release_faults \
	  FINAL_DEF=$(FLOW_BUILD)/release_faults/synth/mrfc.v > $(FLOW_BUILD)/release_faults/layout.log 2>&1
	grep -q "MISS: .*final/mrfc.def differs from the release" $(FLOW_BUILD)/release_faults/layout.log
	@echo "the release hash check failed on the changed netlist and on the missing layout"

# the placed check must fail on a grid change that reaches mrfc: the shared grid script with its M8 pairs
# widened, run from the floorplan on into a folder of its own
grid_fault = $(FLOW_BUILD)/grid_fault

check-release-placed-fault: $(FLOW_BUILD)/place.odb
	rm -rf $(grid_fault) && mkdir -p $(grid_fault)
	cp -rp $(FLOW_BUILD)/synth $(FLOW_BUILD)/synth.inputs $(grid_fault)/
	sed 's/^bump_straps M8 1.8 1.2 /bump_straps M8 2.0 0.6 /' flow/pdn.tcl > $(grid_fault)/pdn.tcl
	! cmp -s flow/pdn.tcl $(grid_fault)/pdn.tcl
	$(MAKE) -s --no-print-directory place FLOW_BUILD=$(grid_fault) STAGE_SCRIPT_pdn=$(grid_fault)/pdn.tcl > $(grid_fault)/flow.log 2>&1 || \
	  { tail -20 $(grid_fault)/flow.log; exit 1; }
	! $(MAKE) -s --no-print-directory check-release-placed HASH_BUILD=$(grid_fault) PLACED_DEF=$(grid_fault)/place.def \
	  > $(grid_fault)/check.log 2>&1
	grep -q "MISS: .*place.def differs from the release" $(grid_fault)/check.log
	@echo "the placed-layout hash check failed on the widened M8 pairs of the shared grid"

# the testbench locked at Release 1.0.2, which judges every level; the check must fail on a changed
# bench file, on a bench file that the lock does not list and on a changed bench section
BENCH_LOCK = runs/bench.sha256
bench_lock_faults = build/bench_lock_faults

.PHONY: check-bench-lock check-bench-lock-faults

check-bench-lock:
	python3 scripts/check_bench_lock.py $(BENCH_LOCK)

check-bench-lock-faults:
	rm -rf $(bench_lock_faults) && mkdir -p $(bench_lock_faults)
	for fault in changed added section; do \
	  mkdir -p $(bench_lock_faults)/$$fault/designs && cp -r tb $(bench_lock_faults)/$$fault/ && \
	  cp design.json $(bench_lock_faults)/$$fault/ && cp designs/mrfc_1g2.json $(bench_lock_faults)/$$fault/designs/ || exit 1; \
	done
	sed -i '0,/ROW_GAP_CYCLES = 4/s//ROW_GAP_CYCLES = 5/' $(bench_lock_faults)/changed/tb/mrfc_tb.sv
	cp tb/mrfc_tb_pass.sv $(bench_lock_faults)/added/tb/mrfc_tb_extra.sv
	sed -i 's/"+test=resets +seed=3"/"+test=resets +seed=4"/' $(bench_lock_faults)/section/designs/mrfc_1g2.json
	! python3 scripts/check_bench_lock.py $(BENCH_LOCK) --root $(bench_lock_faults)/changed > $(bench_lock_faults)/changed.log
	grep -q "^MISS: tb/mrfc_tb.sv differs" $(bench_lock_faults)/changed.log
	! python3 scripts/check_bench_lock.py $(BENCH_LOCK) --root $(bench_lock_faults)/added > $(bench_lock_faults)/added.log
	grep -q "^MISS: tb/mrfc_tb_extra.sv is not in the lock" $(bench_lock_faults)/added.log
	! python3 scripts/check_bench_lock.py $(BENCH_LOCK) --root $(bench_lock_faults)/section > $(bench_lock_faults)/section.log
	grep -q "^MISS: designs/mrfc_1g2.json:bench differs" $(bench_lock_faults)/section.log
	@echo "the bench lock check failed on a changed file, an added file and a changed bench section"
