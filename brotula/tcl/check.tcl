source [file join $::env(BROTULA_TCL) json.tcl]

# DATABASE
read_db $::env(BROTULA_ODB)
set block [ord::get_db_block]
if { $block == "NULL" } {
  error "the database holds no block"
}
set data {}
lappend data block [json_string [$block getName]] \
  dbu [[[ord::get_db] getTech] getDbUnitsPerMicron] \
  core [json_rect [$block getCoreArea]]

# ROWS
set items {}
foreach row [$block getRows] {
  lappend items [json_rect [$row getBBox]]
}
lappend data rows [json_array $items]

# BLOCKAGES
set items {}
foreach blockage [$block getBlockages] {
  lappend items [json_object [list \
    rect [json_rect [$blockage getBBox]] \
    soft [json_bool [$blockage isSoft]] \
    max_density [$blockage getMaxDensity]]]
}
lappend data blockages [json_array $items]

# INSTANCES
# Macro pins are read placed, so their edge follows the orientation. Power pins say nothing about
# where the signals leave, and are left out.
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set status [$inst getPlacementStatus]
  if { $status in {NONE UNPLACED} } {
    set box null
  } else {
    set box [json_rect [$inst getBBox]]
  }
  if { ![$master isBlock] } {
    lappend cells [json_object [list \
      name [json_string [$inst getName]] \
      type [json_string [$master getType]] \
      box $box]]
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    if { $box != "null" } {
      lappend pins [json_rect [$iterm getBBox]]
    }
  }
  lappend macros [json_object [list \
    name [json_string [$inst getName]] \
    master [json_string [$master getName]] \
    status [json_string $status] \
    orient [json_string [$inst getOrient]] \
    box $box \
    pins [json_array $pins]]]
}
lappend data macros [json_array $macros] cells [json_array $cells]

# OUTPUT
set stream [open $::env(BROTULA_OUT) w]
fconfigure $stream -encoding utf-8
puts $stream [json_object $data]
close $stream
puts "brotula: check data written"
