# Clock insertion delay and skew at the register and SRAM clock pins, one mode at one corner

source [file join [file dirname [info script]] corner.tcl]

set mode $::env(MODE)
set corner $::env(CORNER)
set sdc $::env(MODE_SDC)
set report_file $::env(REPORT)

if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
} else {
  set spef [corner_spef $corner]
}
regsub {^.*__} [file rootname [file tail $corner_liberty($corner)]] {} corner_name

open_corner final $corner
read_spef $spef
read_mode_constraints $sdc

# Sinks
# The SRAM's second port is tied off, clock included, so a constant clock pin is counted
# as tied rather than as a missing arrival.
set macro_cells [get_cells -filter "ref_name == $sram_master"]
set macro_pins {}
foreach pin [get_pins -of_objects $macro_cells] {
  if {[string match clk* [get_property $pin lib_pin_name]]} {
    lappend macro_pins $pin
  }
}
# Spare flip-flops, which carry no function, are counted apart from the registers
set register_pins {}
set spare_pins {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] eq $sram_master} {
    continue
  }
  if {[string match spare_* [get_full_name $cell]]} {
    lappend spare_pins $pin
  } else {
    lappend register_pins $pin
  }
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e6}]
}

# Rising-edge arrival, early and late, of every clocked pin
set arrivals {}
set tied {}
set missing {}
foreach group {registers spares macros} pins [list $register_pins $spare_pins $macro_pins] {
  foreach pin $pins {
    set name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0 && [sta::pin_sim_logic_value $pin] in {0 1}} {
      lappend tied $name
      continue
    }
    if {[llength $clocks] != 1} {
      lappend missing "$name ([llength $clocks] clocks)"
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![finite $late] || ![finite $early]} {
      lappend missing "$name (late $late, early $early)"
      continue
    }
    dict lappend arrivals [get_name [lindex $clocks 0]] [list $group $late $early $name]
  }
}

proc spread {rows index} {
  set values [lmap row $rows {lindex $row $index}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%8.3f %8.3f %8.3f %8.3f" $low $high $mean [expr {$high - $low}]]
}

# Report
set report [open $report_file w]
puts $report "Clock insertion delay and skew, mode $mode, corner $corner_name"
puts $report "Parasitics $spef"
puts $report [format "%d register, %d spare flip-flop and %d SRAM clock pins, %d tied off, %d without an arrival" \
  [llength $register_pins] [llength $spare_pins] [llength $macro_pins] [llength $tied] [llength $missing]]
puts $report ""
puts $report "Rising-edge arrivals in ns. Skew is the spread of one side's arrivals, late or early."
puts $report ""
puts $report [format "%-26s  %-35s  %s" "" "late arrival" "early arrival"]
puts $report [format "%-8s %-10s %6s  %8s %8s %8s %8s  %8s %8s %8s %8s" clock sinks count \
  min max mean skew min max mean skew]

set empty {}
set summary {}
set late_spans {}
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set rows [expr {[dict exists $arrivals $clock] ? [dict get $arrivals $clock] : {}}]
  if {[llength $rows] == 0} {
    lappend empty $clock
    puts $report [format "%-8s %-10s %6d" $clock all 0]
    continue
  }
  foreach group {registers spares macros all} {
    set members [expr {$group eq "all" ? $rows : [lsearch -all -inline -index 0 $rows $group]}]
    if {[llength $members] == 0} {
      puts $report [format "%-8s %-10s %6d" $clock $group 0]
      continue
    }
    puts $report [format "%-8s %-10s %6d  %s  %s" $clock $group [llength $members] \
      [spread $members 1] [spread $members 2]]
  }
  set ordered [lsort -real -index 1 $rows]
  set latest [lindex $ordered end 1]
  set skew [expr {$latest - [lindex $ordered 0 1]}]
  dict set late_spans $clock [list $skew $latest]
  lappend summary [format "%s %s: late arrivals %.3f to %.3f ns, skew %.3f ns, on %d pins (earliest %s, latest %s)" \
    $clock $corner_name [lindex $ordered 0 1] $latest $skew [llength $rows] \
    [lindex $ordered 0 3] [lindex $ordered end 3]]
}
puts $report ""
foreach line $summary {
  puts $report $line
}
foreach name [lrange $missing 0 19] {
  puts $report "No arrival: $name"
}
close $report

foreach line $summary {
  puts "Clock report $mode $line"
}
if {[llength [all_clocks]] == 0 || [llength $empty] > 0 || [llength $missing] > 0} {
  puts "Clock report fails: [llength $empty] clocks without sinks ($empty), [llength $missing] pins without an arrival; see $report_file"
  exit 1
}

# Limits at the slow corner, over every sink of a clock, gated branches and SRAM pins included
if {$corner eq "slow"} {
  set over {}
  dict for {clock span} $late_spans {
    lassign $span skew latest
    if {$skew > $clock_skew_limit} {
      lappend over [format "%s skew %.3f ns over %.2f" $clock $skew $clock_skew_limit]
    }
    if {$latest > $clock_arrival_limit} {
      lappend over [format "%s latest arrival %.3f ns over %.2f" $clock $latest $clock_arrival_limit]
    }
  }
  if {[llength $over] > 0} {
    puts "Clock report fails: [join $over {, }]"
    exit 1
  }
  puts [format "Clock report %s: every clock within a skew of %.2f ns and a latest arrival of %.2f ns" \
    $mode $clock_skew_limit $clock_arrival_limit]
}
