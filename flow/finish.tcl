# Fill, supply connections, and the final database and DEF

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] slack.tcl]

open_stage 15_antenna

# Plain fill in the gaps that decap left: cells placed after routing can break spacing to the wires
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement

# Supplies of every cell, the fill, diodes and new buffers included
connect_supplies

set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are unconnected"
}

# Written before any extraction, which drops the router's patches
save_stage final
