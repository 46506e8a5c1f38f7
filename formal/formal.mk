FORMAL_BUILD := build/formal
FORMAL_JOBS ?= 8
FORMAL_SBY = sby -f -j $(FORMAL_JOBS)

FORMAL_RATE = rate_divide rate_multiply carry_save recip_table
FORMAL_MUTATIONS = pack_open_load haar_tag_mid axi_out_load
FORMAL_MUTANT_COPIES = $(foreach mutation,$(FORMAL_MUTATIONS),$(FORMAL_BUILD)/mutants/$(mutation)/mutant.sv $(FORMAL_BUILD)/mutants/$(mutation)_fault/mutant.sv)

# tasks of a proof file, apart from the wrong formulas
formal_tasks = $(shell sed -n '/^\[tasks\]/,/^$$/p' $(1) | grep -v -e '^\[' -e '^$$' -e wrong | cut -d' ' -f1)

# The miter model of a mutant task is proved by ABC's dprove, whose signal correspondence merges the
# registers that are equal in both copies before PDR (task, log).
define formal_dprove
timeout 1800 yosys-abc -c "read_aiger $(FORMAL_BUILD)/mutants/run_$(1)/model/design_aiger.aig; fold; strash; dprove" > $(2) 2>&1; \
echo "$(1): $$(grep -h 'Networks are' $(2))"
endef

.PHONY: formal formal-mutants formal-faults

# rate arithmetic against the specification's formulas
formal:
	mkdir -p $(FORMAL_BUILD)/rate
	for proof in $(FORMAL_RATE); do \
	  $(FORMAL_SBY) --prefix $(FORMAL_BUILD)/rate/$$proof formal/$$proof.sby $$(sed -n '/^\[tasks\]/,/^$$/p' formal/$$proof.sby | grep -v -e '^\[' -e '^$$' -e wrong) || exit 1; \
	done

# each mutated unit against the unmutated one, outside CI
formal-mutants: $(FORMAL_MUTANT_COPIES)
	$(FORMAL_SBY) --prefix $(FORMAL_BUILD)/mutants/run formal/mutants.sby $(foreach mutation,$(FORMAL_MUTATIONS),$(mutation)_model)
	for mutation in $(FORMAL_MUTATIONS); do \
	  log=$(FORMAL_BUILD)/mutants/run_$${mutation}_model/dprove.log; \
	  $(call formal_dprove,$${mutation}_model,$$log); \
	  grep -q "Networks are equivalent" $$log || exit 1; \
	done

# The copy is renamed, so both units can be read into one miter, and a mutation that no longer matches its line stops the build.
$(FORMAL_BUILD)/mutants/%/mutant.sv: formal/%.sed
	mkdir -p $(@D)
	! sed -f $< rtl/mrfc_$(firstword $(subst _, ,$*)).sv | cmp -s - rtl/mrfc_$(firstword $(subst _, ,$*)).sv
	unit=$(firstword $(subst _, ,$*)); \
	sed -f $< -e "s/^module mrfc_$$unit\b/module mrfc_$${unit}_mutant/" rtl/mrfc_$$unit.sv > $@

# every proof must fail on a wrong formula or on a mutation that changes the outputs
formal-faults: $(FORMAL_MUTANT_COPIES)
	mkdir -p $(FORMAL_BUILD)/faults
	for proof in $(FORMAL_RATE); do \
	  $(FORMAL_SBY) --prefix $(FORMAL_BUILD)/faults/$$proof formal/$$proof.sby wrong > /dev/null; \
	  result=$$(cut -d' ' -f1 $(FORMAL_BUILD)/faults/$${proof}_wrong/status); \
	  echo "$$proof wrong: $$result"; \
	  [ "$$result" = FAIL ] || exit 1; \
	done
	$(FORMAL_SBY) --prefix $(FORMAL_BUILD)/mutants/run formal/mutants.sby $(foreach mutation,$(FORMAL_MUTATIONS),$(mutation)_fault)
	for mutation in $(FORMAL_MUTATIONS); do \
	  log=$(FORMAL_BUILD)/faults/$$mutation.log; \
	  $(call formal_dprove,$${mutation}_fault,$$log); \
	  grep -qi "Networks are not equivalent" $$log || exit 1; \
	done
