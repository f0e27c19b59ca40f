LEVELS := dpd_channel dpd_estimator

# command lines of synthesis, layout and equivalence
include tools/flow.mk

# Thread counts of the signed-off layouts. Synthesis and layout repeat exactly only at the same
# count, so each level's stages run at its own, whatever THREADS the command line gives.
LEVEL_THREADS_dpd_channel := 7
LEVEL_THREADS_dpd_estimator := 7
LEVEL_THREADS_alphecca_dpd := 8
LEVEL_THREADS_dpd_channel_eco := 6
LEVEL_THREADS_alphecca_dpd_eco := 8
other_threads := $(or $(THREADS),4)
override THREADS = $(or $(LEVEL_THREADS_$(word 2,$(subst /, ,$@))),$(other_threads))
export THREADS

# project checks and continuous integration
-include tools/checks.mk
-include tools/sim.mk
-include tools/ci.mk

# targets of the top level
-include flow/alphecca_dpd.mk

# revision 2 of the channel, a layout ECO
-include eco/eco.mk

# revision 2: descriptions, the top's hand-off set
-include flow/revision2.mk

.SECONDEXPANSION:
.PHONY: all views signoff release pictures FORCE
.DELETE_ON_ERROR:
.SECONDARY:

all: views
views: $(foreach level,$(LEVELS) $(eco_levels),handoff-$(level))

rtl_files = $(shell jq -r '.files[]' designs/$(1).json)

# A stage runs again when the content of its inputs changes, not their dates: its stamp holds
# their digest and is rewritten only when that changes.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(sort $(filter-out FORCE,$^)) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

common := flow/setup.tcl flow/$$*.tcl tools/flow.mk

# synthesis
build/%/synth.stamp: FORCE designs/%.json tools/synth.tcl tools/flow.mk constraints/%_func.sdc $$(call rtl_files,$$*)
	$(stamp)
build/%/synth.v: build/%/synth.stamp
	$(call synthesize,$*,$(call rtl_files,$*))

# floorplan, scan twins, power grid
build/%/floorplan.stamp: FORCE build/%/synth.v $(common) constraints/%_func.sdc flow/floorplan.tcl flow/$$*_floorplan.tcl flow/scan.tcl flow/partition_grid.tcl
	$(stamp)
build/%/floorplan.odb: build/%/floorplan.stamp
	$(call layout,$*,floorplan)

# placement, scan chains, spare cells
build/%/place.stamp: FORCE build/%/floorplan.odb $(common) constraints/%_func.sdc flow/place.tcl flow/scan.tcl flow/spares.tcl
	$(stamp)
build/%/placed.odb: build/%/place.stamp
	$(call layout,$*,place)

# clock tree
build/%/cts.stamp: FORCE build/%/placed.odb $(common) constraints/%_func.sdc flow/cts.tcl
	$(stamp)
build/%/cts.odb: build/%/cts.stamp
	$(call layout,$*,cts)

# global and detailed routing
build/%/route.stamp: FORCE build/%/cts.odb $(common) constraints/%_func.sdc flow/route.tcl
	$(stamp)
build/%/routed.odb: build/%/route.stamp
	$(call layout,$*,route)

# last timing misses on extracted wires, mended on the routed database
build/%/eco.stamp: FORCE build/%/routed.odb $(common) constraints/%_func.sdc flow/eco.tcl
	$(stamp)
build/%/eco.odb: build/%/eco.stamp
	$(call layout,$*,eco)

# fill, extraction, final database and netlist
build/%/finish.stamp: FORCE build/%/eco.odb $(common) constraints/%_func.sdc flow/finish.tcl
	$(stamp)
build/%/final.odb: build/%/finish.stamp
	$(call layout,$*,finish)

# stream out, cells' layouts merged into the routed design
build/%/gds.stamp: FORCE build/%/final.odb flow/merge_gds.py
	$(stamp)
build/%/final.gds: build/%/gds.stamp
	klayout -zz -rd design=$* -rd routed=build/$*/final.def -rd gds=$@ -r flow/merge_gds.py > build/$*/gds.log 2>&1

# abstract and timing views, one session a corner
build/%/views.stamp: FORCE build/%/final.odb $(common) constraints/%_func.sdc flow/views.tcl
	$(stamp)
