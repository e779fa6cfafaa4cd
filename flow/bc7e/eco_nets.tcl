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
