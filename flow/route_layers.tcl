# Routing layers of the route and reroute stages

# The clock tree was built and timed with its wires on the layers that
# clock_wire_layers names, so its routes keep to those layers and the ones
# between them.
set clock_layers $min_routing_layer-$max_routing_layer
if {[info exists clock_routing_layers]} {
  set clock_layers $clock_routing_layers
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_layers

# Nets into dense pin edges of hardened blocks keep to the layers that their
# channels offer, where the level's settings name them.
if {[info exists block_pin_layers]} {
  set block [ord::get_db_block]
  foreach {pin_pattern layers} $block_pin_layers {
    set nets {}
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[string match $pin_pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
          lappend nets [[$iterm getNet] getName]
        }
      }
    }
    set nets [lsort -unique $nets]
    if {[info exists free_block_pin_layers] && $free_block_pin_layers} {
      free_routing_layers $nets
      puts "route: [llength $nets] nets into $pin_pattern freed of the layers $layers"
    } else {
      keep_routing_layers $nets $layers
      puts "route: [llength $nets] nets into $pin_pattern kept to $layers"
    }
  }
}
