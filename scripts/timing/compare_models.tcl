# The top's Liberty model of one mode and corner against the routed top's own timing

set root [file normalize [file dirname [info script]]/../..]
source $root/scripts/timing/session.tcl
set mode $::env(COMPARE_MODE)
set corner $::env(COMPARE_CORNER)
set model $::env(COMPARE_LIB)

# An arc passes within 5 ps or 2% of the routed figure, whichever is larger.
set tolerance_ps 5.0
set tolerance_share 0.02

# Inputs
foreach file [list $model $::env(TOP_NETLIST) $::env(TOP_SPEF) $::env(TILE_VIEWS)/bc7e_tile_$corner.lib] {
  if {![file readable $file]} {
    puts "FAIL: $file is missing"
    exit 1
  }
}

# Model arcs
# {port {TYPE {related PIN rise PS fall PS}}}, with TYPE setup, hold,
# min_clock_tree_path or max_clock_tree_path
set arcs {}
set stream [open $model]
set number 0
set pin ""
set type ""
while {[gets $stream line] >= 0} {
  incr number
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin] || [regexp {^\s*timing\(\)} $line]} {
    set related ""
    set type ""
  } elseif {[regexp {related_pin : "([^"]+)"} $line -> related]} {
  } elseif {[regexp {timing_type : (setup|hold)_falling;} $line]} {
    puts "FAIL: $model:$number: a check on a falling clock edge is not handled"
    exit 1
  } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
    set type [regsub {_rising$} $type ""]
  } elseif {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\((\w+)\)} $line -> table template]} {
    set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
  } elseif {[regexp {^\s*values\("([^"]+)"\)} $line -> values]} {
    if {$type ni {setup hold min_clock_tree_path max_clock_tree_path}} continue
    if {$template ne "scalar" || ![string is double -strict $values]} {
      puts "FAIL: $model:$number: $type arc of $pin is not one scalar"
      exit 1
    }
    dict set arcs $pin $type related $related
    dict set arcs $pin $type $edge $values
  }
}
close $stream
if {![dict size $arcs]} {
  puts "FAIL: $model holds no setup, hold or clock tree arc"
  exit 1
}

# Routed top
# As the model is written: the SPEF's one RC corner, propagated clocks, and no
# driving cell, derate, uncertainty or port delay of the constraints
read_corner_libraries $corner $::env(COMPARE_WORK)/liberty_$corner
read_liberty $::env(TILE_VIEWS)/bc7e_tile_$corner.lib
read_verilog $::env(TOP_NETLIST)
link_timed bc7e
read_spef $::env(TOP_SPEF)
set ::env(SIGNOFF_MODE) $mode
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $root/constraints/bc7e/bc7e.sdc
read_sdc $root/constraints/bc7e/$mode.sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell
set_propagated_clock [all_clocks]
unset_timing_derate
set_clock_uncertainty 0 [all_clocks]

# Clocks on input ports
set port_clocks {}
foreach clock [all_clocks] {
  set source [get_ports -quiet [get_full_name [get_property $clock sources]]]
  if {$source ne "" && [get_property $source direction] eq "input"} {
    dict set port_clocks [get_name $source] $clock
  }
}

# The constraints' own port delays go, as in the model.
foreach clock [all_clocks] {
  unset_input_delay -clock $clock [all_inputs]
}

# Comparison
# A data input launches at the edge of each port clock in turn. The margin
# that the model states is the largest over the endpoints that the port
# reaches of the data's arrival less the capture clock's latency, the reverse
# for hold, plus the register's own setup or hold time. Each endpoint's worst
# path is read, since the endpoint with the least slack need not have the
# largest margin: the slack of a set_max_delay or set_min_delay path with
# -ignore_clock_latency leaves out the capture clock's latency.
set compared 0
set failed {}
set worst 0.0
set report [open $::env(COMPARE_WORK)/compare_${mode}_$corner.txt w]
proc judge {what model routed} {
  global tolerance_ps tolerance_share compared failed worst report
  incr compared
  if {$routed eq "" || $model eq ""} {
    lappend failed "$what: model [expr {$model eq "" ? "none" : $model}], routed [expr {$routed eq "" ? "none" : $routed}]"
    return
  }
  set difference [expr {$model - $routed}]
  set worst [expr {max($worst, abs($difference))}]
  puts $report [format "%s %.3f %.3f %+.3f" $what $model $routed $difference]
  if {abs($difference) > max($tolerance_ps, $tolerance_share * abs($routed))} {
    lappend failed [format "%s: model %.3f ps, routed %.3f ps" $what $model $routed]
  }
}

foreach port [get_ports -quiet [all_inputs]] {
  set name [get_full_name $port]
  if {[dict exists $port_clocks $name]} continue
  dict for {clock_port clock} $port_clocks {
    set_input_delay 0 -clock $clock $port
    foreach type {setup hold} delay {max min} {
      foreach edge {rise fall} {
        set routed ""
        foreach end [find_timing_paths -${edge}_from $port -to $clock -path_delay $delay \
          -group_path_count 1000000 -endpoint_path_count 1] {
          if {![$end is_check] && ![$end is_path_delay]} continue
          set margin [expr {[$end data_arrival_time] - [$end target_clk_delay]}]
          if {$type eq "hold"} {
            set margin [expr {-$margin}]
          }
          set margin [sta::time_sta_ui [expr {$margin + [$end margin]}]]
          if {$routed eq "" || $margin > $routed} {
            set routed $margin
          }
        }
        if {$routed ne ""} {
          set routed [format %.3f $routed]
        }
        set stated ""
        if {[dict exists $arcs $name $type $edge] && [dict get $arcs $name $type related] eq $clock_port} {
          set stated [dict get $arcs $name $type $edge]
        }
        if {$routed ne "" || $stated ne ""} {
          judge "$type $name $edge to $clock_port" $stated $routed
        }
      }
    }
    unset_input_delay -clock $clock $port
  }
}

# The clock tree paths give each port clock's earliest and latest sink, with a
# tile's own insertion.
dict for {clock_port clock} $port_clocks {
  set latencies [clock_latencies [get_name $clock]]
  foreach side {min max} {
    foreach edge {rise fall} {
      set stated ""
      if {[dict exists $arcs $clock_port ${side}_clock_tree_path $edge]} {
        set stated [dict get $arcs $clock_port ${side}_clock_tree_path $edge]
      }
      judge "${side}_clock_tree_path $clock_port $edge" $stated [dict get $latencies $edge$edge $side whole]
    }
  }
}
close $report

# Verdict
puts [format "%s %s: %d arcs compared, largest difference %.3f ps, tolerance %g ps or %g%%" \
  $mode $corner $compared $worst $tolerance_ps [expr {100 * $tolerance_share}]]
foreach line [lrange $failed 0 19] {
  puts "FAIL: $line"
}
if {[llength $failed] > 20} {
  puts "FAIL: [expr {[llength $failed] - 20}] more"
}
if {[llength $failed]} {
  puts "FAIL: $model differs from the routed top on [llength $failed] of $compared arcs"
  exit 1
}
puts "PASS: $model"
