# Static drop of one supply net of one level, for each window of a mode

# No Liberty is read. The solver would add the timer's own power to every
# instance on top of the power given here, so each instance gets exactly the
# power from the tables.
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]
set net $::env(IR_NET)
set mode $::env(IR_MODE)
set load $::env(IR_LOAD)
set out $::env(IR_OUT)
file mkdir $out

# Supply of the typical corner, at which the power tables are computed
set supply 0.70

if {[$block findNet $net] eq "NULL" || [[$block findNet $net] getSigType] ni {POWER GROUND}} {
  error "$net is no supply net of [$block getName]"
}
if {$mode ni {shift func}} {
  error "IR_MODE must be shift or func, not $mode"
}

# Layer resistances
set file [open $::env(IR_LAYERS)]
foreach line [split [string trim [read $file]] \n] {
  lassign [split $line \t] name ohms
  [$tech findLayer $name] setResistance $ohms
}
close $file

# Power tables
# Columns as in the sign-off power table, with the window (quarter period
# after the level's own shift edge) as an optional last column.
proc describe {path} {
  if {[file exists $path.about]} {
    set file [open $path.about]
    set text [join [split [string trim [read $file]] \n] "; "]
    close $file
    return "$path, $text"
  }
  return "$path, with no activity record beside it, so taken as the sign-off power check's workload"
}

proc read_table {path} {
  set file [open $path]
  set rows [lrange [split [string trim [read $file]] \n] 1 end]
  close $file
  if {![llength $rows]} {
    error "$path holds no instance"
  }
  set table {}
  foreach row $rows {
    set fields [split $row \t]
    if {[llength $fields] < 6} {
      error "$path: unreadable row: $row"
    }
    lassign $fields name cell internal switching leakage total window
    if {$window eq ""} {
      set window 0
    }
    dict set table $name [list [expr {$internal + $switching}] $leakage $total $window]
  }
  return $table
}
set powers [read_table $::env(IR_POWER)]

# Windows
# The four stagger groups share the 10 ns shift period, so the energy of
# one shift lands in a quarter of it and its current is four times the
# average. Leakage runs all the time.
set quarters 4
proc watts {mode window dynamic leakage total own_window} {
  global load quarters
  if {$mode eq "func"} {
    return [expr {$load * $total}]
  }
  if {$window eq $own_window} {
    return [expr {$load * ($quarters * $dynamic + $leakage)}]
  }
  return [expr {$load * $leakage}]
}

