# Worst setup and hold slack of each clock's endpoints, as sign-off timed one mode at one
# corner. The worst over the clocks must equal sign-off's figure for the mode and corner.

set run $::env(SIGNOFF_RUN)
set mode $::env(MODE)
set corner $::env(CORNER)
set tolerance 0.0005

set corner_dir [file join $run timing $mode $corner]
source [file join [file dirname [info script]] signoff_session.tcl]

proc worst_to {delay to} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -to $to -group_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set report [open $::env(REPORT) w]
set overall {max "" min ""}
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  set row [list $mode $corner $clock]
  foreach delay {max min} {
    set worst [worst_to $delay [get_clocks $clock]]
    if {$worst eq ""} {
      lappend row -
      continue
    }
    lappend row [format "%.3f" $worst]
    if {[dict get $overall $delay] eq "" || $worst < [dict get $overall $delay]} {
      dict set overall $delay $worst
    }
  }
  puts $report [join $row "\t"]
}
close $report

# Against sign-off's figures
set figures [exec python3 -c {
import json, sys
figures = json.load(open(sys.argv[1]))["figures"]
print(figures[f"setup_slack_{sys.argv[2]}_{sys.argv[3]}_ns"], figures[f"hold_slack_{sys.argv[2]}_{sys.argv[3]}_ns"])
} [file join $run report.json] $mode $corner]
foreach delay {max min} figure $figures {
  if {[dict get $overall $delay] eq "" || abs([dict get $overall $delay] - $figure) > $tolerance} {
    error "clock slacks ($mode, $corner, $delay): worst [dict get $overall $delay] ns, sign-off's $figure ns"
  }
}
puts "Clock slacks ($mode, $corner): worst setup and hold equal sign-off's figures"
