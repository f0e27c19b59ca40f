# revision 2 of dpd_channel: the continuous-phase hop, as a layout ECO on the signed-off channel

eco_patch := eco/continuous_phase.patch
eco_src := build/eco/src
eco_build := build/dpd_channel_eco
eco_trees := rtl model tb tests designs
eco_tree_files := $(shell find $(eco_trees) -type f ! -path '*/__pycache__/*' ! -name '*.pyc' | LC_ALL=C sort)
eco_rtl := $(addprefix $(eco_src)/,$(shell jq -r '.files[]' designs/dpd_channel.json))

# The layout and synthesis commands of tools/flow.mk, pointed at the ECO's scripts and folder.
# The design stays dpd_channel, so that the channel's settings and constraints apply.
eco_retarget = $(if $(findstring build/dpd_channel/,$(1)),$(error eco: the command '$(1)' still names build/dpd_channel/),$(1))
eco_layout = $(call eco_retarget,BUILD=$(eco_build) $(subst flow/$(1).tcl,eco/$(1).tcl,$(subst build/dpd_channel/,$(eco_build)/,$(call layout,dpd_channel,$(1)))))
eco_view = $(call eco_retarget,BUILD=$(eco_build) $(subst flow/views.tcl,eco/views.tcl,$(subst build/dpd_channel/,$(eco_build)/,$(call view,dpd_channel,$(1)))))
eco_synthesize = $(call eco_retarget,$(subst build/dpd_channel ,$(eco_build) ,$(subst build/dpd_channel/,$(eco_build)/,$(call synthesize,dpd_channel,$(1)))))

# patched copy of the sources, redone when the patch or a copied file changes
$(eco_src).stamp: FORCE $(eco_patch) $(eco_tree_files)
	$(stamp)
$(eco_src).done: $(eco_src).stamp
	rm -rf $(eco_src) $(eco_src).tmp
	mkdir -p $(eco_src).tmp
	@echo "copy $(words $(eco_tree_files)) files of $(eco_trees) to $(eco_src)"
	@cp --parents $(eco_tree_files) $(eco_src).tmp/
	patch -d $(eco_src).tmp -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- -i $(CURDIR)/$(eco_patch) > $(eco_src).log
	mv $(eco_src).tmp $(eco_src)
	touch $@
$(eco_rtl): $(eco_src).done ;

# synthesis of the patched RTL, with the channel's script and settings
$(eco_build)/synth.stamp: FORCE designs/dpd_channel.json tools/synth.tcl tools/flow.mk constraints/dpd_channel_func.sdc $(eco_rtl)
	$(stamp)
$(eco_build)/synth.v: $(eco_build)/synth.stamp
	$(call eco_synthesize,$(eco_rtl))

.PHONY: eco-src synth-dpd_channel_eco
eco-src: $(eco_src).done
synth-dpd_channel_eco: $(eco_build)/synth.v

# the signed-off channel, as its finishing stage leaves it
build/dpd_channel/final.v build/dpd_channel/final.def build/dpd_channel/final.spef: build/dpd_channel/final.odb ;

eco_platform = $(FLOW_HOME)/platforms/asap7/lib/NLDM
eco_liberty = $(wildcard $(foreach group,AO INVBUF OA SIMPLE SEQ,$(eco_platform)/asap7sc7p5t_$(group)_RVT_SS_nldm_2*.lib*))
# spares that became registers keep their names; the comparison takes them as those registers
eco_aliases = $$(awk '{printf "--alias %s=%s ", $$1, $$2}' $(eco_build)/aliases.txt)
eco_verify = python3 eco/netlist_patch.py --new $(eco_build)/synth.v --liberty $(eco_liberty) --ignore-port 'scan_out*'

# patch: the change wired into spares of the signed-off channel, found by query, and the phase
# registers' select pins moved from hop's trees to load_start's; metal only, no cell added,
# removed, moved or resized. The patched netlist is then compared with the new one by simulation.
$(eco_build)/patch.stamp: FORCE $(eco_build)/synth.v build/dpd_channel/final.odb build/dpd_channel/final.v build/dpd_channel/final.def build/dpd_channel/final.spef build/dpd_channel/spares.txt eco/metal_patch.py eco/avoided_spares.txt eco/netlist_patch.py eco/patch.tcl eco/leaf_arrival.tcl eco/path_report.tcl eco/loop_report.tcl flow/setup.tcl flow/partition_clock.tcl flow/dpd_channel.tcl constraints/dpd_channel_func.sdc tools/flow.mk
	$(stamp)
