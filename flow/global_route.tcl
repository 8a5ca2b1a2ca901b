# Global route on met1 to met4, antenna repair and timing repair on the routes

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] slack.tcl]

open_stage 12_cts
apply_global_route_rc
set ::clock_tree_built 1
read_constraints

set report_dir [file join $flow_build reports]
file mkdir $report_dir

# Routing capacity
# Six macros leave the logic one band and four signal layers, so met1 and met2 give up
# the most capacity for pin access and the upper layers carry the long buses.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set congestion_report [file join $report_dir groute_congestion.rpt]
file delete -force $congestion_report
global_route -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $congestion_report

estimate_parasitics -global_routing
timing_summary "Global route"

# SRAM clock arrivals on the routes
# Placement estimates of the long wires to the SRAMs miss the routed ones by up to 0.2 ns,
# and on the global routes they come within 0.03 ns. Where the outline asks for it, each
# SRAM's gate and the buffer in front of it take the sizes that bring its clk0 nearest the
# middle of the pixel registers' arrivals, at the slow corner.
if {[info exists sram_clock_trim] && $sram_clock_trim} {
  set block [ord::get_db_block]
  set register_arrivals {}
  foreach pin [all_registers -clock $pixel_clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] name] ne $sram_master} {
      lappend register_arrivals [get_property $pin arrival_max_rise]
    }
  }
  set earliest [tcl::mathfunc::min {*}$register_arrivals]
  set latest [tcl::mathfunc::max {*}$register_arrivals]
  set aim [expr {($earliest + $latest) / 2.0}]
  puts [format "SRAM clock trim: registers arrive %.3f to %.3f ns, aim %.3f ns" $earliest $latest $aim]

  global_route -start_incremental
  set gate_sizes {sky130_fd_sc_hd__sdlclkp_1 sky130_fd_sc_hd__sdlclkp_2 sky130_fd_sc_hd__sdlclkp_4}
  set buffer_sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
  foreach macro [srams] {
    set clock_pin [$macro findITerm clk0]
    set gate [net_driver [$clock_pin getNet]]
    if {$gate eq "" || ![is_clock_gate $gate]} {
      continue
    }
    set buffer [net_driver [[$gate findITerm CLK] getNet]]
    if {$buffer eq "" || ![is_repeater $buffer]} {
      error "no buffer in front of [$gate getName]"
    }
    set pin [sta::db_to_sta_pin $clock_pin]
    set before [get_property $pin arrival_max_rise]
    set best ""
    foreach gate_size $gate_sizes {
      replace_cell [sta::db_to_sta_inst $gate] [get_lib_cells */$gate_size]
      foreach buffer_size $buffer_sizes {
        replace_cell [sta::db_to_sta_inst $buffer] [get_lib_cells */$buffer_size]
        estimate_parasitics -global_routing
        set arrival [get_property $pin arrival_max_rise]
        if {$best eq "" || abs($arrival - $aim) < abs([lindex $best 0] - $aim)} {
          set best [list $arrival $gate_size $buffer_size]
        }
      }
    }
    lassign $best arrival gate_size buffer_size
    replace_cell [sta::db_to_sta_inst $gate] [get_lib_cells */$gate_size]
    replace_cell [sta::db_to_sta_inst $buffer] [get_lib_cells */$buffer_size]
    puts [format "%s/clk0: %.3f ns, %.3f ns with %s and %s" [$macro getName] $before $arrival $gate_size $buffer_size]
  }
  set_placement_padding -masters $tie_master -left 1 -right 1
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_report
  estimate_parasitics -global_routing
  timing_summary "After SRAM clock trim"
}

# Timing repair on the routes where the stage margin or hold is missed
set setup_margin [format %.3f [expr {$stage_margin(groute) * [shortest_period]}]]
set hold_margin 0.1
if {[worst_slack max slow] < $setup_margin || [worst_slack min fast] < 0.0} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  repair_design_both_modes global_routing
  set_placement_padding -masters $tie_master -left 1 -right 1
  detailed_placement
  global_route -end_incremental -congestion_report_file $congestion_report
  estimate_parasitics -global_routing
  timing_summary "After repair on the routes"
}

# Antennas
# The SRAM views carry gate areas from the set-up, so nets into the macros are repaired too.
# The set-up's cell views leave out the antenna diode's gate area, so the repair reads
# the ratios that sign-off reads, and a margin of 30% keeps them clear after detailed
# routing.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement

estimate_parasitics -global_routing
timing_summary "After antenna repair"
report_design_area
report_clock_skew -setup -scenes slow

# Overflow is counted against the capacity that the layer adjustments leave, so a few
# gcells over by one track still route clean in detail. It is reported for the run
# record, and the router's own violation count after detailed routing decides.
puts "Global route overflow: [count_report_markers $congestion_report] gcells"

save_stage 13_grt
