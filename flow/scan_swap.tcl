# Every flop to its scan twin, scan enable connected, scan data left for the stitch

source [file join [file dirname [info script]] load.tcl]

open_stage 04_ties

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet $scan_enable_port]
if {$scan_enable eq "NULL"} {
  error "no net $scan_enable_port"
}

set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  set twin [scan_twin $master_name]
  if {$twin eq ""} {
    continue
  }
  set name [$inst getName]
  $inst rename ${name}_unscanned
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  dict incr swapped "$master_name -> $twin"
}

dict for {pair count} $swapped {
  puts [format "%6d  %s" $count $pair]
}

# Flops left without a scan twin would break the chains' full coverage
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm D] ne "NULL" && [$master findMTerm SCD] eq "NULL" && [$master findMTerm Q] ne "NULL"} {
    puts "Warning: [$inst getName] ([$master getName]) has no scan twin"
  }
}

save_stage 05_scan_swap
