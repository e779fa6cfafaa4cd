# Routed top ECO, one mode a session: repair on the extracted parasitics
#
# The sign-off constraints of one mode (bc7e.sdc and the mode's file) are read
# on the routed top with its SPEF. A test mode's session loads one corner,
# since its shift phases are generated clocks and a session with two corners
# times them with one corner's latency against the other's data; it repairs
# hold at that corner. The functional session with the slow and fast corners
# repairs slew, capacitance and setup at the slow corner and hold at both,
# and runs last. Sign-off times hold at SS, TT and FF, so every corner has a
# session.
#
# Nets that an earlier session changed keep the SPEF's parasitics where the
# SPEF still names them, and new nets have none; the route step reroutes them
# and the sign-off run extracts them again, so this is an estimate for the
# repair only.
#
# Nets that the SPEF does not name (those that earlier sessions made, and
# those that the port step rebuilt) get wires estimated from the placement,
# and so do the nets that this session's repairs make or change.
#
# ECO_IN, ECO_OUT: databases; ECO_ROUTED: the routed top, ECO_SPEF: its
# parasitics;
# ECO_MODE: func, shift or capture, or clock or ports for the first steps;
# ECO_CORNERS: slow, typical or fast, one for a test mode; ECO_REPORT: the
# slack report to write.

set mode $::env(ECO_MODE)
set corners $::env(ECO_CORNERS)
# ECO_MODE clock: the functional constraints, and clock leaves split instead
# of repairs.
set action repair
if {$mode eq "clock"} {
  set mode func
  set action clock
}
# ECO_MODE ports: the port paths' hold buffers out and the pin's edge later
# in the test modes (flow/bc7e/eco_ports.tcl), timed in shift.
if {$mode eq "ports"} {
  set mode shift
  set action ports
}
# ECO_MODE channels: the functional constraints at one corner, and rows with
# a repeater in the channels beside the south tiles (flow/bc7e/eco_channels.tcl)
# instead of repairs.
if {$mode eq "channels"} {
  set mode func
  set action channels
}
# ECO_MODE guard: the functional constraints at the slow corner, and the nets
# on paths within ECO_GUARD_SLACK (ps) of setup written to ECO_GUARD instead of
# repairs.
if {$mode eq "guard"} {
  set mode func
  set action guard
}
# ECO_MODE room: capture at one corner, and each functional input port's hold
# slack written to ECO_ROOM instead of repairs; ECO_MODE unhold: the
# functional constraints, and hold buffers taken off the input ports whose
# setup is short, within that room (flow/bc7e/eco_unhold.tcl).
if {$mode eq "room"} {
  set mode capture
  set action room
}
if {$mode eq "unhold"} {
  set mode func
  set action unhold
}
# ECO_MODE skew: the functional constraints at the slow and fast corners,
# and a later clock for each register in ECO_SKEW_REGISTERS (below).
if {$mode eq "skew"} {
  set mode func
  set action skew
}
if {$mode ne "func" && [llength $corners] != 1} {
  utl::error FLW 953 "A test mode's session takes one corner, not $corners."
}

define_corners {*}$corners
# The flow's configuration names the slow and fast libraries; the typical
# ones are the kit's with the tile's typical view and the SRAM.
set ::env(TYPICAL_LIB_FILES) [concat $::env(TC_NLDM_LIB_FILES) \
  $::env(TILE_VIEW_DIR)/bc7e_tile_typical.lib $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib]
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(ECO_IN)

# The guard's dont_touch marks (below) are stored with a test session's
# database, and passes six to nine carried them into every later session,
# the functional ones too: P9 ECO8 held 2,013 such nets. With ECO_GUARD_CLEAR
# each session starts without them and writes its database without them.
proc clear_dont_touch {} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      incr cleared
    }
  }
  return $cleared
}
set clear_guard [expr {[info exists ::env(ECO_GUARD_CLEAR)] && $::env(ECO_GUARD_CLEAR)}]
if {$clear_guard} {
  utl::info FLW 905 "[clear_dont_touch] nets' dont_touch marks from earlier sessions cleared."
}

