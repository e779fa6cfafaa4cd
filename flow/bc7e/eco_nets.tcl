# Nets of the top that differ from its routed database: what the ECO's
# repair sessions estimate afresh and its route step routes again

# A net's pins as a sorted list: instance, pin, place and master.
proc net_pins {net} {
  set entries {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    lappend entries "[$inst getName]/[[$iterm getMTerm] getName]@$x,$y,[[$inst getMaster] getName]"
  }
  return [lsort $entries]
}

# The signal nets of block whose pins differ from those of the net of the
# same name in routed, or that routed lacks.
proc changed_nets {block routed} {
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set old [$routed findNet [$net getName]]
    if {$old eq "NULL" || [net_pins $old] ne [net_pins $net]} {
      lappend changed $net
    }
  }
  return $changed
}

# Port nets
# The written Verilog joins a port to the net of the port's own name, so a
# port net that the port step rebuilt under a new name left 243 input ports
# unread and as many hold buffers undriven in the netlist, while the layout
# was right. Each such net takes its port's name.
proc name_port_nets {block} {
  set renamed 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getName] eq [$bterm getName]} continue
    if {[$block findNet [$bterm getName]] ne "NULL"} {
      utl::error FLW 979 "Port [$bterm getName] is on net [$net getName], and another net has its name."
    }
    $net rename [$bterm getName]
    incr renamed
  }
  utl::info FLW 980 "$renamed port nets renamed after their ports."
}

# Nets across a row of tiles
# The test pins stand on the south edge and their nets run 150 um past the
# south tiles to the spine. The router put them on M3 in the 10 um channels
# between the tiles, where no row is kept for a repeater, and at sign-off
# their far pins saw 0.43 to 0.53 ns of slew at SS (P9 after its first ECO
# pass, 249 of 251 slew misses), from BUFx16f drivers as from weak ones:
# the wire's resistance sets it. Each signal net whose pins reach from below
# a row of tiles to above it is routed on M4 to M7 instead (ECO_UPPER_LAYERS),
# where the router takes them down the channels on M5 or over the tiles on
# M7, and 100 pins still saw 0.32 to 0.52 ns (P9 after its second pass).
# The forwarded clock's net to shift_ph0_out is a clock net and keeps its
# route: rerouted in P9's third pass, it put the pin's edge 84.6 ps later
# and broke the test modes' output hold.
# Port trunks
# The texel port's control inputs enter on the west edge and run about 250 um
# along the spine to the distributor through a chain of repeaters, and on
# P10 after its second pass two of those runs on s_axis_tvalid's path (110
# and 140 um) took 86 and 114 ps at SS, so that its setup into
# s_axis_tready's register missed. With ECO_UPPER_PORTS the nets after each
# named port's first buffer, along its chain of buffers up to the first
# other cell or fork, count as nets across a row of tiles: their drivers are
# upsized, the repair sessions estimate them as upper-layer wires, and they
# are routed on the upper layers. The port's own net keeps its route to the
# pin.
proc port_trunk_nets {block ports} {
  set nets {}
  foreach name $ports {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      utl::error FLW 918 "No port $name for ECO_UPPER_PORTS."
    }
    set net [$bterm getNet]
    set first 1
    while {1} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { lappend loads $iterm }
      }
      if {[llength $loads] != 1} break
      set inst [[lindex $loads 0] getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} break
      set out "NULL"
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set out [$iterm getNet] }
      }
      if {$out eq "NULL"} break
      if {!$first} { lappend nets $net }
      set first 0
      set net $out
    }
    if {!$first} { lappend nets $net }
  }
  return $nets
}

proc crossing_nets {block} {
  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "bc7e_tile"} continue
    set box [$inst getBBox]
    lappend rows [list [$box yMin] [$box yMax]]
  }
  set rows [lsort -unique $rows]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getTermCount] < 2} continue
    set box [$net getTermBBox]
    foreach row $rows {
      if {[$box yMin] <= [lindex $row 0] && [$box yMax] >= [lindex $row 1]} {
        lappend nets $net
        break
      }
    }
  }
  if {[info exists ::env(ECO_UPPER_PORTS)] && $::env(ECO_UPPER_PORTS) ne ""} {
    set known [dict create]
    foreach net $nets {
      dict set known [$net getName] 1
    }
    foreach net [port_trunk_nets $block $::env(ECO_UPPER_PORTS)] {
      if {![dict exists $known [$net getName]]} {
        lappend nets $net
        dict set known [$net getName] 1
      }
    }
  }
  return $nets
}
