# Settings of the layout tool's own, which the stages call by hook

# Repairs after the tree: where one group of ends cannot meet, the repair
# still closes the others, and area is priced low against period.
proc before_repair {} {
  set_opt_config -close_reachable 1 -area_per_period 10
}
