# Input and output units and their port registers against the stream and halftoner pins

source [file join [file dirname [info script]] load.tcl]

open_stage $::env(STAGE)

set block [ord::get_db_block]

proc box_of {insts} {
  set box {}
  foreach inst $insts {
    set cell [$inst getBBox]
    if {$box eq {}} {
      set box [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    } else {
      lassign $box x1 y1 x2 y2
      set box [list [expr {min($x1, [$cell xMin])}] [expr {min($y1, [$cell yMin])}] \
        [expr {max($x2, [$cell xMax])}] [expr {max($y2, [$cell yMax])}]]
    }
  }
  return $box
}

# Nearest and furthest distance of a box from the west or east die edge, in um
proc edge_distances {box edge} {
  set die [[ord::get_db_block] getDieArea]
  lassign $box x1 y1 x2 y2
  if {$edge eq "west"} {
    return [list [um [expr {$x1 - [$die xMin]}]] [um [expr {$x2 - [$die xMin]}]]]
  }
  return [list [um [expr {[$die xMax] - $x2}]] [um [expr {[$die xMax] - $x1}]]]
}

set report [open $::env(REPORT) w]
puts $report [format "%-30s %9s  %-31s  %s" group registers "box x1 y1 x2 y2 (um)" "from the edge (um)"]
set failures 0

# Units
foreach {unit prefixes edge} {
  "input unit" {input_fifo. parser.} west
  "output unit" {core.output_unit.} east
} {
  set registers {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach prefix $prefixes {
      if {[string first $prefix [$inst getName]] == 0} {
        lappend registers $inst
      }
    }
  }
  if {[llength $registers] == 0} {
    error "no registers under $prefixes"
  }
  set box [box_of $registers]
  lassign $box x1 y1 x2 y2
  lassign [edge_distances $box $edge] near far
  puts $report [format "%-30s %9d  %7.1f %7.1f %7.1f %7.1f  %s %.1f to %.1f" \
    $unit [llength $registers] [um $x1] [um $y1] [um $x2] [um $y2] $edge $near $far]
}

# Port registers
foreach {group pattern direction edge} {
  "registers after s_* inputs" s_* INPUT west
  "registers before s_* outputs" s_* OUTPUT west
  "registers before m_* outputs" m_* OUTPUT east
} {
  set registers [port_registers $pattern $direction]
  set box [box_of $registers]
  lassign $box x1 y1 x2 y2
  lassign [edge_distances $box $edge] near far
  set verdict ""
  if {[info exists port_register_reach]} {
    if {$far > $port_register_reach} {
      set verdict "  FAIL over $port_register_reach um"
      incr failures
    } else {
      set verdict "  within $port_register_reach um"
    }
  }
  puts $report [format "%-30s %9d  %7.1f %7.1f %7.1f %7.1f  %s %.1f to %.1f%s" \
    $group [llength $registers] [um $x1] [um $y1] [um $x2] [um $y2] $edge $near $far $verdict]
}
close $report

if {![info exists port_register_reach]} {
  puts "Port registers of $::env(STAGE): reported, no reach set for this outline"
} elseif {$failures > 0} {
  puts "FAIL port registers of $::env(STAGE): $failures groups beyond $port_register_reach um of their edge"
  exit 1
} else {
  puts "PASS port registers of $::env(STAGE): every group within $port_register_reach um of its edge"
}
