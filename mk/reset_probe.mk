# Reset probe of the config FIFOs, included from the Makefile
BUILD ?= $(CURDIR)/build
PROBE_WORK := $(BUILD)/reset_probe
PROBE_BAD_SYNC := tests/cases/reset_probe/beq_rst_sync_unheld.sv
PROBE_TIME_LIMIT := 600

.PHONY: reset-probe reset-probe-bad

# Build of the bench under the probe, with the sign-off's Verilator options
# $(1) is the build folder and $(2) the file that stands for rtl/beq_rst_sync.sv.
define probe_build
	rm -rf $(1)
	mkdir -p $(1)
	files=$$(jq -r '.files[]' design.json | sed 's|^rtl/beq_rst_sync.sv$$|$(2)|') && \
	echo "$$files" | grep -qx '$(2)' && \
	verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir $(1)/obj --cc --main --exe --prefix Vbench \
		--top-module beq_fifo_probe -o bench --x-initial unique --x-assign unique --output-groups 4 -Itb -Irtl -I. \
		tests/reset_probe/cells.sv sim/fakeram_256x64.v $$files tb/beq_model_pkg.sv tb/beq_slice_tb.sv \
		tests/reset_probe/beq_fifo_probe.sv > $(1)/build.log 2>&1 || \
		{ tail -20 $(1)/build.log; echo "reset probe: the Verilator build failed (see $(1)/build.log)"; exit 1; }
	$(MAKE) -s -C $(1)/obj -f Vbench.mk -j 2 OPT_FAST=-O1 OPT_GLOBAL=-O1 > $(1)/compile.log 2>&1 || \
		{ tail -20 $(1)/compile.log; echo "reset probe: the compile failed (see $(1)/compile.log)"; exit 1; }
	test -x $(1)/obj/bench
endef

# Run of reset_phase from the repository root, since the bench reads tests/cases from there
define probe_run
	period=$$(jq -r '.clocks[] | select(.port == "core_clk") | .period_ns // empty' design.json) && test -n "$$period" && \
	timeout $(PROBE_TIME_LIMIT) $(1)/obj/bench +verilator+seed+1 +test=reset_phase +period_ns=$$period \
		> $(1)/run.log 2>&1; \
	status=$$?; \
	grep "^PROBE\|^BENCH\|^reset_phase:\|^timing fault" $(1)/run.log | head -40; \
	test $$status -eq 0 || { echo "reset probe: the run ended with status $$status (see $(1)/run.log)"; exit 1; }
endef

reset-probe:
	$(call probe_build,$(PROBE_WORK)/good,rtl/beq_rst_sync.sv)
	$(call probe_run,$(PROBE_WORK)/good)
	grep -q "^BENCH PASS$$" $(PROBE_WORK)/good/run.log
	grep -q "^PROBE PASS$$" $(PROBE_WORK)/good/run.log
	grep -Eq "^PROBE [1-9][0-9]* changes, 0 between edges$$" $(PROBE_WORK)/good/run.log
	! grep -q "FAIL" $(PROBE_WORK)/good/run.log
	@echo "reset-probe: PASS"

# The synchronizer without its held flops must fail the probe for changes between edges.
reset-probe-bad:
	$(call probe_build,$(PROBE_WORK)/bad,$(PROBE_BAD_SYNC))
	$(call probe_run,$(PROBE_WORK)/bad)
	grep -q "^PROBE FAIL changes between edges$$" $(PROBE_WORK)/bad/run.log
	grep -Eq "^PROBE [0-9]+ changes, [1-9][0-9]* between edges$$" $(PROBE_WORK)/bad/run.log
	@echo "reset-probe-bad: PASS, the probe failed the unheld synchronizer"
