# ECO 1: the released RTL and testbench with the ECO's patches applied to copies in the build folder.
# The copy is remade whenever a released file or a patch changes, and a patch that no longer applies exactly stops it.
ECO1_SOURCE ?= build/eco1/source
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_tb.patch
ECO1_RELEASED := $(sort $(wildcard rtl/*.sv) $(wildcard tb/*.sv) tb/files.f)
ECO1_RTL := $(ECO1_SOURCE)/rtl/mrfc_pkg.sv $(filter-out %/mrfc_pkg.sv,$(addprefix $(ECO1_SOURCE)/,$(sort $(wildcard rtl/*.sv))))

.PHONY: eco1-source check-eco1-patch-fault check-eco1-bench-faults

eco1-source: $(ECO1_SOURCE)/applied

build/eco1/source.inputs: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO1_RELEASED) $(ECO1_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO1_SOURCE)/applied: build/eco1/source.inputs
	rm -rf $(ECO1_SOURCE) && mkdir -p $(ECO1_SOURCE)
	cp -r rtl tb $(ECO1_SOURCE)/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 -d $(ECO1_SOURCE) --fuzz=0 --no-backup-if-mismatch --reject-file=- -s < $$patch || \
	    { echo "$$patch does not apply to the released files"; exit 1; }; done
	touch $@

$(filter-out $(ECO1_SOURCE)/applied,$(ECO1_RTL)): $(ECO1_SOURCE)/applied

# a released file changed inside a patch's context must stop the copy
check-eco1-patch-fault:
	rm -rf build/eco1/patch_fault && mkdir -p build/eco1/patch_fault
	cp -r rtl tb build/eco1/patch_fault/
	sed -i 's/assign axi_awcache = 4.d3;/assign axi_awcache = 4'"'"'d2;/' build/eco1/patch_fault/rtl/mrfc_axi.sv
	! patch -p1 -d build/eco1/patch_fault --fuzz=0 --no-backup-if-mismatch --reject-file=- -s \
	  < eco/eco1_rtl.patch > build/eco1/patch_fault.log 2>&1
	grep "FAILED" build/eco1/patch_fault.log

# each fault of the ECO's logic must fail a run of the patched testbench (the escaping case in
# tests/cases/eco1_harmless says why no run can see it)
check-eco1-bench-faults: $(ECO1_SOURCE)/applied
	python3 scripts/bench_faults.py -j $(BENCH_FAULTS_JOBS) --design designs/mrfc_eco1.json --source $(ECO1_SOURCE) \
	  --out build/eco1/bench_faults tests/cases/eco1_faults/*.sed

# ECO 2: the released files with the patches of ECO 1 and then those of ECO 2, in this order
ECO2_SOURCE ?= build/eco2/source
ECO2_PATCHES := $(ECO1_PATCHES) eco/eco2_rtl.patch eco/eco2_tb.patch
ECO2_RTL := $(ECO2_SOURCE)/rtl/mrfc_pkg.sv $(filter-out %/mrfc_pkg.sv,$(addprefix $(ECO2_SOURCE)/,$(sort $(wildcard rtl/*.sv))))

.PHONY: eco2-source check-eco2-patch-fault

eco2-source: $(ECO2_SOURCE)/applied

build/eco2/source.inputs: FORCE
	@mkdir -p $(@D)
	@for patch in $(ECO2_PATCHES); do test -f $$patch || { echo "$$patch is missing"; exit 1; }; done
	@sha256sum $(ECO1_RELEASED) $(ECO2_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO2_SOURCE)/applied: build/eco2/source.inputs
	rm -rf $(ECO2_SOURCE) && mkdir -p $(ECO2_SOURCE)
	cp -r rtl tb $(ECO2_SOURCE)/
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 -d $(ECO2_SOURCE) --fuzz=0 --no-backup-if-mismatch --reject-file=- -s < $$patch || \
	    { echo "$$patch does not apply to the files patched before it"; exit 1; }; done
	touch $@

$(filter-out $(ECO2_SOURCE)/applied,$(ECO2_RTL)): $(ECO2_SOURCE)/applied

# a line of ECO 1's copy changed inside the ECO 2 patch's context must stop the copy
check-eco2-patch-fault:
	rm -rf build/eco2/patch_fault && mkdir -p build/eco2/patch_fault
	cp -r rtl tb build/eco2/patch_fault/
	for patch in $(ECO1_PATCHES); do \
	  patch -p1 -d build/eco2/patch_fault --fuzz=0 --no-backup-if-mismatch --reject-file=- -s < $$patch || exit 1; done
	patch -p1 -d build/eco2/patch_fault --dry-run --fuzz=0 -s < eco/eco2_rtl.patch
	sed -i 's/assign axi_awprot = 3.d0;/assign axi_awprot = 3'"'"'d4;/' build/eco2/patch_fault/rtl/mrfc_axi.sv
	! patch -p1 -d build/eco2/patch_fault --fuzz=0 --no-backup-if-mismatch --reject-file=- -s \
	  < eco/eco2_rtl.patch > build/eco2/patch_fault.log 2>&1
	grep "FAILED" build/eco2/patch_fault.log

# each fault of ECO 2's logic must fail a run of the patched testbench
ECO2_BENCH_FAULTS ?= build/eco2/bench_faults
BENCH_FAULTS_THREADS ?= 2

.PHONY: check-eco2-bench-faults

check-eco2-bench-faults: $(ECO2_SOURCE)/applied
	python3 scripts/bench_faults.py -j $(BENCH_FAULTS_JOBS) --threads $(BENCH_FAULTS_THREADS) --design designs/mrfc_eco2.json \
	  --source $(ECO2_SOURCE) --out $(ECO2_BENCH_FAULTS) tests/cases/eco2_faults/*.sed
