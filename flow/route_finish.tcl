# Last steps of the route and reroute stages: the router's last markers,
# fill, the databases and the extracted parasitics

finish_routes

# fill, then the supply pins of the new cells
filler_placement $fill_cells
global_connect
check_placement

write_db $build/route.odb
write_def $build/route.def

# Extraction drops the router's patches from the session, so it comes after
# the databases are written.
set_extraction_rules_file $::env(RCX_RULES)
extract_layout [expr {[info exists extract_with_faults] && $extract_with_faults}]
write_spef $build/route.spef