if {$action eq "ports"} {
  source $::env(BC7E_FLOW)/eco_ports.tcl
  set holds [port_hold_buffers {s_axis_tdata* s_axis_tuser s_axis_tvalid m_axis_tready scan_in*}]
  set taken 0
  foreach inst $holds {
    if {[take_out_buffer $inst] ne ""} { incr taken }
  }
  utl::info FLW 974 "$taken of [llength $holds] hold buffers on the input ports' paths taken out."
  delay_pin_edge $::env(ECO_EDGE_BUFFERS) $::env(ECO_EDGE_CELL)
}

# Channel repeaters
# Chosen on the routed SPEF alone, before any estimate replaces it: with the
# estimates below, the nets across the tiles read as M5 wires, and 33 nets
# instead of 361 came out over the threshold.
if {$action eq "channels"} {
  set ::clock_tree_built 1
  read_sdc $::env(BC7E_CONSTRAINTS)/bc7e.sdc
  read_sdc $::env(BC7E_CONSTRAINTS)/$mode.sdc
  set_propagated_clock [all_clocks]
  foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  source $::env(BC7E_FLOW)/eco_nets.tcl
  source $::env(BC7E_FLOW)/eco_channels.tcl
  remove_fillers
  channel_step [ord::get_db_block] $::env(ECO_CHANNEL_SLEW) $::env(ECO_CHANNEL_CELL)
  detailed_placement
  check_placement -verbose
  write_db $::env(ECO_OUT)
  exit
}

# Parasitics
# Nets that still have the pins, places and cells they were routed with take
# the routed SPEF's wiring; every other net gets a wire estimated from the
# placement, with the layers' RC. Reading a SPEF drops every estimate made
# before it, and a single net can be estimated only once a whole estimate
# has run (the per-net call crashed before that), so the whole placement is
# estimated, the SPEF read over it, and the changed nets estimated again one
# by one. A net that kept its name, such as a port's net behind a new hold
# buffer, would otherwise keep its old wiring or none. The repairs estimate
# the nets that they change, but from where they first put a new cell, so the
# parasitics are read again after each detailed placement: in the first
# sessions of this kind a texel input's hold buffer and its port's net had
# no wire after detailed placement, and the next session found that input
# 100 ps short of hold again.
source $::env(LAYER_PARASITICS_FILE)
source $::env(BC7E_FLOW)/eco_nets.tcl
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $::env(ECO_ROUTED)
set routed_block [[$routed_db getChip] getBlock]
proc refresh_parasitics {corners} {
  global routed_block
  estimate_parasitics -placement
  foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF)
  }
  est::set_parasitics_src placement
  set count 0
  foreach net [changed_nets [ord::get_db_block] $routed_block] {
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} {
      utl::error FLW 976 "Changed net [$net getName] not found by the timer."
    }
    est::estimate_parasitic_net $sta_net
    incr count
  }
  utl::info FLW 977 "$count changed nets estimated from the placement, the others from the routed SPEF."
  # Nets across a row of tiles, which the route step takes to the upper
  # layers (eco_nets.tcl), are estimated as wires on ECO_UPPER_RC_LAYER, the
  # layer of their long vertical run; the hold repair keeps a margin for the
  # estimate (ECO_TEST_HOLD_MARGIN, ECO_FUNC_HOLD_MARGIN).
  if {$::env(ECO_UPPER)} {
    set_wire_rc -signal -layer $::env(ECO_UPPER_RC_LAYER)
    set upper 0
    foreach net [crossing_nets [ord::get_db_block]] {
      est::estimate_parasitic_net [sta::find_net [$net getName]]
      incr upper
    }
    source $::env(LAYER_PARASITICS_FILE)
    utl::info FLW 981 "$upper nets across a row of tiles estimated as $::env(ECO_UPPER_RC_LAYER) wires."
  }
  # A net estimated on its own leaves the timer's delays as they were until
  # something else invalidates them: on P9 ECO1's database a scan input's
  # hold read -23.27 ps before and after its net was estimated anew, and
  # -15.06 ps once the delays were invalidated.
  sta::delays_invalid
}
refresh_parasitics $corners

