# Setup slack at the slow corner, hold slack at the fast one and drawn net lengths, for stage_margins.py

source [file join [file dirname [info script]] corner.tcl]

set stage $::env(STAGE)
set parasitics $::env(PARASITICS)
set tables $::env(TABLES)
set out $::env(SLACK_OUT)

array set table_delay {setup max hold min}
array set table_corner {setup slow hold fast}
array set table_file [list setup $out.tsv hold ${out}_hold.tsv]

# Estimates take the set-up's wire RC, so they run in a session of both corners as the
# stages do. Extracted wires are read at one corner a session.
if {$parasitics eq "extracted"} {
  if {[llength $tables] != 1} {
    error "an extracted session writes one table, not $tables"
  }
  open_corner $stage $table_corner($tables)
  read_spef $::env(EXTRACTED_SPEF)
  if {$tables eq "setup"} {
    report_wire_length -net [get_nets *] -detailed_route -verbose -file $out.lengths
  }
} else {
  source [file join [file dirname [info script]] load.tcl]
  read_timing_views
  read_db [file join $flow_build $stage.odb]
  apply_tech_setup
  if {$parasitics eq "global_routing"} {
    source [file join [file dirname [info script]] slack.tcl]
    # One rules file holds for every corner of a session, so an estimate with the fast
    # corner's own rules (min) runs in a session of its own.
    if {[info exists ::env(ESTIMATE_RULES)]} {
      set global_route_rules $::env(ESTIMATE_RULES)
    }
    apply_global_route_rc
  }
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

foreach kind $tables {
  set scene_option [expr {$parasitics eq "extracted" ? {} : [list -scenes $table_corner($kind)]}]
  set table [open $table_file($kind) w]
  foreach clock [all_clocks] {
    puts $table "clock\t[get_name $clock]\t[get_property $clock period]"
  }
  set paths [find_timing_paths -path_delay $table_delay($kind) {*}$scene_option -sort_by_slack \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6]
  foreach path $paths {
    set clock [get_property $path endpoint_clock]
    set clock_name [expr {$clock eq "" ? "-" : [get_name $clock]}]
    puts $table "endpoint\t[get_full_name [get_property $path endpoint]]\t$clock_name\t[get_property $path slack]"
  }
  close $table
  puts "Stage $stage ($parasitics, $kind): [llength $paths] endpoints written to $table_file($kind)"
}
