# Libraries, technology set-up and stage files shared by every layout stage

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] tech_files.tcl]

set_thread_count $thread_count

set flow_build $::env(FLOW_BUILD)
file mkdir $flow_build

proc read_physical_views {} {
  foreach lef [list $::tech_lef $::cell_lef $::sram_lef] {
    read_lef $lef
  }
}

# Liberty by corner, the SRAM's run-time copy in both
proc read_timing_views {} {
  define_corners slow fast
  read_liberty -corner slow $::slow_cell_lib
  read_liberty -corner slow $::sram_lib
  read_liberty -corner fast $::fast_cell_lib
  read_liberty -corner fast $::sram_lib
}

# The set-up's RC files name no corner, so each file's lines are given theirs
proc apply_tech_setup {} {
  set_dont_use $::dont_use_cells
  dict for {corner path} $::layer_rc_files {
    set rc_file [open $path]
    foreach line [split [read $rc_file] "\n"] {
      if {[regexp {^set_(layer|wire)_rc } $line]} {
        {*}$line -corner $corner
      }
    }
    close $rc_file
  }
  set_routing_layers -signal $::min_signal_layer-$::max_signal_layer
}

proc open_stage {name} {
  read_timing_views
  read_db [file join $::flow_build $name.odb]
  apply_tech_setup
}

# scan_en stays free of case analysis, so that its net is repaired and scan paths are
# timed as well
proc read_constraints {} {
  set ::scan_en_free 1
  read_sdc $::env(FLOW_SDC)
}

proc save_stage {name} {
  write_db [file join $::flow_build $name.odb]
  write_def [file join $::flow_build $name.def]
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Scan twin of a flop master, by the library's naming (dfrtp_2 -> sdfrtp_2), or "" for
# cells that have none or whose twin is excluded
proc scan_twin {master_name} {
  if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)_([0-9]+)$} $master_name -> prefix base drive]} {
    return ""
  }
  set db [ord::get_db]
  foreach candidate [list ${prefix}s${base}_$drive ${prefix}s${base}_1] {
    if {[$db findMaster $candidate] ne "NULL" && ![dont_use_cell $candidate]} {
      return $candidate
    }
  }
  return ""
}

proc dont_use_cell {name} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc srams {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
      lappend found $inst
    }
  }
  return $found
}

# Line-buffer index from the instance name (core.linebuf.buffers[3].sram.macro -> 3)
proc line_index {inst} {
  set name [$inst getName]
  if {[regexp {\[([0-9]+)\]} $name -> index]} {
    return $index
  }
  if {[regexp {([0-9]+)[^0-9]*$} $name -> index]} {
    return $index
  }
  error "no line-buffer index in $name"
}

# Supply pins of every cell onto the block's nets, new cells included
proc connect_supplies {} {
  add_global_connection -net $::power_net -pin_pattern {^(VPWR|VPB|vccd1)$} -power
  add_global_connection -net $::ground_net -pin_pattern {^(VGND|VNB|vssd1)$} -ground
  global_connect
}

# A cell with one signal input and one output is a buffer or an inverter
proc is_repeater {inst} {
  set inputs 0
  set outputs 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT { incr inputs }
      OUTPUT { incr outputs }
    }
  }
  return [expr {$inputs == 1 && $outputs == 1}]
}

# Registers that capture the input ports or launch the output ports matching a pattern,
# through buffers and inverters only
proc port_registers {pattern direction} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getIoType] ne $direction} {
      continue
    }
    set pending [list [$bterm getNet]]
    while {[llength $pending] > 0} {
      set pending [lassign $pending net]
      foreach iterm [$net getITerms] {
        set wanted [expr {$direction eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        if {!$wanted} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          lappend found $inst
        } elseif {[is_repeater $inst]} {
          foreach next [$inst getITerms] {
            if {$direction eq "INPUT" ? [$next isOutputSignal] : [$next isInputSignal]} {
              lappend pending [$next getNet]
            }
          }
        }
      }
    }
  }
  if {[llength $found] == 0} {
    error "no registers at the $pattern [string tolower $direction] ports"
  }
  return [lsort -unique $found]
}

# Logic band between the two macro rows, in database units, outside the halos
proc band_edges {} {
  set low ""
  set high ""
  foreach macro [srams] {
    set box [$macro getBBox]
    if {[$macro getOrient] eq $::north_orient} {
      if {$high eq "" || [$box yMin] < $high} {
        set high [$box yMin]
      }
    } elseif {$low eq "" || [$box yMax] > $low} {
      set low [$box yMax]
    }
  }
  set halo [dbu $::macro_halo]
  return [list [expr {$low + $halo}] [expr {$high - $halo}]]
}

# Instance that drives a net, or ""
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_clock_gate {inst} {
  return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

# Centre of a pin's shapes, in database units
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
