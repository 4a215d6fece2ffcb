# The top's functional constraints with a multicycle path on the live tap bus,
# which the exception check must refuse

source constraints/xtc_top.func.sdc

# The live set is held for two cycles after a swap.
set_multicycle_path 2 -setup -from [get_cells u_control.u_tap_control.live_taps*]
set_multicycle_path 1 -hold -from [get_cells u_control.u_tap_control.live_taps*]