# Port budgets count from the built tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(BC7E_CONSTRAINTS)/bc7e.sdc
read_sdc $::env(BC7E_CONSTRAINTS)/$mode.sdc
set_propagated_clock [all_clocks]
# Hold into the tiles
# The tile's view gives its hold checks for a 0 ps input edge and without the
# 5% derates, and flat timing of P9 after its first ECO pass found hold into
# the tiles 9.2 ps worse than the view (-14.7 against -5.5 ps at FF in func,
# the stations' scan exit registers into tile S3). With ECO_TILE_HOLD_MARGIN
# (ps) the tiles' clock pins carry that much more hold uncertainty than the
# constraints' 10 ps, in these repair sessions only.
if {[info exists ::env(ECO_TILE_HOLD_MARGIN)] && $::env(ECO_TILE_HOLD_MARGIN) > 0} {
  set_clock_uncertainty -hold [expr {10 + $::env(ECO_TILE_HOLD_MARGIN)}] [get_pins u_tile_*/clk]
  utl::info FLW 987 "Hold into the tiles repaired with $::env(ECO_TILE_HOLD_MARGIN) ps more uncertainty at their clock pins."

  # Hold out of the tiles
  # The view's clock-to-output arcs come from the tile's latest internal
  # arrival only: flat timing of P9 ECO3b found station 1's return registers
  # 5.8 ps short of hold at FF in func, where the view gave them +12.8 ps. The
  # registers that take the tiles' outputs carry the same margin.
  set tile_outputs [get_pins u_tile_*/* -filter "direction == output"]
  set capture_clocks {}
  foreach path [find_timing_paths -through $tile_outputs -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 1000] {
    set register [get_cells -quiet -of_objects [$path pin]]
    if {![llength $register]} continue
    set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
    if {[llength $clock_pin]} { lappend capture_clocks $clock_pin }
  }
  set capture_clocks [lsort -unique $capture_clocks]
  if {[llength $capture_clocks]} {
    set_clock_uncertainty -hold [expr {10 + $::env(ECO_TILE_HOLD_MARGIN)}] $capture_clocks
  }
  utl::info FLW 900 "Hold out of the tiles repaired with the same margin at [llength $capture_clocks] registers."
}
# Estimated clock nets take the clock layer's RC only once the clocks exist,
# and the port budgets need parasitics when they are read, so once more.
refresh_parasitics $corners

# scan_en at the clock gates
# With scan_en held at 1, this session's timer takes the clock gates' CLK to
# GCLK arc as constant and clocks none of the registers behind them, which
# the sign-off timer does. So the test modes hold scan_en at every pin that
# its buffer tree reaches except the clock gates' SE pins, which leaves the
# same constant everywhere else.
proc scan_en_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      lappend pins {*}[scan_en_pins [[$inst findITerm Y] getNet]]
    } elseif {![string match ICG* $master]} {
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $pins
}
if {$mode ne "func"} {
  set scan_en [[[ord::get_db_block] findBTerm scan_en] getNet]
  set pins [scan_en_pins $scan_en]
  unset_case_analysis [get_ports scan_en]
  set d_pins {}
  foreach pin $pins {
    set_case_analysis 1 [get_pins $pin]
    # This timer also checks hold at a scan flop's D pin while SE selects SI,
    # which the sign-off timer does not, and the mux passes no D path then.
    if {$mode eq "shift" && [string match */SE $pin]} {
      set d_pin [get_pins -quiet [string range $pin 0 end-2]D]
      if {[llength $d_pin]} { lappend d_pins $d_pin }
    }
  }
  if {[llength $d_pins]} {
    set_false_path -hold -to $d_pins
  }
  utl::info FLW 951 "scan_en held at [llength $pins] pins, clock gates left free, [llength $d_pins] D pins without hold in this session."
}
set_dont_use $::env(DONT_USE_CELLS)

