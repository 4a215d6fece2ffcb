# Pins by edge, each group on its stretch of the edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

foreach {side from to patterns} $pin_regions {
  set edge [dict get {north top south bottom west left east right} $side]
  set length [expr {$side in {north south} ? $die_width : $die_height}]
  set region [format "%s:%.3f-%.3f" $edge [expr {$from * $length}] [expr {$to * $length}]]
  set_io_pin_constraint -pin_names [get_ports $patterns] -region $region
}

# Buses that cross the die bit for bit sit opposite each other.
if {[info exists pin_mirrors]} {
  foreach {from to} $pin_mirrors {
    set pairs {}
    foreach port [get_ports "$from\[*\]"] {
      set name [get_name $port]
      lappend pairs $name [string replace $name 0 [string length $from]-1 $to]
    }
    set_io_pin_constraint -mirrored_pins $pairs
  }
}

if {[info exists pin_length]} {
  set_pin_length -hor_length $pin_length -ver_length $pin_length
}
set spacing {}
if {[info exists pin_min_tracks]} {
  set spacing [list -min_distance $pin_min_tracks -min_distance_in_tracks]
}
if {[info exists pin_corner_avoidance]} {
  lappend spacing -corner_avoidance $pin_corner_avoidance
}
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers {*}$spacing
