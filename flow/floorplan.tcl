source flow/setup.tcl

foreach lef $lefs { read_lef $lef }
read_verilog $build/synth.v
link_design $design
read_constraints

# scan twins
source flow/scan.tcl
scan_swap

# outline, macros, pins and regions of this level
source flow/${design}_floorplan.tcl

# taps
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $sram_channel -halo_width_y $sram_halo

# power grid
source $grid_script

hook POST_FLOORPLAN_TCL
save_stage floorplan
report_design_area
