THREADS ?= 4

# synthesis: gatesyn
synthesize = gatesyn tools/synth.tcl $(1) build/$(1) $(2) > build/$(1)/synth.log 2>&1

# layout: laypnr, which takes OpenROAD's commands and variables
layout = DESIGN=$(1) laypnr -threads $(THREADS) -exit flow/$(2).tcl > build/$(1)/$(2).log 2>&1
view = DESIGN=$(1) VIEW_CORNER=$(2) laypnr -threads $(THREADS) -exit flow/views.tcl > build/$(1)/views_$(2).log 2>&1

# laypnr's tree builder spends skew on timing unless a limit bounds it
export CTS_ARGS = -max_skew 30

# floorplan and scan targets of a placed level, in OpenROAD's Python
floorplan_check = openroad -no_splash -python scripts/check_floorplan.py