proc slack_line {label corners} {
  set line "$label:"
  foreach corner $corners {
    append line [format " %s setup %.1f ps, hold %.1f ps;" $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
  utl::info FLW 950 [string trimright $line ";"]
}

# Fillers leave no room for new cells; the route step places them again.
remove_fillers
slack_line "$mode before" $corners

if {$action eq "room" || $action eq "unhold"} {
  source $::env(BC7E_FLOW)/eco_ports.tcl
  source $::env(BC7E_FLOW)/eco_unhold.tcl
  if {$action eq "room"} {
    room_step
  } else {
    unhold_step $corners
    slack_line "$mode after" $corners
  }
  if {$clear_guard} {
    clear_dont_touch
  }
  write_db $::env(ECO_OUT)
  exit
}

# Useful skew
# A register whose data input misses setup at SS while the paths that it
# launches have room takes its clock later: a buffer (ECO_SKEW_CELL) goes
# ahead of its clock pin, fed from its leaf's net, one at a time until setup
# at its data input reaches ECO_SKEW_SETUP (ps) at SS, up to ECO_SKEW_MAX
# (four if not given). The buffers that an earlier pass put there come out
# first, so that each pass sets the delay afresh. A buffer
# that leaves hold at the data input under ECO_FUNC_HOLD_MARGIN at FF, or
# setup from the register under ECO_SKEW_SETUP at SS, comes out again.
# s_axis_tready's register takes s_axis_tvalid through the ready logic and
# was clocked about 100 ps before the ports' reference register, so its input
# setup stayed at -15.0 ps at SS after P10's first pass (repair_timing found
# nothing to size), while the paths from it had 113 ps and its input hold
# 44.6 ps at FF.
proc worst_path_slack {args} {
  set worst 1e30
  foreach path [find_timing_paths {*}$args -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}
proc register_slacks {reg} {
  set d [get_pins -of_objects $reg -filter "name == D"]
  set clk [get_pins -of_objects $reg -filter "name == CLK"]
  if {[llength $d] != 1 || [llength $clk] != 1} {
    utl::error FLW 934 "[get_full_name $reg] has no single D and CLK pin."
  }
  return [list [worst_path_slack -to $d -path_delay max] [worst_path_slack -to $d -path_delay min] \
    [worst_path_slack -from $clk -path_delay max]]
}
# The skew buffers ahead of a register's clock pin, taken out: each drives
# only the next one or the pin.
proc take_out_skew {inst} {
  set iterm [$inst findITerm CLK]
  set removed 0
  while {1} {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq "" || ![string match skew_* [$driver getName]] || [llength [$net getITerms]] != 2} break
    set upstream [[$driver findITerm A] getNet]
    $iterm disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $iterm connect $upstream
    incr removed
  }
  return $removed
}
# The registers are given as patterns, since their names hold a dollar
# sign that make would take for a variable.
proc skew_register {pattern cell target hold_margin most} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set found {}
  foreach candidate [$block getInsts] {
    if {[string match $pattern [$candidate getName]]} { lappend found $candidate }
  }
  if {[llength $found] != 1 || $master eq "NULL"} {
    utl::error FLW 935 "[llength $found] registers match $pattern, and the skew step wants one; cell $cell."
  }
  set inst [lindex $found 0]
  set name [$inst getName]
  set reg [sta::find_instance $name]
  set removed [take_out_skew $inst]
  if {$removed} {
    global_connect
    detailed_placement
    check_placement -verbose
    refresh_parasitics $::corners
    utl::info FLW 938 "$name: $removed skew buffers of an earlier pass taken out."
  }
  set added 0
  while {$added < $most} {
    lassign [register_slacks $reg] setup_in hold_in setup_out
    utl::info FLW 936 [format "%s: setup %.1f ps in, %.1f ps out at SS, hold %.1f ps in at FF, %d buffers ahead of its clock." \
      $name $setup_in $setup_out $hold_in $added]
    if {$setup_in >= $target} break
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    lassign [$iterm getAvgXY] found x y
    set index "[file tail [file rootname $::env(ECO_OUT)]]_[incr ::skew_buffers]"
    set buffer [odb::dbInst_create $block $master skew_$index]
    if {$buffer eq "NULL"} {
      utl::error FLW 939 "An instance skew_$index is there already."
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block skew_net_$index]
    $output setSigType CLOCK
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $iterm connect $output
    global_connect
    detailed_placement
    check_placement -verbose
    refresh_parasitics $::corners
    lassign [register_slacks $reg] setup_in2 hold_in2 setup_out2
    if {$hold_in2 < $hold_margin || $setup_out2 < $target} {
      $iterm disconnect
      $iterm connect $net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      refresh_parasitics $::corners
      utl::info FLW 937 [format "%s: the buffer would leave hold %.1f ps in at FF and setup %.1f ps out at SS; taken out." \
        $name $hold_in2 $setup_out2]
      break
    }
    incr added
  }
}
if {$action eq "skew"} {
  set ::skew_buffers 0
  set most 4
  if {[info exists ::env(ECO_SKEW_MAX)] && $::env(ECO_SKEW_MAX) ne ""} {
    set most $::env(ECO_SKEW_MAX)
  }
  foreach pattern $::env(ECO_SKEW_REGISTERS) {
    skew_register $pattern $::env(ECO_SKEW_CELL) $::env(ECO_SKEW_SETUP) $::env(ECO_FUNC_HOLD_MARGIN) $most
  }
  slack_line "$mode after" $corners
  report_checks -path_delay max -group_path_count 5 -format end > $::env(ECO_REPORT)
  if {$clear_guard} {
    clear_dont_touch
  }
  write_db $::env(ECO_OUT)
  exit
}

# Functional setup guard
# A test mode's session does not time the functional mode, and its hold
# buffers have cost functional setup before (m_axis_tready, -39.5 ps at SS
# after P9's second pass). The guard step writes the nets of every
# functional path within ECO_GUARD_SLACK of setup at SS, and a test-mode
# session that is given that list keeps its repairs off those nets.
if {$action eq "guard"} {
  set nets {}
  set pins {}
  foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_GUARD_SLACK) \
      -group_path_count 100000 -endpoint_path_count 4] {
    foreach pin [[$path path] pins] {
      lappend pins [get_full_name $pin]
      set net [get_nets -quiet -of_objects $pin]
      if {[llength $net] && $net ne "NULL"} { lappend nets [get_full_name $net] }
    }
  }
  set nets [lsort -unique $nets]
  set pins [lsort -unique $pins]
  set stream [open $::env(ECO_GUARD) w]
  puts $stream [join $nets \n]
  close $stream
  utl::info FLW 901 "[llength $nets] nets on functional paths within $::env(ECO_GUARD_SLACK) ps of setup written to $::env(ECO_GUARD)."
  # With ECO_GUARD_PINS, the pins on those paths too: a guarded net's other
  # loads are off them, and mend_hold may put a buffer in front of such a load.
  if {[info exists ::env(ECO_GUARD_PINS)]} {
    set stream [open $::env(ECO_GUARD_PINS) w]
    puts $stream [join $pins \n]
    close $stream
    utl::info FLW 904 "[llength $pins] pins on those paths written to $::env(ECO_GUARD_PINS)."
  }
  write_db $::env(ECO_OUT)
  exit
}
if {$mode ne "func" && [info exists ::env(ECO_GUARD)] && [file exists $::env(ECO_GUARD)]} {
  set stream [open $::env(ECO_GUARD)]
  set guarded [split [string trim [read $stream]] \n]
  close $stream
  foreach name $guarded {
    dict set ::guarded_nets $name 1
  }
  set_dont_touch [get_nets -quiet $guarded]
  utl::info FLW 902 "[llength $guarded] nets on critical functional paths left untouched."
  if {[info exists ::env(ECO_GUARD_PINS)] && [file exists $::env(ECO_GUARD_PINS)]} {
    set stream [open $::env(ECO_GUARD_PINS)]
    foreach name [split [string trim [read $stream]] \n] {
      dict set ::guarded_pins $name 1
    }
    close $stream
    utl::info FLW 903 "[dict size $::guarded_pins] pins on those paths read."
  }
}
# Clock leaves
# Some leaf buffers of the top's trees drive registers 100 to 200 um apart
# along the spine, and their far registers see clock slews over the 60 ps
# limit at the typical corner (36 pins in run P7) and arrive late. For each
# such leaf a second buffer of the same cell, fed from the same net, stands
# at the centre of the far registers and takes them and every other register
# of the leaf nearer to it than to the first buffer.
proc split_leaves {limit} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set slow_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew <= $limit} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set net [$iterm getNet]
    dict lappend slow_pins [$net getName] $iterm
  }
  set split 0
  set moved 0
  dict for {name iterms} $slow_pins {
    set net [$block findNet $name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]
        || ![string match BUF* [[$driver getMaster] getName]]} {
      utl::warn FLW 955 "$name: [llength $iterms] slow clock pins, but its driver is no tree buffer; left as it is."
      continue
    }
    set sx 0.0
    set sy 0.0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set cx [expr {round($sx / [llength $iterms])}]
    set cy [expr {round($sy / [llength $iterms])}]
    lassign [[$driver findITerm Y] getAvgXY] found dx dy
    set master [$driver getMaster]
    set buffer [odb::dbInst_create $block $master [$driver getName]_split]
    $buffer setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_split]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $output
    set count 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $cx) + abs($y - $cy) < abs($x - $dx) + abs($y - $dy)} {
        $iterm disconnect
        $iterm connect $output
        incr count
      }
    }
    # Where every register goes, the leaf buffer itself moves instead, since
    # a buffer with no load left would have nothing to route to.
    set left 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { incr left }
    }
    if {$left == 0} {
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] eq $buffer} continue
        $iterm disconnect
        $iterm connect $net
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      $driver setLocation [expr {$cx - [$master getWidth] / 2}] [expr {$cy - [$master getHeight] / 2}]
      $driver setPlacementStatus PLACED
      incr moved $count
      utl::info FLW 958 [format "%s: all %d registers slow or nearer the far centre, so %s moves to (%.1f, %.1f)." \
        $name $count [$driver getName] [expr {$cx / double($micron)}] [expr {$cy / double($micron)}]]
      continue
    }
    incr split
    incr moved $count
    utl::info FLW 956 [format "%s: %d slow clock pins, %d registers to %s at (%.1f, %.1f)." $name \
      [llength $iterms] $count [$buffer getName] [expr {$cx / double($micron)}] [expr {$cy / double($micron)}]]
  }
  global_connect
  utl::info FLW 957 "$split clock leaves split, $moved registers on a new or moved leaf buffer."
}

