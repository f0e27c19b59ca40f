# project checks that sign-off does not make: scan shift, reset, equivalence, flat timing, IR sum

CHECK_DIR ?= build/checks
CHECK_THREADS ?= 3
CHECK_LEVELS := dpd_channel dpd_estimator alphecca_dpd

CHECK_NETLIST_dpd_channel ?= build/dpd_channel/final.v
CHECK_NETLIST_dpd_estimator ?= build/dpd_estimator/final.v
CHECK_NETLIST_alphecca_dpd ?= build/alphecca_dpd/final.v
CHECK_PARASITICS_dpd_channel ?= build/dpd_channel/final.spef
CHECK_PARASITICS_dpd_estimator ?= build/dpd_estimator/final.spef
CHECK_PARASITICS_alphecca_dpd ?= build/alphecca_dpd/final.spef

# revision 2: the channel after its ECO, the top and the estimator as they are
CHECK_LEVELS_ECO := dpd_channel_eco alphecca_dpd_eco
CHECK_NETLIST_dpd_channel_eco ?= build/dpd_channel_eco/final.v
CHECK_NETLIST_alphecca_dpd_eco ?= $(CHECK_NETLIST_alphecca_dpd)
CHECK_PARASITICS_dpd_channel_eco ?= build/dpd_channel_eco/final.spef
CHECK_PARASITICS_alphecca_dpd_eco ?= $(CHECK_PARASITICS_alphecca_dpd)
CHECK_STAGES_alphecca_dpd_eco ?= build/alphecca_dpd/synth_stages
# revision 2's new registers are spare flops that keep their names, listed by the patch
CHECK_REGISTERS_ECO := build/dpd_channel_eco/aliases.txt

check_base = $(patsubst %_eco,%,$(1))
check_channel = $(if $(filter %_eco,$(1)),dpd_channel_eco,dpd_channel)
check_registers = $(if $(filter %_eco,$(1)),$$(awk '{printf "--register %s ", $$1}' $(CHECK_REGISTERS_ECO)))

# the top is simulated with the partitions' own netlists
check_netlists = $(CHECK_NETLIST_$(1)) $(if $(filter alphecca_dpd,$(call check_base,$(1))),$(CHECK_NETLIST_$(call check_channel,$(1))) $(CHECK_NETLIST_dpd_estimator))

# The kit ships models of its RVT cells only. The LVT and SLVT cells have the same functions,
# so their models are copies with the names changed, kept in the build folder.
CELL_MODEL_SOURCES := $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)

$(CHECK_DIR)/cells/done: $(CELL_MODEL_SOURCES)
	@test -n "$(CELL_MODEL_SOURCES)" || { echo "FAIL cell models: none in $(FLOW_HOME)/platforms/asap7/verilog/stdcell"; exit 1; }
	mkdir -p $(@D)
	for file in $(CELL_MODEL_SOURCES); do \
	  name=$$(basename $$file .v); cp $$file $(@D)/$$name.v; \
	  for flavour in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$file > $(@D)/$${name}_$$flavour.v; done; \
	done
	touch $@

