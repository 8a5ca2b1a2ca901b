# Hand-off netlists, LEF abstract and SDC, or with CORNER set that corner's timing view

source [file join [file dirname [info script]] corner.tcl]

if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  open_corner final $corner
  read_spef [corner_spef $corner]

  # The SDC's port drivers would count into every arc of the view, and the integrator's
  # own drivers come on top, so the view is written without them.
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  read_mode_constraints $::env(FLOW_SDC)
  rename set_driving_cell ""
  rename sdc_set_driving_cell set_driving_cell

  write_timing_model -library_name rsc_$corner -cell_name $top_module \
    [file join $handoff_dir rsc_$corner.lib]
  exit
}

open_corner final slow
read_mode_constraints $::env(FLOW_SDC)

write_abstract_lef -bloat_occupied_layers [file join $handoff_dir rsc.lef]
write_sdc [file join $handoff_dir rsc_func_written.sdc]

# Fill cells have no Liberty view, so they are taken out of this session's copy before
# the netlists are written
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sky130_fd_sc_hd__fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
write_verilog [file join $handoff_dir rsc.v]
write_verilog -include_pwr_gnd [file join $handoff_dir rsc_pg.v]