if {$action eq "ports"} {
  detailed_placement
  check_placement -verbose
  refresh_parasitics $corners
  utl::info FLW 975 [format "Pin edge at %.1f ps in shift at the %s corner." [pin_edge] $corners]
  slack_line "ports" $corners
  report_checks -path_delay min -group_path_count 5 -format end > $::env(ECO_REPORT)
  write_db $::env(ECO_OUT)
  exit
}

if {$action eq "clock"} {
  # 50 ps at the typical corner leaves room under the 60 ps limit.
  split_leaves 50
  detailed_placement
  check_placement -verbose
  refresh_parasitics $corners
  slack_line "clock leaves split" $corners
  report_checks -path_delay max -group_path_count 5 -format end > $::env(ECO_REPORT)
  write_db $::env(ECO_OUT)
  exit
}

# Drivers of the nets across a row of tiles
# On the upper layers a 150 um wire still has about 2 kohm, so its driver
# counts too: the stations' INVx3 drivers left scan_out wires at 0.39 to
# 0.46 ns after the second pass. With ECO_UPPER, each such driver weaker than
# INVx8 or BUFx12f takes that size, in its own threshold voltage.
proc upsize_crossing_drivers {} {
  set block [ord::get_db_block]
  set swapped 0
  foreach net [crossing_nets $block] {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^INVx([0-9]+)_ASAP7_75t_([LRS]+)$} $name -> size vt] && $size < 8} {
        set target INVx8_ASAP7_75t_$vt
      } elseif {[regexp {^BUFx([0-9]+)f?_ASAP7_75t_([LRS]+)$} $name -> size vt] && $size < 12} {
        set target BUFx12f_ASAP7_75t_$vt
      } else {
        continue
      }
      set master [[ord::get_db] findMaster $target]
      if {$master eq "NULL"} {
        utl::error FLW 989 "No cell $target for [$inst getName]."
      }
      $inst swapMaster $master
      incr swapped
    }
  }
  utl::info FLW 990 "$swapped drivers of nets across a row of tiles upsized."
}

