# Power of one stage's layout at the typical corner, from a simulated run's activity

source [file join [file dirname [info script]] corner.tcl]

set stage $::env(STAGE)
set report_file $::env(REPORT)
set sram_mw $::env(SRAM_MW)

open_corner $stage typical

# Constraints of the functional mode, as sign-off reads them, on the built tree
if {$stage ne "11_placed"} {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)

# Wires: estimates by stage, extracted parasitics on the final layout. The SDC's clock
# arrivals keep a reduced model of each net, so wires are given after it.
switch $stage {
  11_placed -
  12_cts {
    source [file join $tech_dir rc_nom.tcl]
    set parasitics "placement estimate, nominal layer RC"
    estimate_parasitics -placement
  }
  13_grt {
    source [file join [file dirname [info script]] slack.tcl]
    set global_route_rules nom
    apply_global_route_rc
    set parasitics "global-route estimate, nominal extraction rules"
    estimate_parasitics -global_routing
  }
  final {
    set spef [corner_spef typical]
    set parasitics "extracted, [file tail $spef]"
    read_spef $spef
  }
  default {
    error "no power estimate for stage $stage"
  }
}

# Activity of the simulated run, over the whole dump or a window of it in the dump's steps
set window {}
foreach {option name} {-begin_time VCD_BEGIN -end_time VCD_END} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    lappend window $option $::env($name)
  }
}
read_vcd -scope $::env(VCD_SCOPE) {*}$window $::env(VCD)

# Per instance, with the same columns as sign-off's table, and the activity of every pin
set scene [sta::cmd_scene]
set table [open $::env(INSTANCES) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set pin_table [open $::env(ACTIVITY) w]
puts $pin_table "pin\ttoggles_per_s\tduty\tsource"
set pins 0
set annotated 0
set clock_pins 0
set srams 0
set liberty_total 0.0
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set power [sta::instance_power $inst $scene]
  if {[llength $power] != 4} {
    error "no power for [get_full_name $inst] ($cell)"
  }
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}$power] \t]
  set liberty_total [expr {$liberty_total + [lindex $power 3]}]
  if {$cell eq $sram_master} {
    incr srams
  }
  set has_liberty [expr {[$inst liberty_cell] ne "NULL"}]
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    # Taps and fill have no Liberty view and no signal pins
    if {!$has_liberty} {
      error "no Liberty view of $cell, which drives [get_full_name $pin]"
    }
    lassign [get_property $pin activity] rate duty origin
    incr pins
    if {$origin eq "vcd"} {
      incr annotated
    } elseif {$origin eq "clock"} {
      incr clock_pins
    }
    puts $pin_table [join [list [string map {\\ {}} [get_full_name $pin]] $rate $duty $origin] \t]
  }
}
foreach port [get_ports *] {
  if {[sta::port_direction $port] in {power ground}} {
    continue
  }
  lassign [get_property $port activity] rate duty origin
  puts $pin_table [join [list [string map {\\ {}} [get_full_name $port]] $rate $duty $origin] \t]
}
close $table
close $pin_table

# The timer gives an ungated clock net its clock's activity ahead of the dump's, which is
# the same. A dump that names too few of the other pins gives no estimate.
if {$annotated + $clock_pins < 0.95 * $pins} {
  error "only $annotated of $pins pins have activity from the dump, and $clock_pins from a clock"
}

# Group totals, then the run's figure with the specification's allowance for each SRAM
set report [open $report_file w]
puts $report "Stage $stage, $parasitics, typical corner"
puts $report "Activity of run $::env(RUN_NAME), [expr {$window eq {} ? {the whole dump} : "dump window $window"}]"
puts $report [format "Pins annotated from the dump: %d of %d (%.2f%%)" $annotated $pins [expr {100.0 * $annotated / max($pins, 1)}]]
puts $report [format "Pins of ungated clock nets, at the clock's own rate: %d" $clock_pins]
close $report
report_power -digits 4 >> $report_file
set report [open $report_file a]
set liberty_mw [expr {1000.0 * $liberty_total}]
set total_mw [expr {$liberty_mw + $srams * $sram_mw}]
puts $report [format "Liberty power: %.3f mW" $liberty_mw]
puts $report [format "SRAM allowance: %d x %.1f mW" $srams $sram_mw]
puts $report [format "Total power: %.3f mW" $total_mw]
close $report
puts [format "Total power: %.3f mW (stage %s, %d of %d pins annotated)" $total_mw $stage $annotated $pins]

