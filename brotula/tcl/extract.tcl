source [file join $::env(BROTULA_TCL) json.tcl]

proc fixed_status { status } {
  return [expr { $status in {FIRM LOCKED COVER} }]
}

# The database names DEF's FIXED status FIRM. The snapshot uses the DEF names.
proc def_status { status } {
  switch $status {
    NONE - UNPLACED { return NONE }
    SUGGESTED - PLACED { return PLACED }
    FIRM - COVER { return FIXED }
    LOCKED { return LOCKED }
  }
  error "unknown placement status $status"
}

proc is_placed { status } {
  return [expr { $status ni {NONE UNPLACED} }]
}

# The SWIG layer returns dbBTerm::getConstraintRegion as an opaque pointer to a std::optional<Rect>.
# Its rectangle and its engaged flag (the byte after the four coordinates) are read through
# pointers of the same address retyped as Rect and Point, and anything unexpected is an error.
proc pin_region { bterm } {
  set handle [$bterm getConstraintRegion]
  if { ![regexp {^_([0-9a-f]{16})_p_std__optionalT_odb__Rect_t$} $handle -> hex] } {
    error "cannot read the pin region of [$bterm getName] from $handle"
  }
  set address 0
  for { set i 14 } { $i >= 0 } { incr i -2 } {
    set address [expr { $address * 256 + "0x[string range $hex $i [expr { $i + 1 }]]" }]
  }
  set flag [expr { [odb::Point_getX [swig_pointer [expr { $address + 16 }] odb__Point]] & 0xff }]
  if { $flag == 0 } {
    return null
  }
  if { $flag != 1 } {
    error "cannot read the pin region of [$bterm getName]: flag $flag"
  }
  set rect [swig_pointer $address odb__Rect]
  return "\[[odb::Rect_xMin $rect], [odb::Rect_yMin $rect], [odb::Rect_xMax $rect], [odb::Rect_yMax $rect]\]"
}

proc swig_pointer { address type } {
  set hex ""
  for { set i 0 } { $i < 8 } { incr i } {
    append hex [format %02x [expr { ($address >> (8 * $i)) & 0xff }]]
  }
  return "_${hex}_p_$type"
}

# DATABASE
read_db $::env(BROTULA_ODB)
set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
if { $block == "NULL" } {
  error "the database holds no block"
}
set dbu [$tech getDbUnitsPerMicron]
set grid 1
if { [$tech hasManufacturingGrid] } {
  set grid [$tech getManufacturingGrid]
}
set snapshot {}
lappend snapshot block [json_string [$block getName]] dbu $dbu grid $grid
lappend snapshot die [json_rect [$block getDieArea]] core [json_rect [$block getCoreArea]]

# ROWS AND SITE
set rows {}
set site NULL
foreach row [$block getRows] {
  if { $site == "NULL" } {
    set site [$row getSite]
  }
  lappend rows [json_object [list \
    name [json_string [$row getName]] \
    origin [json_array [$row getOrigin]] \
    orient [json_string [$row getOrient]] \
    sites [$row getSiteCount] \
    site_width [$row getSpacing]]]
}
if { $site == "NULL" } {
  error "the block has no rows"
}
lappend snapshot site [json_object [list \
  name [json_string [$site getName]] width [$site getWidth] height [$site getHeight]]]
lappend snapshot rows [json_array $rows]

