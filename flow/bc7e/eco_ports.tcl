# Port paths of the routed top, for the ECO's first session
#
# In the test modes the tester launches the texel inputs, m_axis_tready and
# the scan inputs at the edge on shift_ph0_out and strobes the outputs there,
# with a minimum of 0 both ways. The timer credits the common clock path of
# the pin's edge and the port registers only up to group 0's clock mux, so
# the 5% derates on about 1 ns of tree count on both sides. A timing session
# on P8 after its first ECO found the input paths with 120 ps or more of
# hold buffers at FF for capture, which cost them about four times as much
# at SS in func, while the outputs had room: shift hold at FF was 38.6 ps at
# worst on m_axis_tdata and 51.3 ps on scan_out, with 332 and 245 ps of func
# setup.
#
# So the first session delays the pin's edge in the test modes (the pin mux's
# test input, A2; func takes the divider's phase on A1) and takes the hold
# buffers off the input ports' paths. The later sessions put back only what
# the later edge still asks for, at each corner.

# Hold buffers on the paths from the given input ports, through buffers, to
# the first cell that is not a buffer. Returns the instances.
proc port_hold_buffers {port_patterns} {
  set block [ord::get_db_block]
  set found {}
  set seen [dict create]
  foreach pattern $port_patterns {
    foreach bterm [$block getBTerms] {
      if {![string match $pattern [$bterm getName]]} continue
      if {[$bterm getIoType] ne "INPUT"} continue
      set nets [list [$bterm getNet]]
      while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} continue
          set inst [$iterm getInst]
          if {![string match BUF* [[$inst getMaster] getName]]} continue
          if {[string match hold* [lindex [split [$inst getName] /] end]]} {
            lappend found $inst
          }
          lappend nets [[$inst findITerm Y] getNet]
        }
      }
    }
  }
  return $found
}

# Takes a buffer out: its input net's pins and its loads move to a new net,
# whose name the routed SPEF does not hold, so that the session estimates its
# wire from the placement. Returns the new net, or "" where the output net
# reaches a port and the buffer stays.
proc take_out_buffer {inst} {
  set block [ord::get_db_block]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {[llength [$out_net getBTerms]]} {
    return ""
  }
  set moved {}
  foreach iterm [concat [$in_net getITerms] [$out_net getITerms]] {
    if {[$iterm getInst] ne $inst} { lappend moved $iterm }
  }
  set bterms [$in_net getBTerms]
  set net [odb::dbNet_create $block eco_port_net_$::eco_port_nets]
  incr ::eco_port_nets
  $net setSigType [$in_net getSigType]
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  foreach bterm $bterms {
    $bterm disconnect
    $bterm connect $net
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $in_net
  odb::dbNet_destroy $out_net
  return $net
}
set ::eco_port_nets 0

# Arrival of the rising edge at the driver of shift_ph0_out, at the session's
# corner; the pin itself has no arrival in this timer.
proc pin_edge {} {
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm shift_ph0_out] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return [get_property $driver arrival_max_rise]
}

# Delays the pin mux's test input by a number of buffers of the given master,
# placed at the mux. Inserted into a clock's source path while timing is
# loaded, such buffers stopped this timer (an assertion in its required-time
# pass), so the session inserts them before it reads the constraints and
# reports the pin's edge afterwards. The new nets are short, at the mux.
proc delay_pin_edge {count master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 970 "No master $master_name for the pin edge delay."
  }
  set mux [$block findInst u_clock_reset.u_phase_out.u_mux]
  if {$mux eq "NULL"} {
    utl::error FLW 971 "No pin mux u_clock_reset.u_phase_out.u_mux."
  }
  set input [$mux findITerm A2]
  lassign [$mux getLocation] x y
  for {set index 0} {$index < $count} {incr index} {
    set tap [$input getNet]
    set buffer [odb::dbInst_create $block $master u_clock_reset.u_phase_out.edge_delay_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block u_clock_reset.u_phase_out.edge_delay_net_$index]
    $net setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $net
    $input connect $net
  }
  global_connect
  utl::info FLW 973 "$count buffers $master_name before the pin mux's test input."
}
