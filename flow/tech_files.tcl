# Kit views and the technology set-up's files

set tech_dir $::env(TECH_DIR)
source [file join $tech_dir kit.tcl]
source [file join $tech_dir layers.tcl]
source [file join $tech_dir margins.tcl]

set tech_lef $kit_tech_lef
set cell_lef $kit_cell_lef
set sram_lef $kit_macro_lef($sram_master)
set sram_lib $kit_macro_liberty($sram_master)
set slow_cell_lib $kit_liberty_slow
set fast_cell_lib $kit_liberty_fast

# Wire RC by corner: the extraction rules' worst case with the slow cells, best case
# with the fast ones
set layer_rc_files [dict create \
  slow [file join $tech_dir rc_max.tcl] \
  fast [file join $tech_dir rc_min.tcl]]

set dont_use_cells {}
set list_file [open [file join $tech_dir dont_use.txt]]
foreach line [split [read $list_file] "\n"] {
  set name [string trim [lindex [split $line "#"] 0]]
  if {$name ne ""} {
    lappend dont_use_cells $name
  }
}
close $list_file
