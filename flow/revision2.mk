eco_levels := dpd_channel_eco alphecca_dpd_eco
eco_source := build/eco/src
eco_channel := build/dpd_channel_eco
eco_top := build/alphecca_dpd_eco

# descriptions of revision 2
# The designs are the patched copy's own, with their paths moved onto that copy. A configuration keeps its own
# head (files, frozen start, the ECO's goals) and takes the base's from its first mode on, so that
# modes, port budgets, scan, exceptions and feed points stay those of the base.
eco_design = jq --arg source $(eco_source) --arg spec doc/interface.rst \
  'def patched: if test("^(rtl|tb|tests|model)/") then $$source + "/" + . else . end; \
  .files |= map(patched) | .bench.files |= map(patched) | .bench.data |= map(patched) | .model |= patched \
  | .spec = $$spec | .bench.data[0] as $$cases | .bench.plusargs |= map(. + " +cases=" + $$cases)' $(eco_source)/designs/$(1).json
eco_config = { sed '/^\# from signoff\/$(1)\.toml/q' signoff/$(1)_eco.toml; sed -n '/^\[\[mode\]\]/,$$p' signoff/$(1).toml \
  | sed -e 's|build/dpd_channel/views/|build/dpd_channel_eco/views/|g' \
  -e '/^name = "dpd_channel"$$/a report = "build/signoff/dpd_channel_eco/report.json"'; }

.PHONY: eco-descriptions check-eco-descriptions

eco-descriptions: build/eco/src.done
	$(foreach level,dpd_channel alphecca_dpd,$(call eco_design,$(level)) > designs/$(level)_eco.json.new \
	  && mv designs/$(level)_eco.json.new designs/$(level)_eco.json &&) true
	$(foreach level,dpd_channel alphecca_dpd,$(call eco_config,$(level)) > signoff/$(level)_eco.toml.new \
	  && mv signoff/$(level)_eco.toml.new signoff/$(level)_eco.toml &&) true

check-eco-descriptions: build/eco/src.done
	@status=0; \
	$(foreach level,dpd_channel alphecca_dpd, \
	  if $(call eco_design,$(level)) | cmp -s - designs/$(level)_eco.json; then echo "PASS designs/$(level)_eco.json"; \
	  else echo "FAIL designs/$(level)_eco.json: not the patched description on $(eco_source), make eco-descriptions"; status=1; fi; \
	  if $(call eco_config,$(level)) | cmp -s - signoff/$(level)_eco.toml; then echo "PASS signoff/$(level)_eco.toml"; \
	  else echo "FAIL signoff/$(level)_eco.toml: differs from signoff/$(level).toml after its head, make eco-descriptions"; status=1; fi;) \
	exit $$status

# the revision 2 channel's hand-off set, which the ECO builds
eco_channel_views := $(addprefix $(eco_channel)/views/dpd_channel,.lef .gds _SS.lib _TT.lib _FF.lib)
$(eco_channel_views): $(eco_channel)/handoff.done

eco_estimator_views := $(addprefix build/dpd_estimator/views/dpd_estimator,.lef .gds _SS.lib _TT.lib _FF.lib)

# The merge and view scripts read a block's views from build/BLOCK/views below the folder they run
# in. The top of revision 2 runs them in $(eco_top)/stage, where links lead dpd_channel to the
# revision 2 views and the top to its base layout, which the ECO leaves unchanged.
$(eco_top)/stage.done: $(addprefix build/$(top)/,final.odb final.def final.spef)
	rm -rf $(eco_top)/stage
	mkdir -p $(eco_top)/stage/build/$(top)/views $(addprefix $(eco_top)/stage/build/,$(top_blocks))
	ln -s $(CURDIR)/flow $(CURDIR)/constraints $(eco_top)/stage/
	ln -s $(CURDIR)/$(eco_channel)/views $(eco_top)/stage/build/dpd_channel/views
	ln -s $(CURDIR)/build/dpd_estimator/views $(eco_top)/stage/build/dpd_estimator/views
	ln -s $(addprefix $(CURDIR)/build/$(top)/,final.odb final.spef) $(eco_top)/stage/build/$(top)/
	touch $@

# the top's routed design streamed with the revision 2 channel and the base estimator
$(eco_top)/gds.stamp: FORCE build/$(top)/final.def flow/merge_gds.py $(filter %.lef %.gds,$(eco_channel_views) $(eco_estimator_views))
	$(stamp)
$(eco_top)/final.gds: $(eco_top)/gds.stamp $(eco_top)/stage.done
	cd $(eco_top)/stage && BLOCKS="$(top_blocks)" klayout -zz -rd design=$(top) -rd routed=$(CURDIR)/build/$(top)/final.def \
	  -rd gds=$(CURDIR)/$@ -r flow/merge_gds.py > $(CURDIR)/$(eco_top)/gds.log 2>&1

# timing views against the revision 2 channel's, and the top's abstract
$(eco_top)/views.stamp: FORCE build/$(top)/final.odb build/$(top)/final.spef flow/views.tcl flow/$(top).tcl \
  constraints/$(top)_func.sdc tools/flow.mk $(filter %.lib,$(eco_channel_views) $(eco_estimator_views))
	$(stamp)
$(eco_top)/views.done: $(eco_top)/views.stamp $(eco_top)/stage.done $(eco_top)/final.gds
	mkdir -p $(eco_top)/views
	cd $(eco_top)/stage && $(foreach corner,SS TT FF,BLOCKS="$(top_blocks)" $(call view,$(top),$(corner)) &&) true
	cp $(eco_top)/stage/build/$(top)/views/* $(eco_top)/views/
	cp $(eco_top)/final.gds $(eco_top)/views/$(top).gds
	touch $@

# the hand-off set: the top's netlist, parasitics and constraints are those of the base
$(eco_top)/handoff.done: $(eco_top)/views.done build/$(top)/final.v build/$(top)/final.spef
	cp build/$(top)/final.v $(eco_top)/views/$(top).v
	cp build/$(top)/final.spef $(eco_top)/views/$(top).spef
	cp constraints/$(top)_func.sdc constraints/$(top)_shift.sdc $(eco_top)/views/
	touch $@

.PHONY: sim-eco

# the benches on the patched copy of the sources
sim-eco: build/eco/src.done
	$(MAKE) sim REVISION=2
