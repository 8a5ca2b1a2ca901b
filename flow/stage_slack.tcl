# Setup slack of every endpoint at the slow corner, and drawn net lengths, for stage_margins.py

source [file join [file dirname [info script]] corner.tcl]

set stage $::env(STAGE)
set parasitics $::env(PARASITICS)
set out $::env(SLACK_OUT)

# Estimates take the set-up's wire RC, so they run in a session of both corners as the
# stages do. Extracted wires need only the slow corner.
if {$parasitics eq "extracted"} {
  open_corner $stage slow
  read_spef $::env(EXTRACTED_SPEF)
  report_wire_length -net [get_nets *] -detailed_route -verbose -file $out.lengths
  set scene_option {}
} else {
  source [file join [file dirname [info script]] load.tcl]
  read_timing_views
  read_db [file join $flow_build $stage.odb]
  apply_tech_setup
  if {$parasitics eq "global_routing"} {
    source [file join [file dirname [info script]] slack.tcl]
    apply_global_route_rc
  }
  set scene_option {-scenes slow}
}

if {$stage ne "11_placed"} {
  set ::clock_tree_built 1
}
set ::scan_en_free 1
read_sdc $::env(FLOW_SDC)

switch $parasitics {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing -spef_file $out.spef
  }
  extracted {}
  default {
    error "unknown PARASITICS $parasitics"
  }
}

set table [open $out.tsv w]
foreach clock [all_clocks] {
  puts $table "clock\t[get_name $clock]\t[get_property $clock period]"
}
set paths [find_timing_paths -path_delay max {*}$scene_option -sort_by_slack \
  -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6]
foreach path $paths {
  set clock [get_property $path endpoint_clock]
  set clock_name [expr {$clock eq "" ? "-" : [get_name $clock]}]
  puts $table "endpoint\t[get_full_name [get_property $path endpoint]]\t$clock_name\t[get_property $path slack]"
}
close $table
puts "Stage $stage ($parasitics): [llength $paths] endpoints written to $out.tsv"
