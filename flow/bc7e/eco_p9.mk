# Second to eleventh ECO passes of run P9 on the top
#
# These passes gave the top that was signed off at commit d4f14a9 (run P9
# ECO11), with the chain routed, eco1 to eco7, eco9 and eco11; eco8 and eco10
# were not used. The top is now built from run P10, whose passes are in
# bc7e.mk, so this file is included nowhere: it runs from a checkout of that
# commit, whose bc7e.mk holds the same rules. The settings that it shares
# with P10's passes (top_eco_pass, the channel, guard and unhold settings)
# are bc7e.mk's.

TOP_ECO2 := $(TOP_BUILD)/eco2

# The first pass estimates its new nets from the placement, which on P8 left
# 320 hold misses at FF in func and 129 in shift once they were routed (tile
# S2's mask inputs, texel inputs, scan inputs). The second pass starts from
# the first pass's routed result and its extracted parasitics, and its
# test-mode sessions also put a buffer in front of each hold miss that
# repair_timing leaves (ECO_MEND). On the flow's final database repair_design
# stopped with EST-0104 (inconsistent parasitics state), and on one that a
# session had written it did not, so the clock step goes first.
TOP_ECO2_STEPS := clock:typical func:slow+fast $(TOP_ECO_TEST_STEPS) func:typical

$(TOP_BUILD)/eco2.odb: $(TOP_BUILD)/eco1.odb $(TOP_ECO_INPUTS)
	$(call top_eco_pass,$(TOP_ECO2),$(TOP_BUILD)/eco1,$(TOP_ECO2_STEPS),$(TOP_BUILD)/eco2,1,1,15,5,0)

# Third pass, on the second pass's routed result
# After the second pass (run P9 ECO2) sign-off found: a capture-mode hold
# buffer on m_axis_tready that broke its functional setup (-39.5 ps at SS),
# texel inputs 7.3 ps short of hold at FF, the SRAM's read data into the BIST
# signature 6.4 ps short at FF in the test modes, and 100 slew misses on nets
# across the south tiles, now on M5. The test modes' sessions go first and
# the functional one last, whose setup repair can take back a test session's
# buffer; the nets across the tiles get stronger drivers; and the
# tiles' clock pins carry 10 ps more hold uncertainty, for the 9.2 ps by which
# flat timing found hold into the tiles worse than the tile's view.
TOP_ECO3 := $(TOP_BUILD)/eco3
TOP_ECO3_STEPS := shift:fast capture:fast shift:typical func:slow+fast

$(TOP_BUILD)/eco3.odb: $(TOP_BUILD)/eco2.odb $(TOP_ECO_INPUTS)
	$(call top_eco_pass,$(TOP_ECO3),$(TOP_BUILD)/eco2,$(TOP_ECO3_STEPS),$(TOP_BUILD)/eco3,1,1,10,10,10)

# Fourth pass, on the third pass's routed result
# After the third pass (run P9 ECO3b) sign-off found 92 pins over the slew
# limit, all on the nets across the south tiles, and one texel input 1.6 ps
# short of hold at FF in the test modes. Its first step puts rows with their
# rails in the channels beside the south tiles and a repeater on each net
# across them whose slew is over 80% of the limit (flow/bc7e/eco_channels.tcl);
# the test modes' hold repair then keeps 15 ps in hand, the registers that
# take the tiles' outputs get the tiles' hold margin too (flat timing found
# hold out of tile S1 5.8 ps short at FF), and the functional session goes
# last.
TOP_ECO4 := $(TOP_BUILD)/eco4
TOP_ECO4_STEPS := channels:slow shift:fast capture:fast shift:typical func:slow+fast

$(TOP_BUILD)/eco4.odb: $(TOP_BUILD)/eco3.odb $(TOP_ECO_INPUTS) flow/bc7e/eco_channels.tcl
	$(call top_eco_pass,$(TOP_ECO4),$(TOP_BUILD)/eco3,$(TOP_ECO4_STEPS),$(TOP_BUILD)/eco4,1,1,15,10,10)

# Fifth pass, on the fourth pass's routed result
# After the fourth pass (run P9 ECO4) sign-off found one spine net's driver
# 8 ps over the slew limit at SS, two functional paths 4.0 ps short of setup
# at SS and one scan hop 4.7 ps short of hold at FF. Every net that the pass
# does not change keeps its routed parasitics, so the sessions repair these
# as sign-off sees them and change little else.
TOP_ECO5 := $(TOP_BUILD)/eco5
TOP_ECO5_STEPS := shift:fast capture:fast func:slow+fast

$(TOP_BUILD)/eco5.odb: $(TOP_BUILD)/eco4.odb $(TOP_ECO_INPUTS)
	$(call top_eco_pass,$(TOP_ECO5),$(TOP_BUILD)/eco4,$(TOP_ECO5_STEPS),$(TOP_BUILD)/eco5,1,1,15,10,10)

# Sixth pass, on the fifth pass's routed result
# After the fifth pass (run P9 ECO5) sign-off found two texel inputs 6.6 ps
# short of hold at FF in the test modes, which the functional session that
# ran last had taken back. The test modes' sessions run last now, kept off
# every net of a functional path within 50 ps of setup at SS, which the
# guard step lists first (s_axis_tdata[104]'s own functional setup slack
# is 205 ps).
TOP_ECO6 := $(TOP_BUILD)/eco6
TOP_ECO6_STEPS := guard:slow shift:fast capture:fast

$(TOP_BUILD)/eco6.odb: $(TOP_BUILD)/eco5.odb $(TOP_ECO_INPUTS)
	$(call top_eco_pass,$(TOP_ECO6),$(TOP_BUILD)/eco5,$(TOP_ECO6_STEPS),$(TOP_BUILD)/eco6,1,1,15,10,10)

