# One corner per session on a routed stage, as sign-off times it

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] tech_files.tcl]

set_thread_count $thread_count

set flow_build $::env(FLOW_BUILD)
set handoff_dir $::env(HANDOFF_DIR)
file mkdir $handoff_dir

# Slow cells with the extraction rules' maximum, typical with their nominal, fast with their minimum
array set corner_liberty [list slow $slow_cell_lib typical $kit_liberty_typical fast $fast_cell_lib]
array set corner_rules {slow max typical nom fast min}

proc open_corner {stage corner} {
  read_liberty $::corner_liberty($corner)
  read_liberty $::sram_lib
  read_db [file join $::flow_build $stage.odb]
}

proc extraction_rules {corner} {
  set kit_root [file dirname [file dirname [file dirname [file dirname $::kit_tech_lef]]]]
  return [file join $kit_root libs.tech openlane \
    rules.openrcx.[file tail $kit_root].$::corner_rules($corner).calibre]
}

proc corner_spef {corner} {
  return [file join $::handoff_dir rsc_$corner.spef]
}

# Constraints of a mode on the built tree
proc read_mode_constraints {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
}
