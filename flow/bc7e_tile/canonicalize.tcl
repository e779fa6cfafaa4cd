# Memories to flip-flops before synthesis

# We map the register arrays (line_texel, line_subset, window_count) and the case tables
# here, one word to a row and with no flip-flop merged into a read port. Synthesis would
# otherwise join words into wider rows and move the quantizer's stage_difference behind its
# square tables, and those flip-flops would lose the names that they have in the RTL.
memory -nowiden -nordff
