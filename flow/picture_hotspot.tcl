# Picture of the base's global-route hotspot, on the globally routed stage

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] tech_files.tcl]

foreach lef [list $tech_lef $cell_lef $sram_lef] {
  read_lef $lef
}
read_def [file join $::env(FLOW_BUILD) 13_grt.def]

# Overflowed gcell edges of release 1.0's global route, as rulers on the
# shared gcell side. Each is the west (H) or south (V) gcell of its edge in the congestion
# report of the frozen base.
set edges {
  H 204 81
  H 201 83
  H 198 87
  H 208 112
  V 209 78
  V 199 82
  V 200 83
  V 207 84
}
set pitch 6.9
foreach {direction x y} $edges {
  if {$direction eq "H"} {
    set edge_x [expr {($x + 1) * $pitch}]
    gui::add_ruler $edge_x [expr {$y * $pitch}] $edge_x [expr {($y + 1) * $pitch}] "" "" 0
  } else {
    set edge_y [expr {($y + 1) * $pitch}]
    gui::add_ruler [expr {$x * $pitch}] $edge_y [expr {($x + 1) * $pitch}] $edge_y "" "" 0
  }
}

# Line-buffer read registers, entering-column registers and the select gates between them
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match {core.linebuf.read_registers*} $name]} {
    gui::highlight_inst $name 0
  } elseif {[string match {core.window.entering*} $name]} {
    gui::highlight_inst $name 1
  } elseif {[string match {core.window._*} $name] && [string match {sky130_fd_sc_hd__a221o_*} $master]} {
    gui::highlight_inst $name 3
  }
}

# Close view, met5 left out so that the cells show
save_image -area {1250 440 1570 800} -resolution 0.4 \
  -display_option {Layers/met5 false} \
  $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
  error "no picture at $::env(PICTURE)"
}
