# Power of the final layout in a window of the workload, and the static IR drop it gives

source [file join [file dirname [info script]] corner.tcl]

set report_dir $::env(POWER_DIR)
file mkdir $report_dir

proc write_lines {path lines} {
  set channel [open $path w]
  puts $channel [join $lines "\n"]
  close $channel
}

# Typical corner, functional mode, extracted wires
set corner typical
open_corner final $corner
read_mode_constraints $::env(MODE_SDC)
read_spef [corner_spef $corner]

# Activity of the window
set vcd $::env(POWER_VCD)
if {![file exists $vcd] || [file size $vcd] == 0} {
  error "power: no activity dump at $vcd"
}
set vcd_channel [open $vcd]
set vcd_head [read $vcd_channel 4096]
close $vcd_channel
if {![regexp {\$timescale\s+(1|10|100)\s*(s|ms|us|ns|ps|fs)\s+\$end} $vcd_head -> scale_count scale_unit]} {
  error "power: no timescale in the head of $vcd"
}
array set unit_seconds {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15}
set step_ns [expr {$scale_count * $unit_seconds($scale_unit) * 1e9}]
set window_start_ns $::env(POWER_START_NS)
set window_ns $::env(POWER_LENGTH_NS)
set begin_step [expr {wide(round($window_start_ns / $step_ns))}]
set end_step [expr {wide(round(($window_start_ns + $window_ns) / $step_ns))}]

# The dump ends at the close of the simulation, long after the window, so the window is
# read by its own times to avoid diluting every activity over the rest of the run.
read_vcd -scope $::env(POWER_SCOPE) -begin_time $begin_step -end_time $end_step $vcd

# Share of pins whose power takes the dump's activity. Pins of the clock network take
# the clock's own activity from the constraints even where the dump has them.
sta::with_output_to_variable annotation { report_activity_annotation }
if {![regexp -line {^vcd\s+(\d+)$} $annotation -> read_pins]} {
  error "power: no count of dumped pins in the annotation report:\n$annotation"
}
set sources [dict create vcd 0 clock 0]
foreach pin [concat [get_pins -hierarchical *] [get_ports *]] {
  dict incr sources [lindex [get_property $pin activity] 2]
}
set all_pins [tcl::mathop::+ {*}[dict values $sources]]
set vcd_pins [dict get $sources vcd]
set clock_pins [dict get $sources clock]
set annotated_pct [expr {100.0 * $vcd_pins / $all_pins}]
set least_annotated_pct $::env(POWER_MIN_ANNOTATED_PCT)

# Period of clk_pix in the dump's window. The timer takes a clock pin's activity from
# the constraints, so the dump itself is read to catch a bench that runs another period.
set vcd_channel [open $vcd]
set scopes {}
set clock_code ""
while {[gets $vcd_channel line] >= 0} {
  if {[regexp {^\s*\$scope\s+\S+\s+(\S+)\s+\$end} $line -> name]} {
    lappend scopes $name
  } elseif {[regexp {^\s*\$upscope} $line]} {
    set scopes [lrange $scopes 0 end-1]
  } elseif {[regexp {^\s*\$var\s+\S+\s+1\s+(\S+)\s+clk_pix\s+\$end} $line -> code]
            && [join $scopes /] eq $::env(POWER_SCOPE)} {
    set clock_code $code
    break
  } elseif {[string match {*$enddefinitions*} $line]} {
    break
  }
}
if {$clock_code eq ""} {
  close $vcd_channel
  error "power: no clk_pix in scope $::env(POWER_SCOPE) of $vcd"
}
set change_pattern "(?n)^(?:#\\d+|\[01\][regsub -all {\W} $clock_code {\\&}])$"
set now 0
set clock_value x
set rising_edges 0
set first_rise -1
set last_rise -1
set rest ""
while {![eof $vcd_channel]} {
  set chunk "$rest[read $vcd_channel 16777216]"
  set cut [string last "\n" $chunk]
  set rest [string range $chunk [expr {$cut + 1}] end]
  foreach token [regexp -all -inline $change_pattern [string range $chunk 0 $cut]] {
    if {[string index $token 0] eq "#"} {
      set now [string range $token 1 end]
      continue
    }
    set value [string index $token 0]
    if {$value eq "1" && $clock_value eq "0" && $now > $begin_step && $now <= $end_step} {
      incr rising_edges
      if {$first_rise < 0} {
        set first_rise $now
      }
      set last_rise $now
    }
    set clock_value $value
  }
}
close $vcd_channel
set sdc_period_ns [get_property [get_clocks clk_pix] period]
set dump_period_ns 0.0
if {$rising_edges > 1} {
  set dump_period_ns [expr {$step_ns * ($last_rise - $first_rise) / ($rising_edges - 1)}]
}

# Power by group
sta::with_output_to_variable group_text { report_power -digits 4 }
sta::with_output_to_variable group_json { report_power -digits 6 -format json }
set groups {Sequential Combinational Clock Macro Pad Total}
foreach group $groups {
  set pattern [format {"%s":\s*\{\s*"internal":\s*(\S+),\s*"switching":\s*(\S+),\s*"leakage":\s*(\S+),\s*"total":\s*([^\s,\}]+)} $group]
  if {![regexp $pattern $group_json -> internal switching leakage total]} {
    error "power: no figures of group $group in report_power's output"
  }
  set group_mw($group) [list [expr {1e3 * $internal}] [expr {1e3 * $switching}] \
    [expr {1e3 * $leakage}] [expr {1e3 * $total}]]
}