set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bc7e_tile"} {
    lappend tiles $inst
  }
}
set summary [open $out/[$block getName]_${mode}_$net.summary w]
puts $summary "supply\t$supply"
puts $summary "load\t$load"
puts $summary "power\t[describe $::env(IR_POWER)]"
set die [$block getDieArea]
puts $summary [format "die\t%.3f\t%.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

if {[llength $tiles]} {
  # Top
  # Tile k is N0 to N3 for k = 0 to 3 and S0 to S3 for k = 4 to 7, and the
  # groups pair tiles two columns apart in opposite rows.
  set groups {u_tile_n0 0 u_tile_n1 1 u_tile_n2 2 u_tile_n3 3 u_tile_s0 2 u_tile_s1 3 u_tile_s2 0 u_tile_s3 1}
  if {[lsort [lmap inst $tiles {$inst getName}]] ne [lsort [dict keys $groups]]} {
    error "the tiles are [lmap inst $tiles {$inst getName}], not the eight of the plan"
  }
  set windows [expr {$mode eq "shift" ? {0 1 2 3} : {func}}]

  # Each tile draws its own level's power, all of it in its group's window.
  set tile_dynamic 0.0
  set tile_leakage 0.0
  set tile_total 0.0
  puts $summary "tile_power\t[describe $::env(IR_TILE_POWER)]"
  dict for {name row} [read_table $::env(IR_TILE_POWER)] {
    lassign $row dynamic leakage total
    set tile_dynamic [expr {$tile_dynamic + $dynamic}]
    set tile_leakage [expr {$tile_leakage + $leakage}]
    set tile_total [expr {$tile_total + $total}]
  }
  foreach inst $tiles {
    set box [$inst getBBox]
    puts $summary [format "tile\t%s\t%d\t%.3f\t%.3f\t%.3f\t%.3f\t%s" [$inst getName] \
      [dict get $groups [$inst getName]] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] [$inst getOrient]]
  }
  set sram_watts [expr {$::env(IR_SRAM_MW) * 1e-3}]

  # Feed points
  # Each is a point on an M9 strap of its net under a bump, as the sign-off
  # configuration lists them. A point off the straps would be moved to the
  # nearest node without a word, so it stops the run here.
  set file [open $::env(IR_SOURCES)]
  set points {}
  set inside 0
  foreach line [split [read $file] \n] {
    if {[regexp "^sources\\.$net *= *\\\[" $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*\]} $line]} {
      set inside 0
    } elseif {$inside} {
      if {![regexp {\[\"(\w+)\", *([-0-9.]+), *([-0-9.]+)\]} $line -> layer x y]} {
        error "$::env(IR_SOURCES): unreadable feed point: $line"
      }
      lappend points $layer $x $y
    }
  }
  close $file
  if {![llength $points]} {
    error "$::env(IR_SOURCES) lists no sources.$net"
  }
  set straps {}
  foreach wire [[$block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set vsrc [open $out/$net.vsrc w]
  set feeds {}
  foreach {layer x y} $points {
    set px [expr {round($x * $dbu)}]
    set py [expr {round($y * $dbu)}]
    set on_strap 0
    foreach strap $straps {
      lassign $strap x0 y0 x1 y1
      if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
        set on_strap 1
        break
      }
    }
    if {$layer ne "M9" || !$on_strap} {
      error "feed point $layer ($x, $y) lies on no M9 strap of $net"
    }
    lappend feeds [list $x $y]
    puts $vsrc [format "%.3f, %.3f, 0.1, %.2f" $x $y [expr {$net eq "VDD" ? $supply : 0.0}]]
  }
  close $vsrc

  # A 50 um checkerboard puts every point inside the array within 71 um of a
  # bump of each net. At a die corner whose own site carries the other net,
  # the nearest site of this net is one pitch along an edge and half a pitch
  # in, hypot(75, 25) = 79 um away when the sites stand 25 um from the edges
  # (81.5 um for VSS at the 366.2 um die's south-east corner, whose rows
  # stand 27.1 um in). A gap wider than that and 5 um more means the list
  # does not fit this die; a list for a die one bump row smaller leaves
  # 100 um or more.
  set reach [expr {hypot(75.0, 25.0) + 5.0}]
  for {set x 0.0} {$x <= [$die dx] / double($dbu)} {set x [expr {$x + 10.0}]} {
    for {set y 0.0} {$y <= [$die dy] / double($dbu)} {set y [expr {$y + 10.0}]} {
      set nearest 1e9
      foreach feed $feeds {
        lassign $feed fx fy
        set nearest [expr {min($nearest, hypot($fx - $x, $fy - $y))}]
      }
      if {$nearest > $reach} {
        error [format "no %s feed point within %.0f um of (%.0f, %.0f); the list does not cover the die" $net $reach $x $y]
      }
    }
  }
  puts "feed points: [llength $feeds] on $net"
} else {
  # Tile
  # The tile is fed over its supply pins, and draws its power in its own
  # group's window. The idle window has leakage alone, as in the other
  # groups' quarter periods.
  set windows [expr {$mode eq "shift" ? {0 idle} : {func}}]
  if {![llength [[$block findNet $net] getBTerms]]} {
    error "$net has no supply pin to feed the tile from"
  }
}

# Drop
# The ground's current comes from the power net's voltage, so both are set.
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach window $windows {
  set given 0.0
  set missing {}
  set loose {}
  set used {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    set master [$inst getMaster]
    if {![dict exists $powers $name]} {
      # Taps, fill and decaps have no Liberty power. Any other cell must.
      foreach term [$inst getITerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
          lappend missing $name
          break
        }
      }
      continue
    }
    dict set used $name 1
    set connected 0
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL" && [[$term getNet] getName] eq $net} {
        set connected 1
      }
    }
    if {!$connected} {
      lappend loose $name
      continue
    }
    lassign [dict get $powers $name] dynamic leakage total own_window
    if {[$master getName] eq "bc7e_tile"} {
      set own_window [dict get $groups [$inst getName]]
      set dynamic [expr {$dynamic + $tile_dynamic}]
      set leakage [expr {$leakage + $tile_leakage}]
      set total [expr {$total + $tile_total}]
    } elseif {[$master getName] eq "fakeram7_128x64"} {
      # The SRAM draws its planned 2 mW in place of its Liberty figure. In
      # shift we keep all of it in the SRAM's own window, which is more than
      # one read a shift period would take.
      set dynamic [expr {($sram_watts - $leakage) / $quarters}]
      set total $sram_watts
    }
    set power [watts $mode $window $dynamic $leakage $total $own_window]
    psm::set_inst_power $inst $scene $power
    set given [expr {$given + $power}]
  }
  if {[llength $loose]} {
    error "[llength $loose] instances have no pin on $net, so their current cannot be counted, such as [lrange $loose 0 2]"
  }
  if {[llength $missing]} {
    error "[llength $missing] instances have no power in $::env(IR_POWER), such as [lrange $missing 0 2]"
  }
  if {[dict size $used] != [dict size $powers]} {
    set lost {}
    foreach name [dict keys $powers] {
      if {![dict exists $used $name]} {
        lappend lost $name
      }
    }
    error "[llength $lost] instances of $::env(IR_POWER) are not in the layout, such as [lrange $lost 0 2]"
  }
  puts [format "window %s: %.3f mW" $window [expr {$given * 1e3}]]

  set voltages $out/[$block getName]_${mode}_${net}_$window.csv
  file delete $voltages
  if {[llength $tiles]} {
    analyze_power_grid -net $net -vsrc $out/$net.vsrc -voltage_file $voltages
  } else {
    analyze_power_grid -net $net -voltage_file $voltages
  }
  puts $summary [format "window\t%s\t%.6f" $window $given]
}
puts $summary "complete"
close $summary
