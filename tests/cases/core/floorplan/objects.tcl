set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# FIXED REFILL ARRAY
# The refill buffer stands in the bottom-left corner of the core, mirrored so
# that its pin edge faces the memory bus pins that start to its right.
set refill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [string match u_refill/* [$inst getName]]} {
    lappend refill $inst
  }
}
if {[llength $refill] != 1} {
  error "expected one refill buffer array under u_refill, found [llength $refill]"
}
set refill [lindex $refill 0]
place_macro -macro_name [$refill getName] -location [list $core_left $core_bottom] -orientation MY
$refill setPlacementStatus FIRM

# SPARE CELL AREA
# Kept free of cells in every variant, to hold the spare cells of later
# metal-only changes. It starts one tap width in from the core edge, because
# the row-end taps are placed regardless of blockages, and its lower edge is
# on a row boundary.
set tap_width 0
foreach lib [[ord::get_db] getLibs] {
  foreach cell [$lib getMasters] {
    if {[$cell getType] eq "CORE_WELLTAP"} {
      set tap_width [expr {max($tap_width, double([$cell getWidth]) / $dbu)}]
    }
  }
}
set spare_left [expr {$core_left + $tap_width}]
set spare_right [expr {$core_left + 0.12 * $core_width}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set spare_bottom [expr {$core_bottom + $row_height * ceil(0.88 * $core_height / $row_height)}]
create_blockage -region [list $spare_left $spare_bottom $spare_right $core_top]