# four-state gate simulation, timing checks off
CHECK_SIM = poppy sim -nospecify --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --timescale 1ns/1ps
CHECK_MODELS = $(CHECK_DIR)/cells/*.v tb/models/fakeram_256x64.v

# scan shift through every chain: folder, level, netlists
scan_shift = mkdir -p $(1) && python3 scripts/scan_shift.py prepare $(2) --out $(1) $(3) > $(1)/prepare.log 2>&1; \
  if [ -f $(1)/files.f ]; then $(CHECK_SIM) --top scan_shift_tb -f $(1)/files.f $(CHECK_MODELS) tb/scan_shift_tb.sv > $(1)/sim.log 2>&1; fi; \
  python3 scripts/scan_shift.py judge $(1) > $(1)/check.log; code=$$?; cat $(1)/check.log; exit $$code

# control outputs and named registers after the minimum reset from an all-X start: folder, level, netlists, options
reset_xcheck = mkdir -p $(1) && python3 scripts/reset_xcheck.py prepare $(2) --out $(1) $(4) $(3) > $(1)/prepare.log 2>&1; \
  if [ -f $(1)/files.f ]; then $(CHECK_SIM) --top reset_xcheck_tb -f $(1)/files.f $(CHECK_MODELS) tb/reset_xcheck_tb.sv > $(1)/sim.log 2>&1; fi; \
  python3 scripts/reset_xcheck.py judge $(1) > $(1)/check.log; code=$$?; cat $(1)/check.log; exit $$code

# flat timing: log, top, netlists, 'path spef' pairs, 'mode sdc' pairs
# one corner a session, as sign-off times them, so that the ports' reference register is each corner's own
flat_timing = mkdir -p $(dir $(1)) && code=0 && for corner in SS FF; do \
  FLAT_CORNERS=$$corner FLAT_TOP="$(2)" FLAT_NETLISTS="$(3)" FLAT_PARASITICS="$(4)" FLAT_CONSTRAINTS="$(5)" \
  laypnr -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl > $(1).$$corner 2>&1 || code=1; \
  grep -qE '^[0-9]+ passed, ' $(1).$$corner || { echo "FAIL flat timing $$corner: no closing line" >> $(1).$$corner; \
  echo "0 passed, 1 failed" >> $(1).$$corner; code=1; }; done; \
  grep -vhE '^[0-9]+ passed, [0-9]+ failed$$' $(1).SS $(1).FF > $(1); \
  echo "$$(cat $(1).SS $(1).FF | sed -nE 's/^([0-9]+) passed, ([0-9]+) failed$$/\1 \2/p' | \
    awk '{p += $$1; f += $$2} END {print p " passed, " f " failed"}')" >> $(1); \
  grep -E '^(PASS|FAIL) |^[0-9]+ passed, ' $(1); exit $$code

.PHONY: checks check-scan check-reset check-eqcheck check-flat-timing check-ir check-cases
.PHONY: checks-eco check-scan-eco check-reset-eco check-eqcheck-eco check-flat-timing-eco check-ir-eco check-cases-eco

checks: check-scan check-reset check-eqcheck check-flat-timing check-ir sim-gate-mutant check-loop-clock
checks-eco: check-scan-eco check-reset-eco check-eqcheck-eco check-flat-timing-eco check-ir-eco check-loop-clock-eco

check-scan: $(addprefix check-scan-,$(CHECK_LEVELS))
check-reset: $(addprefix check-reset-,$(CHECK_LEVELS))
check-eqcheck: $(addprefix eqcheck-,$(CHECK_LEVELS))
check-scan-eco: $(addprefix check-scan-,$(CHECK_LEVELS_ECO))
check-reset-eco: $(addprefix check-reset-,$(CHECK_LEVELS_ECO))
check-eqcheck-eco: $(addprefix eqcheck-,$(CHECK_LEVELS_ECO))

check-scan-%: $(CHECK_DIR)/cells/done FORCE
	@$(call scan_shift,$(CHECK_DIR)/scan/$*,$(call check_base,$*),$(call check_netlists,$*))

check-reset-%: $(CHECK_DIR)/cells/done FORCE
	@$(if $(filter %_eco,$*),test -s $(CHECK_REGISTERS_ECO) || { echo "FAIL reset $*: $(CHECK_REGISTERS_ECO) is missing"; exit 1; })
	@$(call reset_xcheck,$(CHECK_DIR)/reset/$*,$(call check_base,$*),$(call check_netlists,$*),$(call check_registers,$*))

# equivalence of the last netlist of the flow with the RTL, in a real folder below build/
eqcheck-%: FORCE
	@$(if $(filter dpd_channel_eco,$*),EQ_ALIASES=$(CHECK_REGISTERS_ECO)) EQ_THREADS=$(CHECK_THREADS) $(if $(CHECK_STAGES_$*),EQ_STAGES=$(CHECK_STAGES_$*)) sh tools/eqcheck/run.sh $* $(CHECK_NETLIST_$*)

flat_parasitics = . $(CHECK_PARASITICS_$(1)) $(foreach index,0 1 2 3,u_chan$(index) $(CHECK_PARASITICS_$(call check_channel,$(1)))) \
  u_est $(CHECK_PARASITICS_dpd_estimator)
flat_constraints = func constraints/alphecca_dpd_func.sdc shift constraints/alphecca_dpd_shift.sdc

check-flat-timing: FORCE
	@$(call flat_timing,$(CHECK_DIR)/flat/alphecca_dpd.log,alphecca_dpd,$(call check_netlists,alphecca_dpd),$(call flat_parasitics,alphecca_dpd),$(flat_constraints))

check-flat-timing-eco: FORCE
	@$(call flat_timing,$(CHECK_DIR)/flat/alphecca_dpd_eco.log,alphecca_dpd,$(call check_netlists,alphecca_dpd_eco),$(call flat_parasitics,alphecca_dpd_eco),$(flat_constraints))

# the NCO loop's registers under one branch of the channel's clock tree, in both revisions
loop_clock = out=$$(DB=$(1) laypnr -threads 1 -exit scripts/loop_clock.tcl 2>&1); code=$$?; echo "$$out" | grep -E '^loop clock|^Error'; \
  test $$code -eq 0 && echo "$$out" | grep -q '^loop clock: PASS'
.PHONY: check-loop-clock check-loop-clock-eco
check-loop-clock: FORCE
	@$(call loop_clock,build/dpd_channel/final.odb)
check-loop-clock-eco: FORCE
	@$(call loop_clock,build/dpd_channel_eco/final.odb)

# IR with the specification's 3 mW for each SRAM: the gated SRAMs draw less on the workload, and
# power.macro_mw adds to the power figure too, so each level's IR comes from a configuration of its
# own (scripts/ir_config.py, written from the level's sign-off run) run for power and IR alone
IR_DIR := build/ir
IR_FLOOR_MW := 3.0
ir_run = signoff run $(IR_DIR)/$(1).toml --only power,ir -j $(CHECK_THREADS) --out build/signoff/$(1) > build/signoff/$(1).log 2>&1; \
  code=$$?; tail -n 4 build/signoff/$(1).log; exit $$code
ir-run-dpd_channel_ir ir-run-dpd_estimator_ir ir-run-dpd_channel_eco_ir: ir-run-%_ir: FORCE
	@python3 scripts/ir_config.py --config signoff/$*.toml --name $*_ir --run build/signoff/$* --floor $(IR_FLOOR_MW) --out $(IR_DIR)/$*_ir.toml
	@$(call ir_run,$*_ir)
ir-run-alphecca_dpd_ir: ir-run-dpd_channel_ir ir-run-dpd_estimator_ir FORCE
	@python3 scripts/ir_config.py --config signoff/alphecca_dpd.toml --name alphecca_dpd_ir --out $(IR_DIR)/alphecca_dpd_ir.toml \
	  --block dpd_channel=build/signoff/dpd_channel_ir/report.json --block dpd_estimator=build/signoff/dpd_estimator_ir/report.json
	@$(call ir_run,alphecca_dpd_ir)
ir-run-alphecca_dpd_eco_ir: ir-run-dpd_channel_eco_ir ir-run-dpd_estimator_ir FORCE
	@python3 scripts/ir_config.py --config signoff/alphecca_dpd_eco.toml --name alphecca_dpd_eco_ir --out $(IR_DIR)/alphecca_dpd_eco_ir.toml \
	  --block dpd_channel=build/signoff/dpd_channel_eco_ir/report.json --block dpd_estimator=build/signoff/dpd_estimator_ir/report.json
	@$(call ir_run,alphecca_dpd_eco_ir)

check-ir: ir-run-alphecca_dpd_ir FORCE
	@python3 scripts/ir_sum.py --reports build/signoff --partitions dpd_channel_ir dpd_estimator_ir --top alphecca_dpd_ir \
	  --sram-floor-mw $(IR_FLOOR_MW) --configs $(IR_DIR)

check-ir-eco: ir-run-alphecca_dpd_eco_ir FORCE
	@python3 scripts/ir_sum.py --reports build/signoff --partitions dpd_channel_eco_ir dpd_estimator_ir --top alphecca_dpd_eco_ir \
	  --sram-floor-mw $(IR_FLOOR_MW) --configs $(IR_DIR)

# bad inputs: each check must fail on its case with the expected line
check_cases_dir := $(CHECK_DIR)/cases
netlist_cases := $(addprefix $(check_cases_dir)/,scan_si_rewired.v scan_se_tied.v reset_removed.v eq_inverted_dac.v)

$(netlist_cases) &: tests/cases/checks/make_cases.py $(CHECK_NETLIST_dpd_channel)
	python3 tests/cases/checks/make_cases.py netlists --netlist $(CHECK_NETLIST_dpd_channel) --out $(check_cases_dir)

tests/cases/checks/dpd_channel_func_600ps.sdc: tests/cases/checks/make_cases.py constraints/dpd_channel_func.sdc
	python3 tests/cases/checks/make_cases.py text

# a bad case passes when its check fails and prints the expected line
expect_fail = grep -qE '$(3)' $(2) && ! grep -q ' 0 failed$$' $(2) && echo "case $(1): failed as expected" \
  || { echo "case $(1): did not fail with '$(3)'"; cat $(2); exit 1; }

check-cases: $(netlist_cases) tests/cases/checks/dpd_channel_func_600ps.sdc $(CHECK_DIR)/cells/done FORCE
	@($(call scan_shift,$(check_cases_dir)/scan_si_rewired,dpd_channel,$(check_cases_dir)/scan_si_rewired.v)) > /dev/null || true
	@$(call expect_fail,scan_si_rewired,$(check_cases_dir)/scan_si_rewired/check.log,^FAIL chain [0-9]+: forks at)
	@($(call scan_shift,$(check_cases_dir)/scan_se_tied,dpd_channel,$(check_cases_dir)/scan_se_tied.v)) > /dev/null || true
	@$(call expect_fail,scan_se_tied,$(check_cases_dir)/scan_se_tied/check.log,^FAIL chain [0-9]+: .*pattern bits wrong)
	@($(call reset_xcheck,$(check_cases_dir)/reset_removed,dpd_channel,$(check_cases_dir)/reset_removed.v)) > /dev/null || true
	@$(call expect_fail,reset_removed,$(check_cases_dir)/reset_removed/check.log,^FAIL rb_valid: unknown after edge)
	@EQ_THREADS=$(CHECK_THREADS) EQ_WORK=$(check_cases_dir)/eq_inverted_dac sh tools/eqcheck/run.sh dpd_channel \
	  $(check_cases_dir)/eq_inverted_dac.v > $(check_cases_dir)/eq_inverted_dac.log || true
	@$(call expect_fail,eq_inverted_dac,$(check_cases_dir)/eq_inverted_dac.log,^FAIL eqcheck dpd_channel: exit 1 )
	@($(call flat_timing,$(check_cases_dir)/flat_600ps.log,dpd_channel,$(CHECK_NETLIST_dpd_channel),. $(CHECK_PARASITICS_dpd_channel),func tests/cases/checks/dpd_channel_func_600ps.sdc)) > /dev/null || true
	@$(call expect_fail,flat_600ps,$(check_cases_dir)/flat_600ps.log,^FAIL setup func SS: WNS -)
	@python3 scripts/ir_sum.py --reports tests/cases/checks/ir/sum_over > $(check_cases_dir)/ir_sum_over.log || true
	@$(call expect_fail,ir_sum_over,$(check_cases_dir)/ir_sum_over.log,^FAIL rail VDD: 2.1)
	@python3 scripts/ir_sum.py --reports tests/cases/checks/ir/top_missing > $(check_cases_dir)/ir_top_missing.log || true
	@$(call expect_fail,ir_top_missing,$(check_cases_dir)/ir_top_missing.log,^FAIL alphecca_dpd: .*is missing)
	@mkdir -p $(check_cases_dir)/ir_floor && python3 scripts/ir_config.py --config signoff/dpd_channel.toml --name dpd_channel_ir \
	  --run build/signoff/dpd_channel --floor 0 --out $(check_cases_dir)/ir_floor/dpd_channel_ir.toml > /dev/null
	@python3 scripts/ir_sum.py --reports build/signoff --partitions dpd_channel_ir --top alphecca_dpd_ir --sram-floor-mw $(IR_FLOOR_MW) \
	  --configs $(check_cases_dir)/ir_floor > $(check_cases_dir)/ir_floor.log || true
	@$(call expect_fail,ir_sram_floor,$(check_cases_dir)/ir_floor.log,^FAIL dpd_channel_ir SRAMs: .* 0.00 mW added)
	@python3 scripts/ir_sum.py --reports tests/cases/checks/ir/good > $(check_cases_dir)/ir_good.log \
	  && echo "case ir_good: passed as expected" || { cat $(check_cases_dir)/ir_good.log; exit 1; }

# bad inputs of revision 2: the revision 1 channel in place of the ECO's, a register that no reset
# reaches (the half-word select of ring reads), the ECO's netlist with a DAC bit inverted, a metal
# patch held to fewer cells than it takes, the revision 1 netlist against revision 2's synthesis,
# and the base's reports alone
eco_cases_dir := $(check_cases_dir)/eco

$(eco_cases_dir)/eq_inverted_dac.v: tests/cases/checks/make_cases.py $(CHECK_NETLIST_dpd_channel_eco)
	python3 tests/cases/checks/make_cases.py netlists --netlist $(CHECK_NETLIST_dpd_channel_eco) --out $(eco_cases_dir)

check-cases-eco: $(eco_cases_dir)/eq_inverted_dac.v $(CHECK_DIR)/cells/done FORCE
	@($(call reset_xcheck,$(eco_cases_dir)/reset_revision1,dpd_channel,$(CHECK_NETLIST_dpd_channel),$(call check_registers,dpd_channel_eco))) > /dev/null || true
	@$(call expect_fail,reset_revision1,$(eco_cases_dir)/reset_revision1/check.log,^FAIL inputs: missing register spare_)
	@($(call reset_xcheck,$(eco_cases_dir)/reset_unset_register,dpd_channel,$(CHECK_NETLIST_dpd_channel),--register 'u_registers.ring_half*')) > /dev/null || true
	@$(call expect_fail,reset_unset_register,$(eco_cases_dir)/reset_unset_register/check.log,^FAIL u_registers.ring_half.*: unknown after edge)
	@EQ_ALIASES=$(CHECK_REGISTERS_ECO) EQ_THREADS=$(CHECK_THREADS) EQ_WORK=$(eco_cases_dir)/eq_inverted_dac sh tools/eqcheck/run.sh dpd_channel_eco \
	  $(eco_cases_dir)/eq_inverted_dac.v > $(eco_cases_dir)/eq_inverted_dac.log || true
	@$(call expect_fail,eq_inverted_dac_eco,$(eco_cases_dir)/eq_inverted_dac.log,^FAIL eqcheck dpd_channel_eco: exit 1 )
	@python3 eco/metal_patch.py --base build/dpd_channel/final.v --base-def build/dpd_channel/final.def --liberty $(eco_liberty) \
	  --tcl $(eco_cases_dir)/patch_limit.tcl --log $(eco_cases_dir)/patch_limit.txt --aliases $(eco_cases_dir)/patch_limit.aliases \
	  --limit 50 > $(eco_cases_dir)/patch_limit.log 2>&1 || true
	@$(call expect_fail,patch_over_limit,$(eco_cases_dir)/patch_limit.log,over the limit of 50)
	@$(eco_verify) --verify $(CHECK_NETLIST_dpd_channel) > $(eco_cases_dir)/verify_revision1.log 2>&1 || true
	@$(call expect_fail,verify_revision1,$(eco_cases_dir)/verify_revision1.log,^verify: [0-9]+ endpoints, [1-9][0-9]* missing)
	@python3 scripts/ir_sum.py --reports tests/cases/checks/ir/good --partitions dpd_channel_eco dpd_estimator --top alphecca_dpd_eco \
	  > $(eco_cases_dir)/ir_revision1.log || true
	@$(call expect_fail,ir_revision1,$(eco_cases_dir)/ir_revision1.log,^FAIL dpd_channel_eco: .*is missing)

# distance from each spare flop to the nearest clock leaf of the final layouts, a report that
# fails where the script stops
spare_leaves = out=$$($(1) DESIGN=$(2) laypnr -threads 2 -exit scripts/spare_leaves.tcl 2>&1); code=$$?; \
  echo "$$out" | grep -E '^spare leaves|^Error'; test $$code -eq 0 && echo "$$out" | grep -q '^spare leaves'
.PHONY: spare-leaves
spare-leaves:
	@$(call spare_leaves,,dpd_channel)
	@$(call spare_leaves,,dpd_estimator)
	@$(call spare_leaves,,alphecca_dpd)
	@$(call spare_leaves,BUILD=build/dpd_channel_eco,dpd_channel)
