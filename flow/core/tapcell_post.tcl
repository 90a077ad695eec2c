# Tapcell puts row-end taps wherever a macro's row cut ends a row, also inside
# the spare cell blockage, and detailed placement then rejects them as out of
# row. No cell can be placed in those rows under the blockage, so the taps
# that overlap a hard placement blockage are removed.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} { continue }
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} { continue }
    set box [$inst getBBox]
    if {[$box xMax] > [$area xMin] && [$box xMin] < [$area xMax] \
        && [$box yMax] > [$area yMin] && [$box yMin] < [$area yMax]} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}
puts "removed $removed taps inside hard placement blockages"
