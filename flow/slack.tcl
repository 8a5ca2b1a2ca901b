# Slack, wire estimate, routing and supply helpers of the stages after placement

proc worst_slack {delay scene} {
  set worst 1e30
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc total_negative_slack {delay scene} {
  set total 0.0
  foreach path [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
    set total [expr {$total + [get_property $path slack]}]
  }
  return $total
}

proc shortest_period {} {
  set shortest 1e30
  foreach clock [all_clocks] {
    set shortest [expr {min($shortest, [get_property $clock period])}]
  }
  return $shortest
}

# Setup at the slow corner and hold at the fast one, on one line for the run table
proc timing_summary {label} {
  puts [format "%s: setup WNS %.3f ns TNS %.3f ns (slow), hold WNS %.3f ns TNS %.3f ns (fast)" $label \
    [worst_slack max slow] [total_negative_slack max slow] \
    [worst_slack min fast] [total_negative_slack min fast]]
}

# Wire RC for global-route estimates
# With the set-up's layer values the router measures a global route from gcell centre to
# gcell centre, which adds a gcell (6.9 um) to every wire and doubles the short nets.
# Once the kit's extraction rules are read it follows taut wires along the global routes
# and prices them by the rules that extraction uses. The rules replace the set-up's
# values for every corner of the session, so the fast corner is estimated with the slow
# corner's rules (global_route_rules).
proc apply_global_route_rc {} {
  set kit_root [file dirname [file dirname [file dirname [file dirname $::kit_tech_lef]]]]
  set rules [file join $kit_root libs.tech openlane \
    rules.openrcx.[file tail $kit_root].$::global_route_rules.calibre]
  if {![file readable $rules]} {
    error "no extraction rules for global-route estimates at $rules"
  }
  source $::env(ROUTER_HOOKS)
  read_estimate_rules $rules
  puts "Global-route estimates from [file tail $rules]"
}

# Design-rule repair in both modes
# The functional SDC holds scan_mode low, which makes the scan outputs constant and leaves
# their nets without estimates, so the case analysis is lifted and the wires estimated
# again (placement or global_routing) before the repair.
proc repair_design_both_modes {estimate} {
  unset_case_analysis [get_ports $::scan_mode_port]
  estimate_parasitics -$estimate
  repair_design
  read_constraints
  estimate_parasitics -$estimate
}

# Markers in a router report, one "violation type" line each; no report means none
proc count_report_markers {report_file} {
  set markers 0
  if {[file exists $report_file]} {
    set report [open $report_file]
    foreach line [split [read $report] "\n"] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr markers
      }
    }
    close $report
  }
  return $markers
}

# Detailed route, then the count of violations the router left
proc detailed_route_counted {drc_report} {
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  set violations [count_report_markers $drc_report]
  puts "Router violations: $violations"
  return $violations
}

# Decap count and capacitance on each supply net, from the set-up's table
proc report_decap {capacitance_table report_file} {
  set cells 0
  set rails [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $capacitance_table $master]} {
      continue
    }
    incr cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      if {$net eq "NULL"} {
        error "[$inst getName] has an unconnected supply pin"
      }
      if {[[$iterm getMTerm] getName] in {VPWR VGND}} {
        set rail [$net getName]
        set sum [expr {[dict exists $rails $rail] ? [dict get $rails $rail] : 0.0}]
        dict set rails $rail [expr {$sum + [dict get $capacitance_table $master]}]
      }
    }
  }
  set lines [list "Decap cells: $cells"]
  dict for {rail capacitance} $rails {
    lappend lines [format "Decap on %s: %.1f pF" $rail [expr {$capacitance / 1000.0}]]
  }
  set report [open $report_file w]
  puts $report [join $lines "\n"]
  close $report
  puts [join $lines "\n"]
}
