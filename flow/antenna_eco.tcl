# Antenna ECO on the routed database: diodes beside the gate pins that the antenna check lists

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] slack.tcl]

open_stage 14_drt
apply_global_route_rc
set ::clock_tree_built 1
read_constraints

set block [ord::get_db_block]
set report_dir [file join $flow_build reports]

global_route -start_incremental
estimate_parasitics -global_routing
timing_summary "Before antenna ECO"

# Diodes
# Each lands on the gate pin's centre and is legalized below. The list gives the count
# that the pin's worst layer needs.
set diode [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
set list_file [open [file join $report_dir antenna_14_drt.txt]]
set entries [split [string trim [read $list_file]] "\n"]
close $list_file

set touched_nets {}
set new_diodes {}
foreach entry $entries {
  lassign [split $entry "\t"] net_name inst_name pin_name layer ratio limit count
  set net [$block findNet $net_name]
  set inst [$block findInst $inst_name]
  if {$net eq "NULL" || $inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
    error "antenna list names $net_name $inst_name/$pin_name, which the database lacks"
  }
  set pin_box [[$inst findITerm $pin_name] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set name antenna_eco_[llength $new_diodes]
    set cell [odb::dbInst_create $block $diode $name]
    [$cell findITerm DIODE] connect $net
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    lappend new_diodes $cell
  }
  lappend touched_nets $net
  puts [format "%s %s/%s: %s ratio %s against %s, %d diodes" \
    $net_name $inst_name $pin_name $layer $ratio $limit $count]
}
puts "Antenna ECO: [llength $new_diodes] diodes on [llength $entries] gate pins"

# Decap fills the rows before detailed routing, so room for each diode is made by taking
# out the decap cells beside its pin. Plain fill closes what is left in the final stage.
set freed 0
set reach [dbu 6.0]
foreach cell $new_diodes {
  lassign [$cell getLocation] x y
  foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__decap_* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x - $reach && [$box xMin] < $x + $reach && [$box yMax] > $y - $reach && [$box yMin] < $y + $reach} {
      odb::dbInst_destroy $inst
      incr freed
    }
  }
}
puts "Antenna ECO: $freed decap cells taken out for diodes"

# Legalize the new diodes alone
# Every other placed cell is locked for the legalizer and set back to placed after it.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_diodes $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters $tie_master -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Some earlier legalizations ran without the tie cells' padding, so the check goes without it.
set_placement_padding -masters $tie_master -left 0 -right 0
check_placement

# Reroute the touched nets
foreach net [lsort -unique $touched_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

detailed_route_counted [file join $report_dir antenna_eco_drc.rpt]

# Supplies of the new diodes
connect_supplies

estimate_parasitics -global_routing
timing_summary "After antenna ECO"

save_stage 15_antenna