$(eco_build)/patched.odb: $(eco_build)/patch.stamp
	$(call eco_layout,leaf_arrival)
	python3 eco/metal_patch.py --base build/dpd_channel/final.v --base-def build/dpd_channel/final.def --liberty $(eco_liberty) \
	  --tcl $(eco_build)/patch_edits.tcl --log $(eco_build)/metal_patch.log --aliases $(eco_build)/aliases.txt \
	  --avoid eco/avoided_spares.txt --arrival $(eco_build)/leaf_arrival.txt > /dev/null
	$(call eco_layout,patch)
	$(eco_verify) --verify $(eco_build)/patched.v $(eco_aliases) > $(eco_build)/patch_verify.log
	cat $(eco_build)/patch.rpt
build/dpd_channel/spares.txt: build/dpd_channel/final.odb ;

# route: the patched nets routed again, every other wire held as signed off; no repair
$(eco_build)/route.stamp: FORCE $(eco_build)/patched.odb eco/route.tcl eco/route_check.tcl eco/rerouted.py eco/path_report.tcl eco/loop_report.tcl flow/setup.tcl flow/dpd_channel.tcl constraints/dpd_channel_func.sdc tools/flow.mk
	$(stamp)
$(eco_build)/eco.odb: $(eco_build)/route.stamp
	$(call eco_layout,route)
	$(call eco_layout,route_check)
	python3 eco/rerouted.py --before build/dpd_channel/final.def --after $(eco_build)/eco.def \
	  --patched $(eco_build)/patch_nets.txt --max-others 0 > $(eco_build)/rerouted.rpt || { cat $(eco_build)/rerouted.rpt; exit 1; }
	cat $(eco_build)/rerouted.rpt

# finish: extraction of the ECO, on the base's fillers and thresholds
$(eco_build)/finish.stamp: FORCE $(eco_build)/eco.odb eco/finish.tcl flow/setup.tcl flow/dpd_channel.tcl constraints/dpd_channel_func.sdc tools/flow.mk
	$(stamp)
$(eco_build)/final.odb: $(eco_build)/finish.stamp
	$(call eco_layout,finish)
	$(eco_verify) --verify $(eco_build)/final.v $(eco_aliases) > $(eco_build)/final_verify.log
$(eco_build)/final.v $(eco_build)/final.def $(eco_build)/final.spef: $(eco_build)/final.odb ;

# stream out; the macro keeps the name dpd_channel
$(eco_build)/gds.stamp: FORCE $(eco_build)/final.odb flow/merge_gds.py
	$(stamp)
$(eco_build)/final.gds: $(eco_build)/gds.stamp
	klayout -zz -rd design=dpd_channel -rd routed=$(eco_build)/final.def -rd gds=$@ -r flow/merge_gds.py > $(eco_build)/gds.log 2>&1

# abstract and timing views, one session a corner
$(eco_build)/views.stamp: FORCE $(eco_build)/final.odb eco/views.tcl flow/views.tcl flow/dpd_channel.tcl constraints/dpd_channel_func.sdc tools/flow.mk
	$(stamp)
$(eco_build)/views.done: $(eco_build)/views.stamp $(eco_build)/final.gds
	mkdir -p $(eco_build)/views
	$(foreach corner,SS TT FF,$(call eco_view,$(corner)) &&) true
	cp $(eco_build)/final.gds $(eco_build)/views/dpd_channel.gds
	touch $@
$(addprefix $(eco_build)/views/dpd_channel,.lef .gds _SS.lib _TT.lib _FF.lib): $(eco_build)/views.done ;

# hand-off set
$(eco_build)/handoff.done: $(eco_build)/views.done
	test -f $(eco_build)/final.spef || { echo "FAIL hand-off dpd_channel_eco: $(eco_build)/final.spef is missing, the layout was not extracted"; exit 1; }
	cp $(eco_build)/final.v $(eco_build)/views/dpd_channel.v
	cp $(eco_build)/final.spef $(eco_build)/views/dpd_channel.spef
	cp constraints/dpd_channel_func.sdc constraints/dpd_channel_shift.sdc $(eco_build)/views/
	touch $@

.PHONY: patch-dpd_channel_eco route-dpd_channel_eco finish-dpd_channel_eco gds-dpd_channel_eco views-dpd_channel_eco handoff-dpd_channel_eco
patch-dpd_channel_eco: $(eco_build)/patched.odb
route-dpd_channel_eco: $(eco_build)/eco.odb
finish-dpd_channel_eco: $(eco_build)/final.odb
gds-dpd_channel_eco: $(eco_build)/final.gds
views-dpd_channel_eco: $(eco_build)/views.done
handoff-dpd_channel_eco: $(eco_build)/handoff.done

# the masks that revision 2 changes: the base's and revision 2's GDS compared layer by layer
.PHONY: eco-masks
eco-masks: build/dpd_channel/final.gds $(eco_build)/final.gds
	$${PYTHON_EXE:-python3} scripts/gds_layers.py $^ --top dpd_channel --layers $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
	  > $(eco_build)/masks.rpt
	tail -n 1 $(eco_build)/masks.rpt
