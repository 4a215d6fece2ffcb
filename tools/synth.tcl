# Synthesis of one level at SS: LVT cells first, SLVT where a path needs it

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)

# libraries
foreach lib [concat $::env(LIBS_SS) $::env(SYNTH_MACRO_LIBS)] {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(SYNTH_MACRO_LEFS)] {
  read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use ICGx1_ASAP7_75t_L

# SLVT counts 15% larger than its LVT twin, not the default 4%: that keeps it
# to about 16% of the tile's cells, against 30% at the default.
set_layout_estimate -figures {leak_price 0.15}

# Registers keep their names, values and polarity, so that the sign-off
# equivalence check can pair them with the RTL's.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
read_rtl -top $top {*}$::env(SYNTH_RTL)
set_thread_count $::env(SYNTH_THREADS)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The stages guide the equivalence check and leave the netlist as it is.
if {[info exists ::env(SYNTH_STAGES)]} {
  synthesize -stages $::env(SYNTH_STAGES)
} else {
  synthesize
}

# results
write_netlist $out/synth.v
report_results > $out/synth.rpt

# share of SLVT cells
set netlist [open $out/synth.v]
set cells 0
set slvt 0
foreach line [split [read $netlist] "\n"] {
  if {[regexp {^\s+\S+_ASAP7_75t_(S?L)\s} $line -> flavour]} {
    incr cells
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
}
close $netlist
set report [open $out/synth.rpt a]
puts $report [format "slvt %d of %d cells, %.1f%%" $slvt $cells [expr {100.0 * $slvt / $cells}]]
close $report

report_cell_usage >> $out/synth.rpt
report_checks -path_count 5 > $out/synth_paths.rpt
report_estimate -path_count 4 > $out/synth_estimate.rpt