# Slew and setup where the slow corner is loaded, hold in every session. The
# margins cover the typical corner, which sign-off also times.
# Every session of such a pass does it, so that the first one times the
# new sizes; later ones find nothing left to upsize.
if {$::env(ECO_UPPER)} {
  upsize_crossing_drivers
  refresh_parasitics $corners
}
if {"slow" in $corners && [llength $corners] > 1} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning
}
# The test modes' setup is microseconds long, so their hold repair can take
# a wider margin (ECO_TEST_HOLD_MARGIN, ps) where the estimate is less sure.
# The functional sessions take ECO_FUNC_HOLD_MARGIN: the second pass's 5 ps
# left texel inputs 7.3 ps short of hold at FF in sign-off.
set hold_margin $::env(ECO_FUNC_HOLD_MARGIN)
if {$mode ne "func"} {
  set hold_margin $::env(ECO_TEST_HOLD_MARGIN)
}
repair_timing -hold -hold_margin $hold_margin -setup_margin 5 -skip_pin_swap -skip_gate_cloning
detailed_placement
refresh_parasitics $corners
slack_line "$mode placed" $corners
# A second round on the placed cells' parasitics
if {"slow" in $corners && [llength $corners] > 1} {
  repair_design -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_gate_cloning
}
repair_timing -hold -hold_margin $hold_margin -setup_margin 5 -skip_pin_swap -skip_gate_cloning
detailed_placement
check_placement -verbose
refresh_parasitics $corners

