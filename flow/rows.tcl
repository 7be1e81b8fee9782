# The macro placer's soft blockages are removed, since the channels between
# facing strips hold the tiles.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# The corridors between the core edge and the strips' outer ends carry the
# enqueue buses and tile wires north-south. They get no rows beside a
# field: cells there would take the tracks, and the rails' via stacks under
# the TopMetal1 straps took a third of the vertical tracks of a gcell
# (run 11).
set core [$block getCoreArea]
set middle_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
set middle_y [expr { ([$core yMin] + [$core yMax]) / 2 }]
set corridors [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMax] < $middle_x } {
    set side [list [$core xMin] [$box xMin]]
  } else {
    set side [list [$box xMax] [$core xMax]]
  }
  set key [list {*}$side [expr { [$box yMax] < $middle_y }]]
  set low [$box yMin]
  set high [$box yMax]
  if { [dict exists $corridors $key] } {
    lassign [dict get $corridors $key] known_low known_high
    set low [expr { min($low, $known_low) }]
    set high [expr { max($high, $known_high) }]
  }
  dict set corridors $key [list $low $high]
}

# keep-outs around the SRAMs
cut_rows -halo_width_x $::env(SRAM_KEEPOUT) -halo_width_y $::env(SRAM_KEEPOUT)

# rows in a corridor are cut back to its inner edge
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set low_x [$box xMin]
  set high_x [$box xMax]
  dict for {key span} $corridors {
    lassign $key x1 x2
    lassign $span low high
    if { $x2 <= $x1 || [$box yMax] <= $low || [$box yMin] >= $high } {
      continue
    }
    if { $low_x >= $x1 && $low_x < $x2 } {
      set low_x $x2
    }
    if { $high_x > $x1 && $high_x <= $x2 } {
      set high_x $x1
    }
  }
  if { $low_x == [$box xMin] && $high_x == [$box xMax] } {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set low_x [expr { [$box xMin] + int(ceil(double($low_x - [$box xMin]) / $site_width)) * $site_width }]
  set sites [expr { ($high_x - $low_x) / $site_width }]
  set name [$row getName]
  set row_y [lindex [$row getOrigin] 1]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if { $sites > 0 } {
    odb::dbRow_create $block $name $site $low_x $row_y $orient HORIZONTAL $sites $site_width
  }
  incr cut
}
puts "rows: $cut rows cut back out of the edge corridors"

# The pin edge of each SRAM keeps a wider strip free of cells, where the
# escapes of its 342 pins turn onto Metal3.
set pin_keepout [ord::microns_to_dbu $::env(SRAM_PIN_KEEPOUT)]
set strips {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  lappend strips $box
  if { [$inst getOrient] == "R0" } {
    odb::dbBlockage_create $block [$box xMin] [expr { [$box yMin] - $pin_keepout }] [$box xMax] [$box yMin]
  } else {
    odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr { [$box yMax] + $pin_keepout }]
  }
}

# The mouth of each channel at the spine is kept at a low cell density,
# because every wire of its two banks leaves through it.
set mouth_length [ord::microns_to_dbu 120]
set mouth_density 30
foreach lower $strips {
  foreach upper $strips {
    # facing pairs share a column and have a gap of more than a row
    if { [$lower xMin] != [$upper xMin] || [$upper yMin] <= [$lower yMax] } {
      continue
    }
    set gap [expr { [$upper yMin] - [$lower yMax] }]
    if { $gap < [ord::microns_to_dbu 40] || $gap > [ord::microns_to_dbu 400] } {
      continue
    }
    if { [$lower xMax] < $middle_x } {
      set x1 [expr { [$lower xMax] - $mouth_length }]
      set x2 [$lower xMax]
    } else {
      set x1 [$lower xMin]
      set x2 [expr { [$lower xMin] + $mouth_length }]
    }
    set mouth [odb::dbBlockage_create $block $x1 [$lower yMax] $x2 [$upper yMin]]
    $mouth setMaxDensity $mouth_density
  }
}