# SRAMs as their Liberty gives them
set srams [get_cells -filter "ref_name == $sram_master" *]
if {[llength $srams] == 0} {
  error "power: no instance of $sram_master"
}
sta::with_output_to_variable sram_text { report_power -digits 4 -instances $srams }
set sram_liberty_mw 0.0
set sram_rows 0
foreach line [split $sram_text "\n"] {
  if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+([0-9.eE+-]+)\s+(\S*sram\S*)$} $line -> internal switching leakage total name]} {
    set sram_liberty_mw [expr {$sram_liberty_mw + 1e3 * $total}]
    incr sram_rows
  }
}
if {$sram_rows != [llength $srams]} {
  error "power: read $sram_rows of [llength $srams] SRAM rows in report_power's output"
}

# IR drop, with every SRAM at the specification's power in place of its Liberty's
set sram_mw $::env(POWER_SRAM_MW)
foreach sram $srams {
  set_pdnsim_inst_power -inst [get_full_name $sram] -power [expr {1e-3 * $sram_mw}]
}
set supply_volts 1.80
set_pdnsim_net_voltage -net $power_net -voltage $supply_volts
set_pdnsim_net_voltage -net $ground_net -voltage 0.0

# The chip grid's met5 straps lie along the block's own, which are the block's supply pins,
# so every node of a net's top layer (met5) is taken as a source.
set drop_limit_pct $::env(IR_LIMIT_PCT)
foreach net [list $power_net $ground_net] {
  set voltage_file [file join $report_dir ir_$net.csv]
  file delete $voltage_file
  analyze_power_grid -net $net -source_type FULL -voltage_file $voltage_file
  if {![file exists $voltage_file]} {
    error "power: analyze_power_grid wrote no voltages of $net"
  }
  set nominal [expr {$net eq $power_net ? $supply_volts : 0.0}]
  set worst_drop 0.0
  set worst_place ""
  set rows 0
  set channel [open $voltage_file]
  gets $channel
  while {[gets $channel line] >= 0} {
    lassign [split $line ","] instance terminal layer x y volts
    if {![string is double -strict $volts]} {
      close $channel
      error "power: unparsed line in $voltage_file: $line"
    }
    incr rows
    set drop [expr {abs($volts - $nominal)}]
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst_place "$instance ($terminal) at $x $y um"
    }
  }
  close $channel
  if {$rows == 0} {
    error "power: $voltage_file holds no pin"
  }
  set drop_mv($net) [expr {1e3 * $worst_drop}]
  set drop_pct($net) [expr {100.0 * $worst_drop / $supply_volts}]
  set drop_place($net) $worst_place
  set drop_pins($net) $rows
}

# Summary
set total_mw [lindex $group_mw(Total) 3]
set sram_count [llength $srams]
set grid_mw [expr {$total_mw - $sram_liberty_mw + $sram_count * $sram_mw}]
set summary [list \
  "Power estimate of [file join $::flow_build final.odb] at $corner ($::corner_liberty($corner))" \
  "" \
  "window: $window_start_ns ns to [expr {$window_start_ns + $window_ns}] ns of $vcd, scope $::env(POWER_SCOPE)" \
  [format "clk_pix in the window: %.3f ns over %d rising edges (constraints %.3f ns)" \
    $dump_period_ns $rising_edges $sdc_period_ns] \
  [format "pins with dumped activity: %d of %d, %.2f %% (at least %s %%)" \
    $vcd_pins $all_pins $annotated_pct $least_annotated_pct] \
  [format "pins at their clock's activity: %d, of which %d also in the dump; others: %s" \
    $clock_pins [expr {$read_pins - $vcd_pins}] [dict remove $sources vcd clock]] \
  "" \
  [format "%-14s %10s %10s %10s %10s" group internal switching leakage "total mW"]]
foreach group $groups {
  lappend summary [format "%-14s %10.3f %10.3f %10.4f %10.3f" $group {*}$group_mw($group)]
}
lappend summary "" \
  [format "SRAMs by their Liberty: %.3f mW for %d, %.3f mW each" \
    $sram_liberty_mw $sram_count [expr {$sram_liberty_mw / $sram_count}]] \
  [format "power for the IR drop: %.3f mW, with each SRAM at %s mW" $grid_mw $sram_mw] \
  ""
set failures {}
foreach net [list $power_net $ground_net] {
  set verdict [expr {$drop_pct($net) <= $drop_limit_pct ? "pass" : "FAIL"}]
  lappend summary [format "IR drop %s: %.3f mV, %.4f %% of %.2f V (at most %s %%), %s, worst at %s over %d pins" \
    $net $drop_mv($net) $drop_pct($net) $supply_volts $drop_limit_pct $verdict $drop_place($net) $drop_pins($net)]
  if {$verdict ne "pass"} {
    lappend failures "IR drop of $net over the limit"
  }
}
if {$annotated_pct < $least_annotated_pct} {
  lappend failures [format "only %.2f %% of the pins have dumped activity" $annotated_pct]
}
set window_cycles [expr {int($window_ns / $sdc_period_ns)}]
if {$rising_edges < $window_cycles - 1} {
  lappend failures "the dump holds $rising_edges clk_pix edges of the window's $window_cycles cycles"
}
if {abs($dump_period_ns / $sdc_period_ns - 1.0) > 0.01} {
  lappend failures [format "clk_pix runs at %.3f ns in the window, not at %.3f ns" $dump_period_ns $sdc_period_ns]
}
lappend summary "" [expr {[llength $failures] == 0 ? "POWER PASS" : "POWER FAIL: [join $failures {; }]"}]

write_lines [file join $report_dir power.txt] $summary
write_lines [file join $report_dir power_groups.txt] [list $group_text $annotation $sram_text]
puts [join $summary "\n"]
if {[llength $failures] > 0} {
  error "power: [join $failures {; }]"
}
