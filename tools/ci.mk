# continuous integration: `make ci`, the test command that README names

CI_LEVELS := dpd_channel dpd_estimator alphecca_dpd
CI_DIR := build/ci
CI_THREADS ?= 2

# the layout's own faults: unconstrained ends, unmatched constraints, illegal cells, open supplies,
# unrouted nets, router violations and negative slack, each failing unless signoff/pending lists it
check_flow = DESIGN=$(1) laypnr -threads $(THREADS) -exit scripts/check_flow.tcl > build/$(1)/check_flow.log 2>&1; code=$$?; \
  grep -E '^(PASS|FAIL|OPEN) |passed, |open items' build/$(1)/check_flow.log; \
  grep -qE '^[0-9]+ passed, ' build/$(1)/check_flow.log || { echo "FAIL check_flow: no closing line"; code=1; }; exit $$code

.PHONY: ci ci-model ci-bench ci-flow ci-early ci-check-flow ci-check-flow-cases

ci: ci-model ci-bench ci-flow ci-early ci-check-flow ci-check-flow-cases check-floorplan check-eqcheck

# reference model: its own checks, and the committed cases against a fresh generation
ci-model:
	python3 -m pytest -q model/tests
	python3 -m model.generate --check

# sign-off's function checks on the sources of every level
ci-bench: $(addprefix ci-signoff-,$(CI_LEVELS))

ci-signoff-%: FORCE
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(CI_THREADS) --out $(CI_DIR)/signoff/$* > $(CI_DIR)/signoff-$*.log 2>&1 || { tail -n 30 $(CI_DIR)/signoff-$*.log; false; }
	tail -n 12 $(CI_DIR)/signoff-$*.log

# the flow at full size through detailed routing, and the partitions' views that the top reads
ci-flow: $(foreach level,$(CI_LEVELS),finish-$(level)) views-dpd_channel views-dpd_estimator

# sign-off's early checks on every placed level
ci-early: $(addprefix ci-early-,$(CI_LEVELS))

ci-early-%: build/%/placed.odb FORCE
	signoff run signoff/$*.toml --early build/$*/placed.def --out $(CI_DIR)/early/$* > $(CI_DIR)/early-$*.log 2>&1 || { tail -n 30 $(CI_DIR)/early-$*.log; false; }
	tail -n 3 $(CI_DIR)/early-$*.log

ci-check-flow: $(addprefix ci-check-flow-,$(CI_LEVELS))

ci-check-flow-%: build/%/final.odb FORCE
	@$(call check_flow,$*)

# the check fails on constraints that name a port the channel lacks
ci-check-flow-cases: build/dpd_channel/final.odb FORCE
	tests/cases/check_flow/make_cases.sh
	SDC=tests/cases/check_flow/unmatched_port.sdc REPORT_DIR=build/dpd_channel/check_flow_case DESIGN=dpd_channel \
	  laypnr -threads $(THREADS) -exit scripts/check_flow.tcl > build/dpd_channel/check_flow_case.log 2>&1; test $$? -ne 0
	grep -q 'FAIL unmatched_constraints: 1 ' build/dpd_channel/check_flow_case.log

$(CI_DIR)/signoff $(CI_DIR)/early:
	mkdir -p $@

ci-signoff-%: | $(CI_DIR)/signoff
ci-early-%: | $(CI_DIR)/early
