# Synthesis of rsc with gatesyn: gatesyn tools/synth.tcl tech=DIR out=DIR sdc=FILE macro=SRAM [define=NAME] [H_TAPS=N] SOURCES..
set parameters {}
set sources {}
foreach word $argv {
    if {[regexp {^(tech|out|sdc|macro)=(.+)$} $word -> name value]} {
        set option($name) $value
    } elseif {[regexp {^define=([A-Z_]+)$} $word -> name]} {
        lappend parameters -define $name=1
    } elseif {[regexp {^([A-Z_]+)=(.+)$} $word -> name value]} {
        lappend parameters -parameter $name=$value
    } else {
        lappend sources $word
    }
}
foreach name {tech out sdc macro} {
    if {![info exists option($name)]} { error "synth.tcl: $name= is missing" }
}
set out $option(out)
file mkdir $out

# Libraries: the slow corner first, since the first sets the units, and the SRAM's run-time view last
source $option(tech)/kit.tcl
read_liberty $kit_liberty_slow
read_liberty $kit_macro_liberty($option(macro))
read_lef $kit_tech_lef
read_lef $kit_cell_lef
read_lef $kit_macro_lef($option(macro))
flow_source $option(tech)/rc_max.tcl

# Aim short of the period by the placement stage's margin and a guard band of 7% more.
# Synthesis spends all slack beyond its aim on area, so with the margin alone placed slack
# landed anywhere from 0.82 to 1.33 ns against the 1.04 ns margin from edit to edit.
source $option(tech)/margins.tcl
set synthesis_guard 0.07
set_layout_estimate -figures [list aim [expr {1.0 - $stage_margin(place) - $synthesis_guard}]]

set channel [open $option(tech)/dont_use_synthesis.txt]
set_dont_use [split [string trim [read $channel]]]
close $channel

# Settings
set_thread_count 8

# Registers keep their names, polarity and twins so that sign-off's register-by-register checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units stay as modules for the cell count, with optimisation across their borders
set_keep_hierarchy -all -across

# Design
read_rtl -top rsc {*}$parameters {*}$sources
read_sdc -read_dir /opt/signoff $option(sdc)

synthesize -stages $out/stages

# Results
report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate > $out/estimate.txt
report_check_types > $out/design_rules.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/rsc.v

# Cells by unit: each module's own cells from the usage report, times its instances below the top.
# Variants of one module (name$1) are counted together.
set channel [open $out/cell_usage.txt]
set module ""
while {[gets $channel line] >= 0} {
    if {[regexp {^=== (.+) ===$} $line -> module]} {
        if {[llength $module] > 1} {
            set module ""
            continue
        }
        set own($module) {0 0 0}
        set below($module) {}
    } elseif {$module eq ""} {
        continue
    } elseif {[regexp {^\s+(\d+)\s+[\d.]+\s+(sky130\w+)$} $line -> number cell]} {
        lassign $own($module) cells registers macros
        if {[string match sky130_sram_* $cell]} {
            incr macros $number
        } else {
            incr cells $number
        }
        if {[regexp {^sky130_fd_sc_hd__s?e?df} $cell]} { incr registers $number }
        set own($module) [list $cells $registers $macros]
    } elseif {[regexp {^\s+(\d+)\s+-\s+(\w\S*)$} $line -> number child] && [info exists own($child)]} {
        lappend below($module) $child $number
    }
}
close $channel

proc count_instances {module number} {
    global below instances
    set base [lindex [split $module $] 0]
    dict incr instances $base $number
    foreach {child times} $below($module) { count_instances $child [expr {$number * $times}] }
}
proc add_cells {module number} {
    global below own unit_cells
    set base [lindex [split $module $] 0]
    foreach kind {cells registers macros} value $own($module) { dict incr unit_cells $base,$kind [expr {$value * $number}] }
    foreach {child times} $below($module) { add_cells $child [expr {$number * $times}] }
}
set instances {}
set unit_cells {}
count_instances rsc 1
add_cells rsc 1

set report [open $out/units.txt w]
puts $report [format "%-16s %9s %8s %10s %7s" module instances cells registers macros]
set total {0 0 0}
foreach unit [lsort [dict keys $instances]] {
    set values [lmap kind {cells registers macros} { dict get $unit_cells $unit,$kind }]
    set label [expr {$unit eq "rsc" ? "rsc (top)" : $unit}]
    puts $report [format "%-16s %9d %8d %10d %7d" $label [dict get $instances $unit] {*}$values]
    set total [lmap sum $total add $values { expr {$sum + $add} }]
}
puts $report [format "%-16s %9s %8d %10d %7d" total "" {*}$total]
close $report
