# continuous integration: `make ci`, the test command that README names

CI_LEVELS := dpd_channel dpd_estimator alphecca_dpd
CI_ECO_LEVELS := dpd_channel_eco alphecca_dpd_eco
CI_DIR := build/ci
CI_THREADS ?= 2

# the layout's own faults: unconstrained ends, unmatched constraints, illegal cells, open supplies,
# unrouted nets, router violations and negative slack, each failing unless signoff/pending lists it
# arguments: level, and its build folder where that is not build/LEVEL
check_flow = BUILD=$(or $(2),build/$(1)) DESIGN=$(1) BLOCKS="$(if $(filter alphecca_dpd,$(1)),$(top_blocks))" \
  laypnr -threads $(THREADS) -exit scripts/check_flow.tcl > $(or $(2),build/$(1))/check_flow.log 2>&1; code=$$?; \
  grep -E '^(PASS|FAIL|OPEN) |passed, |open items' $(or $(2),build/$(1))/check_flow.log; \
  grep -qE '^[0-9]+ passed, ' $(or $(2),build/$(1))/check_flow.log || { echo "FAIL check_flow: no closing line"; code=1; }; exit $$code

# A level whose layout has not yet reached its end is judged as far as it got: a step that needs
# a missing database passes only where signoff/pending lists ci/LEVEL/flow, and says so.
flow_listed = grep -q '^ci/$(1)/flow ' signoff/pending && echo "OPEN $(2) $(1): $(3), listed in signoff/pending"
if_built = if [ -f $(2) ]; then $(3); else $(call flow_listed,$(1),$(4),$(2) is missing); fi

.PHONY: ci ci-model ci-bench ci-gate-mutant ci-flow ci-early ci-check-flow ci-check-flow-cases ci-floorplan ci-eqcheck ci-eco

ci: ci-model ci-bench ci-gate-mutant ci-flow ci-early ci-check-flow ci-check-flow-cases ci-floorplan ci-eqcheck ci-eco

# reference model: its own checks, and the committed cases against a fresh generation
ci-model:
	python3 -m pytest -q model/tests
	python3 -m model.generate --check

# the rings' gating check, seen to fail on sources whose SRAM clock gates never close
ci-gate-mutant: sim-gate-mutant

# sign-off's function checks on the sources of every level
ci-bench: $(addprefix ci-signoff-,$(CI_LEVELS) $(CI_ECO_LEVELS))

# revision 2 runs on the patched copy of the sources
$(addprefix ci-signoff-,$(CI_ECO_LEVELS)): build/eco/src.done

ci-signoff-%: FORCE | $(CI_DIR)/signoff
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_DIR)/signoff/$* > $(CI_DIR)/signoff-$*.log 2>&1 || { tail -n 30 $(CI_DIR)/signoff-$*.log; false; }
	tail -n 12 $(CI_DIR)/signoff-$*.log

# the flow at full size through detailed routing, with the partitions' views that the top reads
ci-flow: ci-flow-dpd_channel ci-flow-dpd_estimator ci-flow-alphecca_dpd

ci-flow-dpd_channel: views-dpd_channel

ci-flow-dpd_estimator: FORCE
	$(MAKE) views-dpd_estimator || { $(call flow_listed,dpd_estimator,flow,stopped before its end); }

ci-flow-alphecca_dpd: ci-flow-dpd_channel ci-flow-dpd_estimator FORCE
	$(MAKE) finish-alphecca_dpd || { $(call flow_listed,alphecca_dpd,flow,stopped before its end); }

# sign-off's early checks: placed partitions, and the top's synthesized netlist, which exists
# however far its layout got
ci-early: ci-early-dpd_channel ci-early-dpd_estimator ci-early-alphecca_dpd

ci-early-dpd_%: ci-flow-dpd_% FORCE | $(CI_DIR)/early
	@$(call if_built,dpd_$*,build/dpd_$*/placed.def,signoff run signoff/dpd_$*.toml --early build/dpd_$*/placed.def --out $(CI_DIR)/early/dpd_$* > $(CI_DIR)/early-dpd_$*.log 2>&1 || { tail -n 30 $(CI_DIR)/early-dpd_$*.log; false; }; tail -n 3 $(CI_DIR)/early-dpd_$*.log,early)

