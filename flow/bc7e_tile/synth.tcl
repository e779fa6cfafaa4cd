# Stock synthesis, with flip-flops named again as dfflibmap starts

# The stock script names flip-flops after their outputs and then optimizes once more. A
# flip-flop that this pass rebuilds (scale_q[5] of each correlator gains a sync reset) gets
# a generated name, so we name the flip-flops again just before they are mapped.
yosys -import

set ::flops_named 0
proc name_flops {command operation} {
  yosys rename -wire t:*DFF*
  set ::flops_named 1
}

trace add execution dfflibmap enter name_flops
source $::env(SCRIPTS_DIR)/synth.tcl
if {!$::flops_named} {
  error "dfflibmap never ran, so the flip-flops were not named again"
}
