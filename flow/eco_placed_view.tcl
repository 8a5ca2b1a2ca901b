# The ECO layout's cells, pins and supplies without its signal wires, in the form of a
# placed stage's DEF, for the floorplan and scan checks

source [file join [file dirname [info script]] load.tcl]

open_stage final
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_def [file join $flow_build final_placed.def]