ci-early-alphecca_dpd: ci-flow-alphecca_dpd FORCE | $(CI_DIR)/early
	@$(call if_built,alphecca_dpd,build/alphecca_dpd/synth.v,signoff run signoff/alphecca_dpd.toml --early build/alphecca_dpd/synth.v --out $(CI_DIR)/early/alphecca_dpd > $(CI_DIR)/early-alphecca_dpd.log 2>&1 || { tail -n 30 $(CI_DIR)/early-alphecca_dpd.log; false; }; tail -n 3 $(CI_DIR)/early-alphecca_dpd.log,early)

# the layout's own faults at every level
ci-check-flow: $(addprefix ci-check-flow-,$(CI_LEVELS))

ci-check-flow-%: ci-flow-% FORCE
	@$(call if_built,$*,build/$*/final.odb,$(call check_flow,$*),check_flow)

# the check fails on constraints that name a port the channel lacks
ci-check-flow-cases: ci-flow-dpd_channel FORCE
	tests/cases/check_flow/make_cases.sh
	SDC=tests/cases/check_flow/unmatched_port.sdc REPORT_DIR=build/dpd_channel/check_flow_case DESIGN=dpd_channel \
	  laypnr -threads $(THREADS) -exit scripts/check_flow.tcl > build/dpd_channel/check_flow_case.log 2>&1; test $$? -ne 0
	grep -q 'FAIL unmatched_constraints: 1 ' build/dpd_channel/check_flow_case.log

# floorplan targets on every placed level, and the check's own cases
ci-floorplan: $(addprefix ci-floorplan-,$(CI_LEVELS)) check-floorplan-cases ci-floorplan-pitch-case

ci-floorplan-pitch-case: ci-flow-alphecca_dpd FORCE
	@$(call if_built,alphecca_dpd,build/alphecca_dpd/placed.odb,$(MAKE) check-floorplan-pitch-case,floorplan pitch case)

ci-floorplan-%: ci-flow-% FORCE
	@$(call if_built,$*,build/$*/placed.odb,$(MAKE) check-floorplan-$*,floorplan check)
	python3 scripts/power_sources.py $* --check

# equivalence of the last netlist of each level's flow with the RTL
ci-eqcheck: $(addprefix ci-eqcheck-,$(CI_LEVELS))

ci-eqcheck-dpd_%: ci-flow-dpd_% FORCE
	@$(call if_built,dpd_$*,build/dpd_$*/final.v,$(MAKE) eqcheck-dpd_$*,equivalence)

ci-eqcheck-alphecca_dpd: ci-flow-alphecca_dpd FORCE
	@$(call if_built,alphecca_dpd,build/alphecca_dpd/final.v,$(MAKE) eqcheck-alphecca_dpd || { grep -q '^ci/alphecca_dpd/equivalence ' signoff/pending && echo "OPEN equivalence alphecca_dpd: listed in signoff/pending"; },equivalence)

$(CI_DIR)/signoff $(CI_DIR)/early:
	mkdir -p $@

# revision 2: its descriptions against the base's, the channel's ECO through its views with the
# layout's own faults, the top's hand-off set with it, and equivalence of the ECO's netlist with the
# patched RTL
ci-eco: check-eco-descriptions ci-flow-dpd_channel_eco ci-check-flow-dpd_channel_eco ci-flow-alphecca_dpd_eco \
  ci-eqcheck-dpd_channel_eco

ci-flow-dpd_channel_eco: ci-flow-dpd_channel FORCE
	$(MAKE) handoff-dpd_channel_eco

ci-check-flow-dpd_channel_eco: ci-flow-dpd_channel_eco FORCE
	@$(call check_flow,dpd_channel,build/dpd_channel_eco)

ci-flow-alphecca_dpd_eco: ci-flow-alphecca_dpd ci-flow-dpd_channel_eco FORCE
	$(MAKE) handoff-alphecca_dpd_eco

ci-eqcheck-dpd_channel_eco: ci-flow-dpd_channel_eco FORCE
	$(MAKE) eqcheck-dpd_channel_eco