# ROUTING LAYERS
# The flow's set_routing_layers stores its range in the block, so it is the default.
set min_name $::env(BROTULA_MIN_LAYER)
set max_name $::env(BROTULA_MAX_LAYER)
if { $min_name == "" } {
  set level [$block getMinRoutingLayer]
  if { $level > 0 } {
    set min_name [[$tech findRoutingLayer $level] getName]
  }
}
if { $max_name == "" } {
  set level [$block getMaxRoutingLayer]
  if { $level > 0 } {
    set max_name [[$tech findRoutingLayer $level] getName]
  }
}
if { $min_name == "" || $max_name == "" } {
  error "the database gives no routing layer range, so pass --min-layer and --max-layer"
}
foreach name [list $min_name $max_name] {
  set layer [$tech findLayer $name]
  if { $layer == "NULL" || [$layer getType] != "ROUTING" } {
    error "$name is not a routing layer of the technology"
  }
}
set min_level [[$tech findLayer $min_name] getRoutingLevel]
set max_level [[$tech findLayer $max_name] getRoutingLevel]
if { $min_level > $max_level } {
  error "the minimum routing layer $min_name lies above the maximum $max_name"
}
set layers {}
for { set level 1 } { $level <= [$tech getRoutingLayerCount] } { incr level } {
  set layer [$tech findRoutingLayer $level]
  switch [$layer getDirection] {
    HORIZONTAL { set direction H }
    VERTICAL { set direction V }
    default { error "routing layer [$layer getName] has no preferred direction" }
  }
  lappend layers [json_object [list \
    name [json_string [$layer getName]] \
    direction [json_string $direction] \
    pitch [$layer getPitch] \
    width [$layer getWidth] \
    spacing [$layer getSpacing] \
    routable [json_bool [expr { $level >= $min_level && $level <= $max_level }]]]]
}
lappend snapshot layers [json_array $layers]
lappend snapshot routing [json_object [list \
  min_layer [json_string $min_name] max_layer [json_string $max_name]]]

# TRACKS
set tracks {}
foreach track_grid [$block getTrackGrids] {
  set name [[$track_grid getTechLayer] getName]
  for { set i 0 } { $i < [$track_grid getNumGridPatternsX] } { incr i } {
    lassign [$track_grid getGridPatternX $i] origin count step
    dict set tracks [list $name x $origin $step $count] 1
  }
  for { set i 0 } { $i < [$track_grid getNumGridPatternsY] } { incr i } {
    lassign [$track_grid getGridPatternY $i] origin count step
    dict set tracks [list $name y $origin $step $count] 1
  }
}
set items {}
foreach key [dict keys $tracks] {
  lassign $key name axis origin step count
  lappend items [json_object [list \
    layer [json_string $name] axis [json_string $axis] origin $origin step $step count $count]]
}
lappend snapshot tracks [json_array $items]

# MACROS AND INSTANCES
set macros {}
set instances {}
set masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set status [$inst getPlacementStatus]
  if { ![$master isBlock] } {
    set box null
    if { [is_placed $status] } {
      set box [json_rect [$inst getBBox]]
    }
    lappend instances [json_object [list \
      name [json_string [$inst getName]] \
      master [json_string [$master getName]] \
      dont_touch [json_bool [$inst isDoNotTouch]] \
      fixed [json_bool [fixed_status $status]] \
      box $box]]
    continue
  }
  dict set masters [$master getName] $master
  set location null
  if { [is_placed $status] } {
    set location [json_array [$inst getLocation]]
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    lappend pins [[$iterm getMTerm] getName] [json_name [$iterm getNet]]
  }
  lappend macros [json_object [list \
    name [json_string [$inst getName]] \
    master [json_string [$master getName]] \
    status [json_string [def_status $status]] \
    location $location \
    orient [json_string [$inst getOrient]] \
    dont_touch [json_bool [$inst isDoNotTouch]] \
    pins [json_object $pins]]]
}
lappend snapshot macros [json_array $macros] instances [json_array $instances]

