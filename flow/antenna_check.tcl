# Antenna check of a routed stage, and the list of gate pins that the ECO protects

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] tech_files.tcl]

set_thread_count $thread_count

set flow_build $::env(FLOW_BUILD)
set stage $::env(STAGE)
set report_dir [file join $flow_build reports]
file mkdir $report_dir

# The set-up's cell views leave out the antenna diode's gate area, as sign-off's do, so
# this check reads the ratios that sign-off reads.
set lef_file [open $cell_lef]
set cell_text [read $lef_file]
close $lef_file

foreach lef [list $tech_lef $cell_lef $sram_lef] {
  read_lef $lef
}
read_def [file join $flow_build $stage.def]

set report_file [file join $report_dir antenna_$stage.rpt]
check_antennas -report_file $report_file

# Diode size and ratio gain
# Each layer's limit rises along the technology LEF's PWL with the diffusion area on the
# net. The last segment's slope gives the gain of one more diode.
set diode_master sky130_fd_sc_hd__diode_2
if {![regexp "MACRO $diode_master\\s.*?ANTENNADIFFAREA (\[0-9.\]+) ;" $cell_text -> diode_area]} {
  error "no ANTENNADIFFAREA for $diode_master in $cell_lef"
}

set lef_file [open $tech_lef]
set tech_text [read $lef_file]
close $lef_file

proc diode_gain {layer kind} {
  set keyword [dict get {{Gate area} ANTENNADIFFAREARATIO {Side area} ANTENNADIFFSIDEAREARATIO} $kind]
  if {![regexp "\nLAYER $layer\\s.*?\nEND $layer" $::tech_text layer_text]
      || ![regexp "$keyword PWL \\((.*?)\\) ;" $layer_text -> points]} {
    error "no $keyword for $layer in $::tech_lef"
  }
  set points [string map {( "" ) ""} $points]
  lassign [lrange $points end-3 end] area_low ratio_low area_high ratio_high
  return [expr {($ratio_high - $ratio_low) / ($area_high - $area_low) * $::diode_area}]
}

# Violations by gate pin
# A pin keeps the largest number of diodes that any of its layers asks for.
set pins [dict create]
set report [open $report_file]
foreach line [split [read $report] "\n"] {
  regexp {^Net:\s+(\S+)} $line -> net
  regexp {^\s+Pin:\s+(\S+)} $line -> pin_path
  regexp {^\s+Layer:\s+(\S+)} $line -> layer
  regexp {Partial area ratio:\s+([0-9.]+)} $line -> ratio
  if {![string match "*VIOLATED*" $line]} {
    continue
  }
  if {![regexp {Required ratio:\s+([0-9.]+) \((Gate area|Side area)\) \(VIOLATED\)} $line -> limit kind]} {
    error "unparsed antenna violation: $line"
  }
  set diodes [expr {max(1, int(ceil(($ratio - $limit) / [diode_gain $layer $kind])))}]
  set key [list [string map {\\ ""} $net] [string map {\\ ""} $pin_path]]
  if {![dict exists $pins $key] || [lindex [dict get $pins $key] end] < $diodes} {
    dict set pins $key [list $layer $ratio $limit $diodes]
  }
}
close $report

# One line a pin: net, instance, pin, layer, ratio, limit, diodes
set list_file [file join $report_dir antenna_$stage.txt]
set out [open $list_file w]
set total_diodes 0
dict for {key figures} $pins {
  lassign $key net pin_path
  set slash [string last / $pin_path]
  set inst [string range $pin_path 0 [expr {$slash - 1}]]
  set pin [string range $pin_path [expr {$slash + 1}] end]
  puts $out [join [list $net $inst $pin {*}$figures] "\t"]
  incr total_diodes [lindex $figures end]
}
close $out

puts "Antenna check of $stage: [dict size $pins] gate pins over the limit, $total_diodes diodes asked for"
