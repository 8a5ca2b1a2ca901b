# Router commands beyond OpenROAD's, sourced by the layout scripts through ROUTER_HOOKS

# Global-route estimates priced by the kit's extraction rules, along taut wires on the
# global routes, in place of the set-up's per-layer values
proc read_estimate_rules {rules} {
  set_extraction_rules_file $rules
}

# An edit that can be taken back, wires and all
proc start_trial {} {
  begin_trial
}

proc undo_trial {} {
  end_trial -undo
}
