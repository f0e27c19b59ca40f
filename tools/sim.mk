# testbench builds and runs in Verilator and Poppy

SIM_JOBS ?= 3
# REVISION=2 runs the benches on the patched copy of the sources, with its own cases
REVISION ?= 1
SIM_SOURCE = $(if $(filter 2,$(REVISION)),build/eco/src/)
SIM_DIR ?= build/bench$(if $(SIM_SOURCE),/eco)
SIM_PERIOD_NS ?= 0.709
SIM_SEED ?= 1
SIM_RANDOM_SEEDS ?= 1 2 3

VERILATOR ?= verilator
POPPY ?= poppy

SIM_RTL = $(SIM_SOURCE)rtl/dpd_pkg.sv $(filter-out $(SIM_SOURCE)rtl/dpd_pkg.sv,$(sort $(wildcard $(SIM_SOURCE)rtl/*.sv)))
SIM_MODELS = $(sort $(wildcard $(SIM_SOURCE)tb/models/*.v))
TOP_BENCH = $(addprefix $(SIM_SOURCE)tb/,dpd_bench_pkg.sv passthrough_checker.sv alphecca_dpd_tb.sv)
CHANNEL_BENCH = $(SIM_SOURCE)tb/dpd_channel_tb.sv
SIM_CASES = $(if $(SIM_SOURCE),+cases=$(SIM_SOURCE)tests/cases/$(1))

# runs, named after their case unless TOP_TEST_run says otherwise
TOP_RUNS ?= top_workload top_resets reset_values top_hops top_ring top_overrun top_iteration top_rounding top_corners \
  top_packets top_packets_backpressure top_test_mode
CHANNEL_RUNS ?= ch_workload ch_datapath ch_nco ch_coefficients ch_ring ch_collision ch_readback ch_reset
# revision 2 adds its own runs
ifeq ($(REVISION),2)
CHANNEL_RUNS += ch_continuous ch_prof_ctrl ch_continuous_reset
TOP_RUNS += top_continuous_workload
endif

TOP_TEST_top_packets_backpressure = top_packets
TOP_ARGS_top_packets_backpressure = +backpressure
top_test = +test=$(or $(TOP_TEST_$(1)),$(1)) $(TOP_ARGS_$(1)) $(call SIM_CASES,top)

# unique start values so that +verilator+rand+reset+2 gives random start states
VERILATOR_FLAGS = --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j $(SIM_JOBS) \
  --x-initial unique --x-assign unique
POPPY_FLAGS = --threads $(SIM_JOBS) --build-threads $(SIM_JOBS) --timescale 1ns/1ps --seed $(SIM_SEED)

# a run passes when the simulator exits 0 and the bench's verdict is its last line
SIM_VERDICT = code=$$?; last=$$(grep -v '^- \|^SIGNOFF \|^FIGURE \|^\s*$$' $$log | tail -n 1); \
  if [ $$code = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then echo "pass $$log"; \
  else echo "FAIL $$log"; tail -n 20 $$log; exit 1; fi

.PHONY: sim sim-top sim-channel sim-random fourstate fourstate-top fourstate-channel fourstate-random

sim: sim-channel sim-top

sim-top: $(addprefix sim-top-,$(TOP_RUNS))

sim-channel: $(addprefix sim-channel-,$(CHANNEL_RUNS))

sim-random: $(foreach seed,$(SIM_RANDOM_SEEDS),sim-random-top-top_resets.$(seed) sim-random-top-reset_values.$(seed) \
  sim-random-channel-ch_reset.$(seed))

fourstate: fourstate-channel fourstate-top

fourstate-top: $(addprefix fourstate-top-,$(TOP_RUNS))

fourstate-channel: $(addprefix fourstate-channel-,$(CHANNEL_RUNS))

fourstate-random: $(foreach seed,$(SIM_RANDOM_SEEDS),fourstate-random-top-top_resets.$(seed) \
  fourstate-random-top-reset_values.$(seed) fourstate-random-channel-ch_reset.$(seed))

# Verilator builds
$(SIM_DIR)/top/bench: $(SIM_RTL) $(SIM_MODELS) $(TOP_BENCH)
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module alphecca_dpd_tb --Mdir $(@D)/obj -o ../bench $^ > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }

$(SIM_DIR)/channel/bench: $(SIM_RTL) $(SIM_MODELS) $(CHANNEL_BENCH)
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_FLAGS) --top-module dpd_channel_tb --Mdir $(@D)/obj -o ../bench $^ > $(@D)/build.log 2>&1 \
	  || { tail -n 30 $(@D)/build.log; exit 1; }

# Verilator runs, sim-random-*-NAME.SEED from random start states
sim-top-%: $(SIM_DIR)/top/bench FORCE
	@log=$(SIM_DIR)/top/$*.log; $< $(call top_test,$*) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; $(SIM_VERDICT)

sim-channel-%: $(SIM_DIR)/channel/bench FORCE
	@log=$(SIM_DIR)/channel/$*.log; $< +test=$* $(call SIM_CASES,channel) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; $(SIM_VERDICT)

sim-random-top-%: $(SIM_DIR)/top/bench FORCE
	@mkdir -p $(SIM_DIR)/top/random; log=$(SIM_DIR)/top/random/$*.log; \
	  $< $(call top_test,$(basename $*)) +seed=$(subst .,,$(suffix $*)) \
	  +verilator+rand+reset+2 +verilator+seed+$(subst .,,$(suffix $*)) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  $(SIM_VERDICT)

sim-random-channel-%: $(SIM_DIR)/channel/bench FORCE
	@mkdir -p $(SIM_DIR)/channel/random; log=$(SIM_DIR)/channel/random/$*.log; \
	  $< +test=$(basename $*) $(call SIM_CASES,channel) +verilator+rand+reset+2 +verilator+seed+$(subst .,,$(suffix $*)) \
	  +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  $(SIM_VERDICT)

# Poppy runs, four-state, and two-state from a random start for fourstate-random-*-NAME.SEED
fourstate-top-%: FORCE
	@mkdir -p $(SIM_DIR)/fourstate/top; log=$(SIM_DIR)/fourstate/top/$*.log; \
	  $(POPPY) sim $(POPPY_FLAGS) --top alphecca_dpd_tb $(SIM_RTL) $(SIM_MODELS) $(TOP_BENCH) \
	  $(call top_test,$*) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  $(SIM_VERDICT)

fourstate-channel-%: FORCE
	@mkdir -p $(SIM_DIR)/fourstate/channel; log=$(SIM_DIR)/fourstate/channel/$*.log; \
	  $(POPPY) sim $(POPPY_FLAGS) --top dpd_channel_tb $(SIM_RTL) $(SIM_MODELS) $(CHANNEL_BENCH) \
	  +test=$* $(call SIM_CASES,channel) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  $(SIM_VERDICT)

fourstate-random-top-%: FORCE
	@mkdir -p $(SIM_DIR)/fourstate/top/random; log=$(SIM_DIR)/fourstate/top/random/$*.log; \
	  $(POPPY) sim $(POPPY_FLAGS) --two-state=random:$(subst .,,$(suffix $*)) --two-state-module alphecca_dpd \
	  --top alphecca_dpd_tb $(SIM_RTL) $(SIM_MODELS) $(TOP_BENCH) \
	  $(call top_test,$(basename $*)) +seed=$(subst .,,$(suffix $*)) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  $(SIM_VERDICT)

fourstate-random-channel-%: FORCE
	@mkdir -p $(SIM_DIR)/fourstate/channel/random; log=$(SIM_DIR)/fourstate/channel/random/$*.log; \
	  $(POPPY) sim $(POPPY_FLAGS) --two-state=random:$(subst .,,$(suffix $*)) --two-state-module dpd_channel \
	  --top dpd_channel_tb $(SIM_RTL) $(SIM_MODELS) $(CHANNEL_BENCH) \
	  +test=$(basename $*) $(call SIM_CASES,channel) +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  $(SIM_VERDICT)

FORCE:

# The rings' gating check must see a gate that does not gate (design review P2): a copy of the
# sources with every SRAM clock gate's enable tied high must fail the channel's ring run on that
# check. The bench and cases are the locked ones, copied as they are.
GATE_MUTANT_DIR = build/bench_gate_mutant
.PHONY: sim-gate-mutant
sim-gate-mutant: FORCE
	@rm -rf $(GATE_MUTANT_DIR) && mkdir -p $(GATE_MUTANT_DIR)/src/tests
	@cp -r rtl tb $(GATE_MUTANT_DIR)/src/ && cp -r tests/cases $(GATE_MUTANT_DIR)/src/tests/
	@sed -i 's/\.enable(bank_enable\[bank\] || rst)/.enable(1'"'"'b1)/' $(GATE_MUTANT_DIR)/src/rtl/capture_ring.sv
	@grep -q "\.enable(1'b1)" $(GATE_MUTANT_DIR)/src/rtl/capture_ring.sv \
	  || { echo "FAIL gate_enable_tied_high: the gate's enable was not found in rtl/capture_ring.sv"; exit 1; }
	@$(MAKE) --no-print-directory sim-channel-ch_ring SIM_SOURCE=$(GATE_MUTANT_DIR)/src/ SIM_DIR=$(GATE_MUTANT_DIR)/bench \
	  > $(GATE_MUTANT_DIR)/run.log 2>&1; code=$$?; \
	  if [ $$code != 0 ] && grep -q 'gated clock pulsed 1 times in a cycle whose enable was 0' $(GATE_MUTANT_DIR)/bench/channel/ch_ring.log; \
	  then echo "case gate_enable_tied_high: ch_ring failed on the gating check as expected"; \
	  else echo "FAIL gate_enable_tied_high: ch_ring did not fail on the gating check"; tail -n 20 $(GATE_MUTANT_DIR)/run.log; exit 1; fi
