top := alphecca_dpd
top_blocks := dpd_channel dpd_estimator
LEVELS += $(top)

# every stage of the top reads the partitions' views; a target-specific variable would also
# reach the partitions' own stages when the top asks for them, so the target decides here
export BLOCKS = $(if $(filter build/$(top)/%,$@),$(top_blocks))
# spaced wires for the nets that cross the partitions, in the top's own routing alone
export PRE_GLOBAL_ROUTE_TCL = $(if $(filter build/$(top)/routed.odb,$@),flow/$(top)_route.tcl)
# the partitions' clock pins brought to the top's registers, in the top's own clock tree and ECO alone
export POST_CTS_TCL = $(if $(filter build/$(top)/cts.odb,$@),flow/$(top)_cts.tcl)
export ECO_TCL = $(if $(filter build/$(top)/eco.odb,$@),flow/$(top)_eco.tcl)
top_views := $(foreach block,$(top_blocks),build/$(block)/views/$(block).lef $(foreach corner,SS TT FF,build/$(block)/views/$(block)_$(corner).lib))
top_gds := $(foreach block,$(top_blocks),build/$(block)/views/$(block).gds)
top_arrivals := $(foreach block,$(top_blocks),build/$(block)/views/$(block)_SS.arrival)

# the top reads the partitions' abstracts and timing views from synthesis on
build/$(top)/synth.stamp: $(top_views)
build/$(top)/floorplan.stamp: flow/$(top)_pdn.tcl $(top_views)
build/$(top)/place.stamp: $(top_views)
build/$(top)/cts.stamp: flow/$(top)_cts.tcl flow/partition_clock.tcl $(top_arrivals) $(top_views)
build/$(top)/route.stamp: flow/$(top)_route.tcl $(top_views)
build/$(top)/eco.stamp: flow/$(top)_eco.tcl flow/partition_clock.tcl $(top_arrivals) $(top_views)
build/$(top)/finish.stamp: $(top_views)
build/$(top)/gds.stamp: $(top_gds)

# constraints of the synthesized top, before it is placed
early-synth-$(top): build/$(top)/synth.v
	signoff run signoff/$(top).toml --early build/$(top)/synth.v

# floorplan and scan targets of a placed level
show_checks = grep -E '^(PASS|FAIL|OPEN) |passed, |open items' $(1)

check-floorplan-%: build/%/placed.odb FORCE
	$(floorplan_check) $* > build/$*/check_floorplan.log 2>&1 || { $(call show_checks,build/$*/check_floorplan.log); false; }
	$(call show_checks,build/$*/check_floorplan.log)

# the check passes on the good case and fails on the pin moved to the south edge
floorplan_cases := tests/cases/floorplan/pin_sides_good.def tests/cases/floorplan/pin_sides_wrong_edge.def

$(floorplan_cases) &: tests/cases/floorplan/make_pin_cases.py
	python3 $<

check-floorplan-cases: $(floorplan_cases) FORCE
	@mkdir -p build/$(top)
	$(floorplan_check) $(top) --def tests/cases/floorplan/pin_sides_good.def --only pins > build/$(top)/check_case_good.log 2>&1
	! $(floorplan_check) $(top) --def tests/cases/floorplan/pin_sides_wrong_edge.def --only pins > build/$(top)/check_case_wrong_edge.log 2>&1
	grep 'FAIL pin sides: wrong edge: smp0_data\[0\] (south, not north)' build/$(top)/check_case_wrong_edge.log

# the column pitch check fails once u_chan2 is moved off the supply pitch
check-floorplan-pitch-case: build/$(top)/placed.odb FORCE
	python3 tests/cases/floorplan/move_partition.py build/$(top)/placed.def build/$(top)/check_case_pitch.def
	! $(floorplan_check) $(top) --def build/$(top)/check_case_pitch.def --only partitions > build/$(top)/check_case_pitch.log 2>&1
	grep -E 'FAIL column pitch: column steps .*(75.600|78.000).* um are no whole multiple of 9.6 um' build/$(top)/check_case_pitch.log

check-floorplan: $(foreach level,$(top_blocks) $(top),check-floorplan-$(level)) check-floorplan-cases check-floorplan-pitch-case