# MACRO MASTERS
# A pin's layer is the one that holds most of its shapes (the lower on a tie), and only shapes on
# that layer are written, since that is where the pin is reached.
set items {}
foreach name [lsort [dict keys $masters]] {
  set master [dict get $masters $name]
  set symmetry {}
  if { [$master getSymmetryX] } { lappend symmetry [json_string X] }
  if { [$master getSymmetryY] } { lappend symmetry [json_string Y] }
  if { [$master getSymmetryR90] } { lappend symmetry [json_string R90] }
  set pins {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if { $layer == "NULL" } {
          continue
        }
        dict lappend shapes [$layer getName] [json_rect $box]
      }
    }
    set best ""
    set best_count 0
    set best_level 0
    foreach layer_name [dict keys $shapes] {
      set count [llength [dict get $shapes $layer_name]]
      set level [[$tech findLayer $layer_name] getNumber]
      if { $count > $best_count || ($count == $best_count && $level < $best_level) } {
        set best $layer_name
        set best_count $count
        set best_level $level
      }
    }
    set layer_json null
    set rects {}
    if { $best != "" } {
      set layer_json [json_string $best]
      set rects [dict get $shapes $best]
    }
    lappend pins [json_object [list \
      name [json_string [$mterm getName]] \
      direction [json_string [$mterm getIoType]] \
      use [json_string [$mterm getSigType]] \
      layer $layer_json \
      rects [json_array $rects]]]
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if { $layer == "NULL" } {
      continue
    }
    lappend obstructions [json_object [list \
      layer [json_string [$layer getName]] rect [json_rect $box]]]
  }
  lappend items $name [json_object [list \
    width [$master getWidth] \
    height [$master getHeight] \
    symmetry [json_array $symmetry] \
    pins [json_array $pins] \
    obs [json_array $obstructions]]]
}
lappend snapshot masters [json_object $items]

# BLOCKAGES AND OBSTRUCTIONS
set items {}
foreach blockage [$block getBlockages] {
  lappend items [json_object [list \
    rect [json_rect [$blockage getBBox]] \
    soft [json_bool [$blockage isSoft]] \
    max_density [$blockage getMaxDensity]]]
}
lappend snapshot blockages [json_array $items]
set items {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if { $layer == "NULL" } {
    continue
  }
  lappend items [json_object [list \
    layer [json_string [$layer getName]] rect [json_rect $box]]]
}
lappend snapshot obstructions [json_array $items]

# PORTS
set items {}
foreach bterm [$block getBTerms] {
  set rects {}
  set placed 0
  foreach bpin [$bterm getBPins] {
    if { [is_placed [$bpin getPlacementStatus]] } {
      foreach box [$bpin getBoxes] {
        set placed 1
        lappend rects [json_object [list \
          layer [json_string [[$box getTechLayer] getName]] rect [json_rect $box]]]
      }
    }
  }
  lappend items [json_object [list \
    name [json_string [$bterm getName]] \
    direction [json_string [$bterm getIoType]] \
    net [json_name [$bterm getNet]] \
    placed [json_bool $placed] \
    rects [json_array $rects] \
    region [pin_region $bterm]]]
}
lappend snapshot ports [json_array $items]

# STRAPS
# pdngen stops on unplaced macros, so they leave the scratch copy first. The script's own grid
# is then built and the stripes of its power and ground nets are read back.
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] && ![is_placed [$inst getPlacementStatus]] } {
    odb::dbInst_destroy $inst
  }
}
source $::env(BROTULA_PDN)
pdngen
set items {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [$wire getWireShapeType] != "STRIPE" } {
        continue
      }
      set direction [expr { [$wire getDX] >= [$wire getDY] ? "H" : "V" }]
      lappend items [json_object [list \
        layer [json_string [[$wire getTechLayer] getName]] \
        net [json_string [$net getName]] \
        direction [json_string $direction] \
        rect [json_rect $wire]]]
    }
  }
}
if { $items == {} } {
  error "the PDN script $::env(BROTULA_PDN) built no power stripes"
}
lappend snapshot straps [json_array $items]

# OUTPUT
set stream [open $::env(BROTULA_OUT) w]
fconfigure $stream -encoding utf-8
puts $stream [json_object $snapshot]
close $stream
puts "brotula: snapshot written"
