# Netlist of one stage's database, for the equivalence check and gate simulation

source [file join [file dirname [info script]] load.tcl]

open_stage $::env(STAGE)
write_verilog -remove_cells [list $tap_master sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_*] $::env(NETLIST)
