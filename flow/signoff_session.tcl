# Sign-off's timing session for one mode and corner, rebuilt from the inputs that its
# timing script lists: corner_dir names the script's folder

# Sign-off's inputs for this mode and corner
set source [open [file join $corner_dir sta.tcl]]
set settings [interp create -safe]
$settings eval {namespace eval ::so {}}
foreach line [split [read $source] "\n"] {
  if {[regexp {^set ::so::(odb|libs|spef|sdc|vars) } $line]} {
    $settings eval $line
  }
}
close $source
foreach name {odb libs spef sdc vars} {
  if {![$settings eval [list info exists ::so::$name]]} {
    error "[file join $corner_dir sta.tcl] does not set ::so::$name"
  }
  set input($name) [$settings eval [list set ::so::$name]]
}
interp delete $settings

foreach lib $input(libs) {
  read_liberty $lib
}
read_db $input(odb)
if {[lindex [exec grep -m1 DIVIDER $input(spef)] 1] ne "/"} {
  error "$input(spef) does not divide its names with /"
}
read_spef $input(spef)

# Constraints
foreach {name value} $input(vars) {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
foreach sdc $input(sdc) {
  read_sdc $sdc
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC asks for clock arrivals, after which the timer keeps each net's reduced model and
# ignores the port loads. Reading the parasitics again brings them in.
read_spef $input(spef)
