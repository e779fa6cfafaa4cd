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
