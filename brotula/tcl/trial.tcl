read_db $::env(BROTULA_ODB)
source $::env(BROTULA_PLAN)

# UNPLACED PORTS
# The global placer says nothing about a port without a place and pulls its cells to the origin,
# so the trial stops on one instead.
set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    if { [$bpin getPlacementStatus] ni {NONE UNPLACED} && [llength [$bpin getBoxes]] > 0 } {
      set placed 1
    }
  }
  if { !$placed } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  error "[llength $unplaced] ports are not placed: [join [lrange [lsort $unplaced] 0 9] {, }]"
}

# GLOBAL PLACEMENT
global_placement -density $::env(BROTULA_DENSITY)
write_db $::env(BROTULA_PLACED)
puts "brotula: trial placement written"
