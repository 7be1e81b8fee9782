# The macro placer's soft blockages are removed, since the channels between
# facing strips hold the tiles.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}

# keep-outs around the SRAMs
cut_rows -halo_width_x $::env(SRAM_KEEPOUT) -halo_width_y $::env(SRAM_KEEPOUT)

set core [$block getCoreArea]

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
set middle_x [expr { ([$core xMin] + [$core xMax]) / 2 }]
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

