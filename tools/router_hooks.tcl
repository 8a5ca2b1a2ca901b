# Router commands beyond OpenROAD's, sourced by the layout scripts through ROUTER_HOOKS

# Global-route estimates priced by the kit's extraction rules, along taut wires on the
# global routes, in place of the set-up's per-layer values
proc read_estimate_rules {rules} {
  set_extraction_rules_file $rules
}
