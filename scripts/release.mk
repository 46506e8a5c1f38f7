# hashes of the released netlist and layout; a change that moves either must be signed off again
RELEASE_HASHES = runs/release.sha256
HASH_BUILD ?= $(FLOW_BUILD)

.PHONY: check-release-netlist check-release-layout check-release-faults

define release_hash_check
set -o pipefail; line=$$(grep -E '^[0-9a-f]{64}  $(1)$$' $(RELEASE_HASHES)) || \
  { echo "MISS: $(RELEASE_HASHES) has no hash of $(1)"; exit 1; }; \
echo "$$line" | (cd $(2) && sha256sum --strict -c -) || \
  { echo "MISS: $(2)/$(1) differs from the release"; exit 1; }
endef

check-release-netlist: $(FLOW_BUILD)/synth/mrfc.v
	@$(call release_hash_check,synth/mrfc.v,$(HASH_BUILD))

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
