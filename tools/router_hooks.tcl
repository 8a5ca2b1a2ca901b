# Router commands beyond OpenROAD's, sourced by the layout scripts through ROUTER_HOOKS

# Global-route estimates priced by the kit's extraction rules, along taut wires on the
# global routes, in place of the set-up's per-layer values
proc read_estimate_rules {rules} {
  set_extraction_rules_file $rules
}

# Placement and repairs price power as well as area, and the registers' clock pins by
# their clocks, so that the placer lines up the registers of a clock for short leaf nets
proc price_clock_pins {} {
  set_opt_config -area_per_power 1
}