build/%/views.done: build/%/views.stamp build/%/final.gds
	mkdir -p build/$*/views
	$(foreach corner,SS TT FF,$(call view,$*,$(corner)) &&) true
	cp build/$*/final.gds build/$*/views/$*.gds
	touch $@

$(foreach level,$(LEVELS),$(eval $(addprefix build/$(level)/views/$(level),.lef .gds _SS.lib _TT.lib _FF.lib _SS.arrival): build/$(level)/views.done ;))

# the hand-off set: views, netlist, extracted parasitics and constraints
build/%/handoff.done: build/%/views.done
	test -f build/$*/final.spef || { echo "FAIL hand-off $*: build/$*/final.spef is missing, the layout was not extracted"; exit 1; }
	cp build/$*/final.v build/$*/views/$*.v
	cp build/$*/final.spef build/$*/views/$*.spef
	cp constraints/$*_func.sdc constraints/$*_shift.sdc build/$*/views/
	touch $@

# sign-off of every level of both revisions, one whole run at a time, then the project's own checks;
# SIGNOFF_FLAGS=--release (make release) holds every run to the release bars
SIGNOFF_JOBS ?= 5
SIGNOFF_FLAGS ?=
signoff-%: build/%/handoff.done FORCE
	mkdir -p build/signoff
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$* > build/signoff/$*.log 2>&1; code=$$?; \
	  tail -n 45 build/signoff/$*.log; exit $$code

# the layouts of both partitions side by side first (7 threads each), then each sign-off, then the
# checks of both revisions side by side (each keeps going past a failure, and any failure fails)
CHECK_JOBS ?= 4
signoff:
	$(MAKE) -j2 handoff-dpd_channel handoff-dpd_estimator
	status=0; for level in $(LEVELS) $(eco_levels); do $(MAKE) signoff-$$level || status=1; done; \
	  $(MAKE) -k -j$(CHECK_JOBS) checks checks-eco || status=1; exit $$status

release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release

# per level
synth-%: build/%/synth.v ;
floorplan-%: build/%/floorplan.odb ;
place-%: build/%/placed.odb ;
cts-%: build/%/cts.odb ;
route-%: build/%/routed.odb ;
eco-%: build/%/eco.odb ;
finish-%: build/%/final.odb ;
gds-%: build/%/final.gds ;
views-%: build/%/views.done ;
handoff-%: build/%/handoff.done ;

# layout pictures in runs/, drawn by OpenROAD's viewer without a window: the top at 720 pixels
# with the partitions' abstracts, each partition at 240
image = QT_QPA_PLATFORM=offscreen IMAGE_DEF=build/$(1)/final.def IMAGE_PNG=runs/$(1).png IMAGE_WIDTH=$(2) \
  IMAGE_LEFS="$(3)" $(if $(4),IMAGE_MARK=$(4)) openroad -gui -no_splash -exit scripts/layout_image.tcl > build/$(1)/image.log 2>&1
pictures: views
	$(call image,dpd_channel,240,)
	$(call image,dpd_estimator,240,)
	$(call image,alphecca_dpd,720,$(foreach level,$(LEVELS),build/$(level)/views/$(level).lef))
	$(call image,dpd_channel_eco,240,,build/dpd_channel_eco/patch_cells.txt)
	grep -h "spare groups" build/dpd_channel/image.log build/dpd_estimator/image.log build/alphecca_dpd/image.log

# constraints and taps of a placed level
early-%: build/%/placed.odb
	signoff run signoff/$*.toml --early build/$*/placed.def

FORCE:

# The top's one surviving mutant (the feedback ring's retry_valid held at 0) proved equal to the
# design after a reset of the specified length, and the same proof seen to fail on a mutant that
# leaves reset with retry_valid at 1.
.PHONY: check-retry-proof
check-retry-proof:
	bash scripts/prove_retry_reset.sh survivor
	@mkdir -p build/formal_retry; status=0; bash scripts/prove_retry_reset.sh check > build/formal_retry/check.out 2>&1 || status=$$?; \
	  if [ $$status -eq 1 ] && grep -q 'check=FAIL' build/formal_retry/check.out; then echo "PASS retry proof: fails on the check mutant"; \
	  else cat build/formal_retry/check.out; echo "FAIL retry proof: the check mutant was not told apart"; exit 1; fi
checks: check-retry-proof
ci: check-retry-proof
