Register names through the tile's synthesis
===========================================

The rtl check compares the tile's final netlist with its RTL register by register, pairing them by name.
On runs T4 and T5 it failed on 2,800 and 2,756 of 13,682 registers, and tile_eco.rst put that down to 2,441 registers with generated names.
That reading was wrong.
The 2,441 are the registers on either side that found no partner: 1,233 in the RTL and 1,208 in the netlist, of which 1,184 were named ``u_refit.line_texel[r][32..63]`` and only 24 had generated names (36 in the whole netlist).

Causes
------

We repeated the tile's synthesis from commit 7175b32's RTL and flow in a separate folder and read each pass's log.
Four things took registers away from their RTL names:

- The front end reads the unpacked register arrays written in ``always_ff`` as memories, and the stock ``memory`` pass then widens them (``Widening base width of memory u_refit.line_texel in module bc7e_tile by factor 2``, ``window_count`` by 4, ``line_subset`` by 16). The flip-flops keep RTL-like names in the widened layout, so ``line_texel[r][b]`` is really word 2r + (b >= 32). Bits 0 to 31 paired with the wrong RTL register, and bits 32 to 63 found none (2,535 flip-flops).
- The same pass merges the quantizer's ``stage_difference`` register into the read ports of its square tables (``merged address FF to cell``) and rebuilds it behind them on an unnamed wire, which the stock rename skips (32 flip-flops, the ones named ``_N_``).
- The anchor table takes a copy of its address register ``finish_partition`` (4 flip-flops that the RTL lacks).
- The stock script optimizes once more after its rename, and that pass rebuilds ``scale_q[5]`` of each correlator with a synchronous reset under a generated name (4 flip-flops).

Fix
---

Synthesis now maps memories one word to a row with no flip-flop merged into a read port (``memory -nowiden -nordff`` in ``flow/bc7e_tile/canonicalize.tcl``, and ``-nordff`` in ``SYNTH_ARGS``), and names every flip-flop after its output again just before ``dfflibmap`` (``flow/bc7e_tile/synth.tcl``, which wraps the stock script).
No RTL changed.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Flip-flops
     - Generated names
     - rtl check on the synthesised netlist
     - Cells
   * - stock
     - 14,635
     - 36
     - FAIL, 2,759 of 13,682
     - 90,642
   * - memory hook only
     - 14,635
     - 4
     - FAIL, 95 of 14,944 (the anchor copies)
     - 90,352
   * - ``-nordff`` only
     -
     -
     - FAIL, 2,743 of 13,702
     -
   * - hook, ``-nordff`` and renaming
     - 14,631
     - 0
     - PASS, 188 of 44,352 points on random cycles
     - 90,645

The rtl runs above are ``signoff run --only rtl`` on each synthesised netlist, with a scratch configuration that names it as the final one.

::

   PASS  rtl          6 of 6 items passed, 331 s
           note: not a full proof: 188 of 44352 compare points rest on 20000 random cycles (u_classifier.axis.row_late[10], ...)

The quantizer module was proved equal before and after the change by induction in Yosys (``sat -tempinduct``, zero start state).
Cell counts by type are no evidence either way, because ABC's result moves with its input: renaming alone moved the total by 319 cells.
The table lookups behind ``stage_difference`` and ``finish_partition`` now stand after their registers, as the RTL has them, which moves each lookup one pipeline stage later than in the stock netlist; run T6 is the first layout with it (runs.rst).
