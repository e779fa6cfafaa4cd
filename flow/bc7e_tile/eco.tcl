# Routed tile ECO: scan-out ends, slew and the last timing misses
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(FLOW_LIB)/scan.tcl
set block [ord::get_db_block]

# Every change below happens inside one incremental global route, so that the
# router knows each net that needs new guides.
remove_fillers
global_route -start_incremental

# Scan-out ends
# The chain reorder after the tree once moved the first buffer after a chain's
# old last flop to the new last flop, together with that buffer's functional
# loads. Where this layout has it so, the buffer goes back to the old last
# flop's output and only the port's own buffer follows the new last flop.
# The old ends come from the placed tile, before the reorder.
set placed_db [odb::dbDatabase_create]
odb::read_db $placed_db $::env(ECO_PLACED)
set placed [[$placed_db getChip] getBlock]
set touched {}
set chain 0
while {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {
  set out_port "scan_out\[$chain\]"
  lassign [trace_scan_chain "scan_in\[$chain\]" $out_port $placed] head old_flops
  set old_tail [[lindex $old_flops end] getName]

  # the buffer that the old last flop's output fed first on its way to the port
  set first ""
  foreach iterm [[[[$placed findInst $old_tail] findITerm QN] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "A" && [string match BUF* [[$inst getMaster] getName]]
        && [reaches_port [[$inst findITerm Y] getNet] [$placed findBTerm $out_port]]} {
      set first [$inst getName]
    }
  }
  set port_buffer ""
  foreach iterm [[[$block findBTerm $out_port] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [[$iterm getInst] getName]
    }
  }
  incr chain
  if {$first eq "" || $first eq $port_buffer || [$block findInst $first] eq "NULL"} continue

  set old_net [[[$block findInst $old_tail] findITerm QN] getNet]
  set input [[$block findInst $first] findITerm A]
  set new_net [$input getNet]
  if {$new_net eq $old_net} continue
  $input disconnect
  $input connect $old_net
  set port_input [[$block findInst $port_buffer] findITerm A]
  set port_net [$port_input getNet]
  $port_input disconnect
  $port_input connect $new_net
  lappend touched [$old_net getName] [$new_net getName] [$port_net getName] \
    [[[[$block findInst $first] findITerm Y] getNet] getName] \
    [[[[$block findInst $port_buffer] findITerm Y] getNet] getName]
  utl::info FLW 940 "$out_port: $first back on $old_tail, $port_buffer on [$new_net getName]."
}
utl::info FLW 941 "[expr {[llength $touched] / 5}] scan-out ends repaired."

# Parasitics and constraints of the routed tile, both corners
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
source $::env(TILE_FLOW_SDC)
set_propagated_clock [all_clocks]

# Pins of every net and where they stand, to find the nets that repair changes
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set entries {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend entries "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@$x,$y,[[$iterm getInst] getMaster]"
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

# Slew and timing
set before [net_pins $block]
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
repair_design
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 8
detailed_placement
check_placement -verbose

# Reroute the nets that changed
# A net keeps its old wiring unless it is destroyed, so every net whose pins,
# their cells or their places changed loses it here, as do the scan-out ends.
set after [net_pins $block]
set changed {}
dict for {name entries} $after {
  if {[lsearch -exact $touched $name] < 0 && [dict exists $before $name] && [dict get $before $name] eq $entries} continue
  lappend changed $name
}

# Old wiring next to a new or moved cell can leave a neighbour's pin with no
# access point (DRT-1231), so the nets of every cell within 1 um of one also
# lose their wiring.
set micron [$block getDbUnitsPerMicron]
set bin [expr {2 * $micron}]
set bins [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    dict lappend bins "$x,[expr {[$box yMin] / $bin}]" $inst
  }
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [dict get $places $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} {
    lappend moved $inst
  }
}
utl::info FLW 943 "[llength $moved] cells are new, moved or resized."
set neighbours {}
foreach inst [lsort -unique $moved] {
  set box [$inst getBBox]
  set x0 [expr {([$box xMin] - $micron) / $bin}]
  set x1 [expr {([$box xMax] + $micron) / $bin}]
  set y0 [expr {([$box yMin] - $micron) / $bin}]
  set y1 [expr {([$box yMax] + $micron) / $bin}]
  for {set x $x0} {$x <= $x1} {incr x} {
    for {set y $y0} {$y <= $y1} {incr y} {
      if {[dict exists $bins "$x,$y"]} {
        lappend neighbours {*}[dict get $bins "$x,$y"]
      }
    }
  }
}
foreach inst [lsort -unique $neighbours] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend changed [$net getName]
    }
  }
}

set rerouted 0
foreach name [lsort -unique $changed] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 942 "$rerouted nets lose their wiring for the reroute."
global_route -end_incremental

# Detailed route
# A repair that changed nothing leaves the routing as it is.
if {[llength $changed] == 0 && [llength $moved] == 0} {
  utl::info FLW 946 "No cell or net changed, so the routing stays."
} else {
  # An old wire can still end on an access point that the new pin access no
  # longer offers, and the router then stops with DRT-1231 on a pin of a net
  # that kept its wiring. Such nets lose their wiring too and the route runs
  # again, at most three times. The pins come from the log, which the router
  # writes line by line.
  set log_file [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  set attempt 0
  set log_start [file size $log_file]
  while {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -droute_end_iter 20 -verbose 1} message]} {
    incr attempt
    set stream [open $log_file]
    seek $stream $log_start
    set text [read $stream]
    close $stream
    set log_start [file size $log_file]
    set cleared 0
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
      }
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getWire] eq "NULL"} continue
      odb::dbWire_destroy [[$iterm getNet] getWire]
      utl::info FLW 944 "[[$iterm getNet] getName] loses its wiring for the access of $pin."
      incr cleared
    }
    if {$attempt > 3 || $cleared == 0} {
      utl::error FLW 945 "Detailed route failed ($message) with no further net to clear."
    }
  }
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(ECO_RESULTS)/6_1_fill.odb
orfs_write_sdc $::env(ECO_RESULTS)/6_1_fill.sdc
