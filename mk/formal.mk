# Formal check of the partition's surviving mutant, included from the Makefile
BUILD ?= $(CURDIR)/build
FORMAL_WORK := $(BUILD)/formal
FORMAL_JOB := tests/formal/beq_part_mutant.sby
MUTANT_CASES := tests/cases/part_mutant
MUTANT_SURVIVOR := beat_valid_in_reset
MUTANT_PROOF_TIME_LIMIT := 1200
# The partition's sources: the frozen RTL, or the ECO revision's copy for mutant-proof-eco
MUTANT_RTL ?= rtl

.PHONY: mutant-proof mutant-proof-bad mutant-proof-eco

# The mutant's copy of beq_part.sv under its own module name, which the case's sed script must change
# $(1) is the work folder and $(2) the case.
define mutant_source
	rm -rf $(1)
	mkdir -p $(1)
	sed 's/^module beq_part #/module beq_part_mutant #/' $(MUTANT_RTL)/beq_part.sv > $(1)/renamed.sv
	grep -q '^module beq_part_mutant #' $(1)/renamed.sv || \
		{ echo "mutant proof: no module line to rename in $(MUTANT_RTL)/beq_part.sv"; exit 1; }
	sed -f $(MUTANT_CASES)/$(2).sed $(1)/renamed.sv > $(1)/beq_part_mutant.sv
	! cmp -s $(1)/renamed.sv $(1)/beq_part_mutant.sv || \
		{ echo "mutant proof: $(2).sed changes nothing in $(MUTANT_RTL)/beq_part.sv"; exit 1; }
endef

# One task of the miter, bmc or prove. Its exit status goes to $(1)/$(2).rc and its log to $(1)/$(2).log.
define mutant_task
	BEQ_MUTANT=$(1)/beq_part_mutant.sv BEQ_RTL=$(abspath $(MUTANT_RTL)) timeout $(MUTANT_PROOF_TIME_LIMIT) \
		sby -f --prefix $(1)/run $(FORMAL_JOB) $(2) > $(1)/$(2).log 2>&1; echo $$? > $(1)/$(2).rc
	grep "summary: \(engine\|Elapsed clock\|  failed\)\|DONE" $(1)/$(2).log || true
endef

# A task passes only with exit status 0 and PASS in its status file. A time-out, an error or an undecided
# proof leaves one of them otherwise.
define mutant_pass
	test "$$(cat $(1)/$(2).rc)" = 0 || { echo "mutant proof: $(2) ended with status $$(cat $(1)/$(2).rc)"; exit 1; }
	grep -q "^PASS" $(1)/run_$(2)/status || { echo "mutant proof: $(2) did not pass"; exit 1; }
endef

# The bounded check from reset, then the proof
mutant-proof:
	$(call mutant_source,$(FORMAL_WORK)/$(MUTANT_SURVIVOR),$(MUTANT_SURVIVOR))
	$(call mutant_task,$(FORMAL_WORK)/$(MUTANT_SURVIVOR),bmc)
	$(call mutant_pass,$(FORMAL_WORK)/$(MUTANT_SURVIVOR),bmc)
	$(call mutant_task,$(FORMAL_WORK)/$(MUTANT_SURVIVOR),prove)
	$(call mutant_pass,$(FORMAL_WORK)/$(MUTANT_SURVIVOR),prove)
	@echo "mutant-proof: PASS, the miter shows no difference of $(MUTANT_SURVIVOR) from beq_part ($(MUTANT_RTL))"

# The same survivor in the ECO revision's partition, whose whole sign-off run leaves it too
mutant-proof-eco: eco-rtl
	$(MAKE) mutant-proof MUTANT_RTL=$(ECO_WORK)/rtl FORMAL_WORK=$(FORMAL_WORK)/eco

# Two observable mutants, each of which the bounded check must fail with a trace
define mutant_fail
	$(call mutant_source,$(FORMAL_WORK)/$(1),$(1))
	$(call mutant_task,$(FORMAL_WORK)/$(1),bmc)
	test "$$(cat $(FORMAL_WORK)/$(1)/bmc.rc)" = 2 || \
		{ echo "mutant-proof-bad: $(1) ended with status $$(cat $(FORMAL_WORK)/$(1)/bmc.rc), not a failed assertion"; exit 1; }
	grep -q "^FAIL" $(FORMAL_WORK)/$(1)/run_bmc/status
	grep -q "summary:   failed assertion beq_part_miter" $(FORMAL_WORK)/$(1)/bmc.log
	test -s $(FORMAL_WORK)/$(1)/run_bmc/engine_0/trace.vcd
endef

mutant-proof-bad:
	$(call mutant_fail,bank_select_kept)
	$(call mutant_fail,weights_select_early)
	@echo "mutant-proof-bad: PASS, the miter found a trace for both observable mutants"
