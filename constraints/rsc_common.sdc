# Constraints of rsc common to both modes, after the mode file has set the periods and test_mode_value

# Clocks
create_clock -name clk_pix -period $pixel_period [get_ports clk_pix]
create_clock -name clk_fab -period $fabric_period [get_ports clk_fab]
set_clock_uncertainty -setup [format %.4f [expr {0.03 * $pixel_period}]] [get_clocks clk_pix]
set_clock_uncertainty -setup [format %.4f [expr {0.03 * $fabric_period}]] [get_clocks clk_fab]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_pix clk_fab}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Crossings between the clocks
set shorter_period [expr {min($pixel_period, $fabric_period)}]

# The clocks are asynchronous. Every crossing goes through a two-flop synchronizer or is a FIFO word
# read only after its Gray pointer has been synchronized, so each path is bounded by the shorter period
# instead of cut: the pointer bits then settle within one source cycle and a word is stable before it is read.
set_max_delay $shorter_period -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_pix]
set_max_delay $shorter_period -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_fab]

# Hold is meaningless between asynchronous clocks, and the synchronizers absorb any early arrival.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_fab]

# Resets
set resets [get_ports {rst_pix_n rst_fab_n}]

# Each reset asserts asynchronously and is released through its domain's synchronizer. Assertion must reach
# every reset pin within one cycle of the faster clock, far inside the shortest reset of 8 cycles.
set_max_delay $shorter_period -ignore_clock_latency -from $resets

# Removal is not timed at the port because release is synchronized, or in test driven by the tester.
set_false_path -hold -from $resets

# Modes
set test_inputs [get_ports {scan_mode scan_en}]

# scan_mode is constant within each mode: low in functional mode and high in shift.
set_case_analysis $test_mode_value [get_ports scan_mode]

if {!([info exists ::scan_en_free] && $::scan_en_free)} {
    # scan_en follows scan_mode. The layout flow may set scan_en_free to leave it untied, so that hold
    # repair also sees the scan paths between flip-flops.
    set_case_analysis $test_mode_value [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have only a typical view, so their delays get twice the derate of the cells.
# The pattern takes whichever of the kit's line-buffer macros the level uses.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# Design rules
# The SRAM's own slew limit of 0.04 ns on address and mask is met by no cell, so its pins are held to
# this design limit instead (OpenSTA takes no slew limit on a pin).
set_max_transition 0.75 [current_design]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set fabric [at_mean_arrival clk_fab]
set pixel [at_mean_arrival clk_pix]

# Stream from the strip DMA
set stream_inputs [get_ports {s_data* s_valid s_last}]
set_input_delay {*}$fabric -max 5.0 $stream_inputs
set_input_delay {*}$fabric -min 0.0 $stream_inputs
set_output_delay {*}$fabric -max 5.0 [get_ports s_ready]
set_output_delay {*}$fabric -min 0.0 [get_ports s_ready]

# Halftoner
set halftoner_outputs [get_ports {m_data* m_tag* m_keep* m_valid m_last m_frame_last}]
set_input_delay {*}$pixel -max 5.2 [get_ports m_ready]
set_input_delay {*}$pixel -min 0.0 [get_ports m_ready]
set_output_delay {*}$pixel -max 5.2 $halftoner_outputs
set_output_delay {*}$pixel -min 0.0 $halftoner_outputs

# Status, with the halftoner's budget because its reader is not specified
set_output_delay {*}$pixel -max 5.2 [get_ports st_*]
set_output_delay {*}$pixel -min 0.0 [get_ports st_*]

# Scan chains: chain 0 runs on the fabric clock, chains 1 to 7 on the pixel clock. The tester's budget
# is a quarter of the period, and test inputs get it on both clocks because they reach both domains.
set fabric_scan [format %.4f [expr {0.25 * $fabric_period}]]
set pixel_scan [format %.4f [expr {0.25 * $pixel_period}]]
set fabric_chain_in [get_ports {scan_in[0]}]
set fabric_chain_out [get_ports {scan_out[0]}]
set pixel_chain_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set pixel_chain_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$fabric -max $fabric_scan $fabric_chain_in
set_input_delay {*}$fabric -min 0.0 $fabric_chain_in
set_output_delay {*}$fabric -max $fabric_scan $fabric_chain_out
set_output_delay {*}$fabric -min 0.0 $fabric_chain_out
set_input_delay {*}$pixel -max $pixel_scan $pixel_chain_in
set_input_delay {*}$pixel -min 0.0 $pixel_chain_in
set_output_delay {*}$pixel -max $pixel_scan $pixel_chain_out
set_output_delay {*}$pixel -min 0.0 $pixel_chain_out
set_input_delay {*}$pixel -max $pixel_scan $test_inputs
set_input_delay {*}$pixel -min 0.0 $test_inputs
set_input_delay {*}$fabric -max $fabric_scan -add_delay $test_inputs
set_input_delay {*}$fabric -min 0.0 -add_delay $test_inputs