# Seventh pass, on the sixth pass's routed result
# After the sixth pass (run P9 ECO6) one scan output's net across tile S1,
# which had no repeater, was over the slew limit (0.328 ns at SS). The
# channel step finds its bands in place and gives a repeater to every net
# across the south tiles now over the threshold; the guarded test modes'
# sessions follow.
TOP_ECO7 := $(TOP_BUILD)/eco7
TOP_ECO7_STEPS := channels:slow guard:slow shift:fast capture:fast

$(TOP_BUILD)/eco7.odb: $(TOP_BUILD)/eco6.odb $(TOP_ECO_INPUTS) flow/bc7e/eco_channels.tcl
	$(call top_eco_pass,$(TOP_ECO7),$(TOP_BUILD)/eco6,$(TOP_ECO7_STEPS),$(TOP_BUILD)/eco7,1,1,15,10,10)

# Eighth pass, on the seventh pass's routed result
# After the seventh pass (run P9 ECO7) another net across tile S1 that had
# been under the threshold came out over the slew limit (0.340 ns at SS)
# once its pass rerouted it, so every net across the south tiles that still
# has none gets a repeater now.
TOP_ECO8 := $(TOP_BUILD)/eco8
TOP_ECO8_STEPS := channels:slow guard:slow shift:fast capture:fast

$(TOP_BUILD)/eco8.odb: $(TOP_BUILD)/eco7.odb $(TOP_ECO_INPUTS) flow/bc7e/eco_channels.tcl
	$(call top_eco_pass,$(TOP_ECO8),$(TOP_BUILD)/eco7,$(TOP_ECO8_STEPS),$(TOP_BUILD)/eco8,1,1,15,10,10,0)

# Ninth pass, on the seventh pass's routed result
# The eighth pass (run P9 ECO8) cost functional setup (-2.8 ps at SS) and
# test-mode hold (-8.9 ps at FF): its route rerouted the net from the phase
# mux towards shift_ph0_out (21.1 to 17.1 fF, 13.5 ps less) and the clock
# register root's feed came 6.3 ps earlier, so that every input timed on
# shift_ph0_out lost about 20 ps of hold, and a texel input's net came out
# 5 fF shorter. The seventh pass's result missed only one pin's slew. This
# pass repeats the seventh pass's steps on it: a repeater for each net across
# the south tiles now over the threshold, then the guard and the guarded test
# modes' sessions, whose hand mending now takes endpoints within 10 ps and
# may buffer a guarded net's load that is on no guarded path.
TOP_ECO9 := $(TOP_BUILD)/eco9
TOP_ECO9_STEPS := channels:slow guard:slow shift:fast capture:fast

$(TOP_BUILD)/eco9.odb: $(TOP_BUILD)/eco7.odb $(TOP_ECO_INPUTS) flow/bc7e/eco_channels.tcl
	$(call top_eco_pass,$(TOP_ECO9),$(TOP_BUILD)/eco7,$(TOP_ECO9_STEPS),$(TOP_BUILD)/eco9,1,1,15,10,10,,10)

# Tenth pass, on the eighth pass's routed result
# The other way from run P9 ECO8: a functional session for its setup and
# hold misses, then the guard and the guarded test modes' sessions with the
# ninth pass's hand mending, every session without the guard's marks from
# earlier passes. The tiles' hold margin is 20 ps: our own flat timing of
# P9 ECO5 found hold out of tile N1 1.5 ps short at FF where the sessions
# had repaired it with 10 ps, so the view and the flat netlist differ there
# by 11.5 ps or more.
TOP_ECO10 := $(TOP_BUILD)/eco10
TOP_ECO10_STEPS := func:slow+fast guard:slow shift:fast capture:fast

$(TOP_BUILD)/eco10.odb: $(TOP_BUILD)/eco8.odb $(TOP_ECO_INPUTS)
	$(call top_eco_pass,$(TOP_ECO10),$(TOP_BUILD)/eco8,$(TOP_ECO10_STEPS),$(TOP_BUILD)/eco10,1,1,15,10,20,,10,1)

# Eleventh pass, on the ninth pass's routed result
# Flat timing of P9 ECO9 found three texel inputs short of setup at SS
# (-5.1 ps at worst, s_axis_tdata[253]), counting their budget from the mean
# arrival of every register, 7.4 ps later than sign-off's reference, where
# sign-off found +2.3 ps. Those paths carry eight to eleven hold buffers
# each, and kept 69.3 ps of hold at FF in func and 25.9 ps or more in
# capture. This pass measures each input port's hold in capture at FF, then
# takes hold buffers off every functional input port under ECO_UNHOLD_SETUP
# of setup at SS while its hold in both modes stays at ECO_UNHOLD_FLOOR or
# more (flow/bc7e/eco_unhold.tcl), and measures capture hold again. The
# floor is the test sessions' hold margin (15 ps), which these buffers were
# put in to meet; with 20 ps only two ports had room for one buffer less,
# since a port's worst hold is on its skid register's path (s_axis_tdata[253]:
# 32.6 ps in capture, one buffer 12.9 ps at FF).
TOP_ECO11 := $(TOP_BUILD)/eco11
TOP_ECO11_STEPS := room:fast unhold:slow+fast room:fast

$(TOP_BUILD)/eco11.odb: $(TOP_BUILD)/eco9.odb $(TOP_ECO_INPUTS) flow/bc7e/eco_unhold.tcl
	$(call top_eco_pass,$(TOP_ECO11),$(TOP_BUILD)/eco9,$(TOP_ECO11_STEPS),$(TOP_BUILD)/eco11,1,1,15,10,10,,10,1)
