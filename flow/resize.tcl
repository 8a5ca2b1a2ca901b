# Slew, capacitance and fanout repair, which also builds the scan enable's buffer tree

source [file join [file dirname [info script]] load.tcl]

open_stage 09_scan_stitch
read_constraints

# Every port that switches gets its own buffer, as sign-off's electrical check asks. The
# functional SDC holds scan_mode low, which makes scan_out constant and leaves it
# unbuffered, so that case analysis is lifted here.
unset_case_analysis [get_ports $scan_mode_port]
buffer_ports -inputs -outputs
read_constraints

estimate_parasitics -placement
repair_design

set scan_enable_net [[ord::get_db_block] findNet $scan_enable_port]
puts "Scan enable port drives [expr {[llength [$scan_enable_net getITerms]]}] pins after repair"

save_stage 10_resize