# Hold misses that repair_timing leaves
# It found and left a scan input's hop into station 0's first return
# register (-19.1 ps at FF in shift) in both rounds, and insert_buffer
# crashed on that pin, so a buffer goes in front of each such pin by hand,
# up to four times. Only the test modes, whose setup is microseconds long,
# and only in the second pass (ECO_MEND), on routed parasitics. Endpoints
# within ECO_MEND_HOLD_MARGIN (ps, 0 by default) count as misses: a routed
# net can come out shorter than its estimate.
proc mend_hold {corners cell margin} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  for {set pass 0} {$pass < 4} {incr pass} {
    set pins {}
    foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
      lappend pins [get_full_name [$end pin]]
    }
    set mended 0
    set kept 0
    foreach name [lsort -unique $pins] {
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      set net [$iterm getNet]
      # A load on a guarded net may get its buffer only where the load
      # itself is on no guarded path: the net's other loads then see the
      # buffer's input pin in place of this one, and nothing else changes.
      set guarded 0
      if {[info exists ::guarded_nets] && [dict exists $::guarded_nets [$net getName]]} {
        if {![info exists ::guarded_pins] || [dict exists $::guarded_pins $name]} {
          incr kept
          continue
        }
        set guarded 1
        $net setDoNotTouch 0
      }
      lassign [$iterm getAvgXY] found x y
      set index "[file tail [file rootname $::env(ECO_OUT)]]_[incr ::hold_mended]"
      set buffer [odb::dbInst_create $block $master hold_mend_$index]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block hold_mend_net_$index]
      $iterm disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $iterm connect $output
      if {$guarded} {
        $net setDoNotTouch 1
      }
      incr mended
    }
    utl::info FLW 978 "[llength $pins] hold endpoints within $margin ps: $mended behind a $cell, $kept left on guarded paths."
    if {!$mended} break
    global_connect
    detailed_placement
    check_placement -verbose
    refresh_parasitics $corners
  }
}
if {$mode ne "func" && $::env(ECO_MEND)} {
  set ::hold_mended 0
  set mend_margin 0
  if {[info exists ::env(ECO_MEND_HOLD_MARGIN)]} {
    set mend_margin $::env(ECO_MEND_HOLD_MARGIN)
  }
  mend_hold $corners BUFx2_ASAP7_75t_R $mend_margin
}

