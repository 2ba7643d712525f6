# Options of laypnr's own, for the flow's OpenROAD commands.

# The tree builder spends skew on timing unless it is bounded, and may copy clock gates.
proc clock_tree_options {max_skew} {
    list -max_skew $max_skew -no_gate_clones
}

# Detailed routing stops at the limit with its violations left, so that a stuck route still saves.
proc detailed_route_options {seconds} {
    list -droute_time_limit $seconds
}

# Repair may spend more area for each share of the period, and runs its longer rounds.
proc repair_settings {area_price} {
    set_opt_config -area_per_period $area_price -effort high
}
