# Power of each instance of one level at the typical corner, with the
# layer resistances that the grid analysis uses

set platform $::env(FLOW_HOME)/platforms/asap7
set project [file normalize [file join [file dirname [info script]] .. ..]]

foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_TT_nldm_*.lib*] {
  if {[string match *FAKE* $lib] || [string match *_SRAM_* $lib]} continue
  read_liberty $lib
}
if {[info exists ::env(POWER_LIBS)]} {
  foreach lib $::env(POWER_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(POWER_ODB)
foreach sdc $::env(POWER_SDC) {
  read_sdc $sdc
}

# Parasitics
# The kit gives M8 and M9 no resistance, and the grid analysis reads every
# layer's resistance from this session, so the top's values go in here too.
source $platform/setRC.tcl
source $project/flow/bc7e/layer_rc.tcl
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "extracted, $::env(POWER_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# Activity
# In shift every scan flop takes a random bit, so it toggles with
# probability 0.5 on each edge of its clock, and so does a net of the logic
# behind the flops between two random states. Every net gets that figure.
# The timer's own propagation adds up the activities of an XOR's inputs,
# which in the tile's arithmetic gives several toggles a cycle on one net,
# while a net changes at most once a cycle without glitches. A simulation's
# VCD or SAIF replaces the assumption. A simulation without delays counts
# no glitches.
set activity $::env(POWER_ACTIVITY)
# A generated clock has no period until the timer works out its waveform,
# and an activity per cycle of it would then come out infinite.
sta::update_generated_clks
set clock [get_clocks $::env(POWER_CLOCK)]
if {[llength $clock] != 1} {
  error "POWER_CLOCK $::env(POWER_CLOCK) names no single clock"
}
set flops [all_registers -clock $clock -edge_triggered]
if {[llength $flops] == 0} {
  error "no register runs on [get_name $clock]"
}
switch -glob -- $activity {
  shift {
    set rate 0.5
  }
  toggle:* {
    set rate [string range $activity 7 end]
  }
  *.vcd -
  *.saif {
    if {![file readable $activity]} {
      error "no activity file $activity"
    }
    if {[string match *.vcd $activity]} {
      read_vcd -scope $::env(POWER_SCOPE) $activity
    } else {
      read_saif -scope $::env(POWER_SCOPE) $activity
    }
  }
  default {
    error "POWER_ACTIVITY must be shift, toggle:RATE, a .vcd or a .saif file, not $activity"
  }
}
if {[info exists rate]} {
  if {![string is double -strict $rate] || $rate <= 0 || $rate > 1} {
    error "toggle rate $rate is not within 0 to 1 per cycle"
  }
  set_power_activity -global -activity $rate -duty 0.5 -clock $clock
  set activity "assumed, every net but the clocks toggles $rate per cycle of [get_name $clock]"
} else {
  # A scope that misses the design leaves the timer's defaults in place.
  # This timer carries activity forward from the ports and the registers
  # only, so the outputs of a cell without a Liberty function (the tile's
  # view and the SRAM at the top) and the cells that only such outputs
  # drive are never reached: their activity stays unknown and their power
  # zero, though the simulation gives it (read_vcd maps the top's 1,661 such
  # output pins on P10, 1,464 of them the tiles'). Their instances take the
  # assumed rate below, and the check counts the pins that are reached.
  # Either way the timer gives the tiles' instances no power at the top,
  # switching on the nets that they drive included: on routed P10 those are
  # 1,509 nets with 3.06 pF of wire, about 0.06 mW at 0.5 toggles a shift.
  set pins 0
  set annotated 0
  set unreached_pins 0
  set unreached {}
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    if {[llength [get_property $pin clocks]]} continue
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    if {$origin in {user vcd saif}} {
      incr annotated
    } elseif {$origin eq "unknown"} {
      incr unreached_pins
      dict set unreached [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set reached [expr {$pins - $unreached_pins}]
  if {$annotated < 0.95 * $reached} {
    error "$activity gives the activity of $annotated of the $reached output pins that the timer reaches under $::env(POWER_SCOPE)"
  }
  set activity "simulated, $activity under $::env(POWER_SCOPE), $annotated of $reached output pins reached"
  if {$unreached_pins} {
    append activity "; $unreached_pins output pins on [dict size $unreached] instances not reached, which take 0.5 toggles a cycle of [get_name $clock]"
  }
}
puts "registers on [get_name $clock]: [llength $flops]"

# Window of each instance
# A cell whose output carries only shift phase g switches g quarter periods
# after the level's own phase. Every other cell switches with its registers.
set phases {}
foreach group {1 2 3} {
  set phase [get_clocks -quiet shift_ph$group]
  if {[llength $phase]} {
    dict set phases [get_name $phase] $group
  }
}

# Table
set scene [sta::cmd_scene]
set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\twindow"
set totals {0.0 0.0 0.0 0.0}
set unknown {}
proc table_row {inst} {
  global table totals phases scene
  set cell [get_property $inst ref_name]
  set pins [get_pins -quiet -of_objects $inst]
  set power [sta::instance_power $inst $scene]
  if {[catch {expr [join $power +]}]} {
    error "the timer gives [get_full_name $inst] no finite power: $power"
  }
  set totals [lmap sum $totals part $power {expr {$sum + $part}}]
  set window 0
  if {[dict size $phases]} {
    foreach pin $pins {
      if {[get_property $pin direction] ne "output"} continue
      foreach phase [get_property $pin clocks] {
        set name [get_name $phase]
        if {[dict exists $phases $name]} {
          set window [dict get $phases $name]
        }
      }
    }
  }
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}$power $window] \t]
}
set assumed {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    if {[llength [get_pins -quiet -of_objects $inst]]} {
      lappend unknown [get_property $inst ref_name]
    }
    continue
  }
  if {[info exists unreached] && [dict exists $unreached [get_full_name $inst]]} {
    lappend assumed $inst
    continue
  }
  table_row $inst
}
# The instances that the propagation does not reach, at the assumed rate
if {[llength $assumed]} {
  set_power_activity -global -activity 0.5 -duty 0.5 -clock $clock
  set assumed_power 0.0
  foreach inst $assumed {
    table_row $inst
    set assumed_power [expr {$assumed_power + [lindex [sta::instance_power $inst $scene] 3]}]
  }
  puts [format "%d instances not reached by the propagation, at 0.5 toggles a cycle: %.3f mW" \
    [llength $assumed] [expr {$assumed_power * 1e3}]]
}
close $table
if {[llength $unknown]} {
  error "no Liberty for [lsort -unique $unknown], so their power is unknown"
}

# Layer resistances
# Ohms per square for routing layers and per cut for via layers, as the
# solver reads them from the database
set layers [open $::env(POWER_LAYERS) w]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  puts $layers "[$layer getName]\t[$layer getResistance]"
}
close $layers

# Where the figures come from, for every report that uses the table
lassign $totals internal switching leakage total
set about [open $::env(POWER_TABLE).about w]
puts $about "activity: $activity"
puts $about "parasitics: $parasitics"
close $about
puts [format "power: %.3f mW (internal %.3f, switching %.3f, leakage %.4f)" \
  [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
puts "activity: $activity"
puts "parasitics: $parasitics"