# Slew misses that repair_design leaves
# repair_design judges a net's new buffers on wires estimated from the
# placement, and left two spine nets of 136 and 162 um (SDFHx2 drivers, three
# loads) at 0.33 to 0.35 ns on P9's routed parasitics. Each net that still
# has a pin over the limit, other than those across a row of tiles, gets a
# buffer at the centre of its loads, which then drives them all.
proc mend_slew {cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set crossing {}
  foreach net [crossing_nets $block] {
    dict set crossing [$net getName] 1
  }
  set report [file rootname $::env(ECO_OUT)]_slew.rpt
  report_check_types -max_slew -violators > $report
  set stream [open $report]
  set nets {}
  foreach line [split [read $stream] \n] {
    if {![string match *VIOLATED* $line]} continue
    set pin [get_pins -quiet [lindex $line 0]]
    if {![llength $pin]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $crossing [$net getName]]} continue
    lappend nets $net
  }
  close $stream
  set mended 0
  foreach net [lsort -unique $nets] {
    set sinks {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend sinks $iterm }
    }
    if {$driver eq "" || ![llength $sinks] || [llength [$net getBTerms]]} continue
    set sx 0.0
    set sy 0.0
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set index "[file tail [file rootname $::env(ECO_OUT)]]_[incr mended]"
    set buffer [odb::dbInst_create $block $master slew_mend_$index]
    $buffer setLocation [expr {round($sx / [llength $sinks])}] [expr {round($sy / [llength $sinks])}]
    $buffer setPlacementStatus PLACED
    set output [odb::dbNet_create $block slew_mend_net_$index]
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    utl::info FLW 982 "[$net getName]: [llength $sinks] loads behind $cell [$buffer getName]."
  }
  utl::info FLW 983 "$mended nets over the slew limit mended with a buffer at their loads' centre."
  if {$mended} {
    global_connect
    detailed_placement
    check_placement -verbose
  }
}
if {"slow" in $corners && [llength $corners] > 1 && $::env(ECO_MEND)} {
  mend_slew BUFx4f_ASAP7_75t_R
  refresh_parasitics $corners
}
slack_line "$mode after" $corners

report_checks -path_delay max -group_path_count 5 -format end > $::env(ECO_REPORT)
report_checks -path_delay min -group_path_count 5 -format end >> $::env(ECO_REPORT)
if {$clear_guard} {
  clear_dont_touch
}
write_db $::env(ECO_OUT)
