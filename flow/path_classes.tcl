# Worst setup slack of clk_pix by path class after placement, at the slow corner
# STAGE names the placed stage, REPORT the table to write.

source [file join [file dirname [info script]] load.tcl]

open_stage $::env(STAGE)
read_constraints
estimate_parasitics -placement

set period [get_property [get_clocks $pixel_clock] period]
set margin [expr {$stage_margin(place) * $period}]

# Path class
# A path from a macro or a port takes the class of that start; any other path takes the
# unit of its endpoint register: three levels inside the core, one elsewhere.
proc path_class {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $end]
  if {[get_property $start is_port]} {
    return "from port [regsub {\[[0-9]+\]$} $start_name {[*]}]"
  }
  if {[get_property $end is_port]} {
    return "to port [regsub {\[[0-9]+\]$} $end_name {[*]}]"
  }
  set start_cell [get_cells -of_objects $start]
  if {[get_property [get_lib_cells -of_objects $start_cell] name] eq $::sram_master} {
    return "SRAM read"
  }
  set levels [lrange [split [get_full_name [get_cells -of_objects $end]] .] 0 end-1]
  if {[llength $levels] == 0} {
    return "top"
  }
  if {[lindex $levels 0] eq "core"} {
    return [join [lrange $levels 0 2] .]
  }
  return [lindex $levels 0]
}

set paths [find_timing_paths -path_group $pixel_clock -sort_by_slack -group_path_count 1000000 \
  -endpoint_path_count 1 -corner slow]
if {[llength $paths] == 0} {
  error "no clk_pix paths found"
}

set classes {}
foreach path $paths {
  set class [path_class $path]
  set slack [get_property $path slack]
  if {![dict exists $classes $class]} {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    dict set classes $class [list $slack 0 0 $start $end]
  }
  lassign [dict get $classes $class] worst count under start end
  incr count
  if {$slack < $margin} {
    incr under
  }
  dict set classes $class [list $worst $count $under $start $end]
}

set report [open $::env(REPORT) w]
puts $report [format "# %s, clk_pix %.3f ns, placement margin %.3f ns, slow corner, placement estimate" \
  $::env(STAGE) $period $margin]
puts $report "class\tworst_slack_ns\tendpoints\tunder_margin\tworst_start\tworst_end"
foreach class [lsort [dict keys $classes]] {
  lassign [dict get $classes $class] worst count under start end
  puts $report [format "%s\t%.3f\t%d\t%d\t%s\t%s" $class $worst $count $under $start $end]
}
close $report
puts "Path classes: [dict size $classes] classes over [llength $paths] endpoints"
