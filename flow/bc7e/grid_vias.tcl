# Grid vias at the keep-out's edges
# Where an M7 strap ends 30 nm into an M8 strap at the keep-out's edge, the
# grid puts a V7 array whose cuts stand 2 nm outside the M8 strap (negative
# enclosure in the via's parameters), and the deck flags V7.AUX.1. Such vias
# go; each strap keeps its other crossings.
set removed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} continue
      set via [$box getBlockVia]
      if {$via eq "NULL" || ![$via hasParams]} continue
      set params [$via getViaParams]
      if {[$params getXTopEnclosure] < 0 || [$params getYTopEnclosure] < 0
          || [$params getXBottomEnclosure] < 0 || [$params getYBottomEnclosure] < 0} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
utl::info FLW 960 "$removed grid vias with a cut outside a strap removed."
