set block [ord::get_db_block]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_urx [ord::dbu_to_microns [$core xMax]]
set core_ury [ord::dbu_to_microns [$core yMax]]
set row_height 3.78

# banks by query, index from the instance path (rank, then bank)
set banks [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != $::env(SRAM_MACRO) } {
    continue
  }
  set name [$inst getName]
  if { ![regexp {bank[^0-9/.]*([0-9]+)} $name -> index] } {
    utl::error FLW 701 "no bank index in SRAM instance $name"
  }
  if { [regexp {rank[^0-9/.]*([0-9]+)} $name -> rank] } {
    set index [expr { 8 * $rank + $index }]
  }
  dict set banks $index $inst
}
if { [lsort -integer [dict keys $banks]] != [lsort -integer [concat 0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15]] } {
  utl::error FLW 702 "expected SRAMs of banks 0 to 15, found [lsort -integer [dict keys $banks]]"
}
set sram_master [[dict get $banks 0] getMaster]
set sram_width [ord::dbu_to_microns [$sram_master getWidth]]
set sram_height [ord::dbu_to_microns [$sram_master getHeight]]

# tile cells: the wrapper's own cells sit in the channel at the SRAM's pins
set tile_area 0.0
set prefix [regsub {([./]g_macro)?[./][^./]+$} [[dict get $banks 0] getName] ""]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] != "BLOCK" && [string first $prefix [$inst getName]] == 0 } {
    set tile_area [expr { $tile_area + [ord::dbu_to_microns [$master getWidth]] \
      * [ord::dbu_to_microns [$master getHeight]] }]
  }
}

# track budget
# Each channel carries the band wires of its two banks east-west, and the
# field's enqueue bus and BIST broadcast pass every channel of the field.
# Metal3 and Metal5 within the channel carry them. Metal5 over the strips
# beside it is no help: a wire would have to reach it on Metal4 over the
# macro, whose supply pins and obstructions leave no track there. The
# spine takes a whole field on Metal2 and Metal4.
# The bank and BIST counts hold six address bits each at 64 words, eight
# at 256.
set address_bits 0
foreach mterm [$sram_master getMTerms] {
  if { [string match {A_ADDR\[*} [$mterm getName]] } {
    incr address_bits
  }
}
set bank_wires [expr { 60 + $address_bits }]
set enqueue_wires 56
set bist_wires [expr { 68 + $address_bits }]
set track_limit 0.7
source $::env(FASTROUTE_TCL)
set free [dict create Metal2 1.0 Metal3 1.0 Metal4 1.0 Metal5 1.0]
foreach {layer share} $::routing_adjustment {
  dict set free $layer [expr { 1.0 - $share }]
}
set channel_wires [expr { 2 * $bank_wires + $enqueue_wires + $bist_wires }]
set channel_tracks_per_um [expr { ([dict get $free Metal3] + [dict get $free Metal5]) / 0.42 }]
set channel_by_tracks [expr { $channel_wires / $::env(CHANNEL_TRACK_SHARE) / $channel_tracks_per_um }]
set channel_by_cells [expr { 2 * $tile_area / $sram_width / $::env(PLACE_DENSITY) }]
set channel_rows [expr { int(ceil(max(80.0, $channel_by_tracks, $channel_by_cells) / $row_height)) }]
set channel_height [expr { $channel_rows * $row_height }]

set spine_wires [expr { 8 * $bank_wires + $enqueue_wires + $bist_wires }]
set spine_tracks_per_um [expr { ([dict get $free Metal2] + [dict get $free Metal4]) / 0.48 }]
set spine_needed [expr { $spine_wires / $track_limit / $spine_tracks_per_um }]

# Wires to the outer half of a channel go round the strips' outer ends,
# beside the die edge: the column's enqueue bus, which reaches along the
# whole channel, and half the wires of the channel's two banks. Each
# column therefore stands off the core edge by a corridor that carries
# them north-south, and the die margin counts toward it. Without it, run 09
# overflowed at both die edges, and a corridor for the enqueue bus alone
# still overflowed beside the strips nearest the band (run 10). Beside the
# strip nearest the band the corridor carries the outer wires of both
# channels of its field: sized for one channel's, it left gcell edges one
# track over there in the first and the last global route of run 19.
set die [$block getDieArea]
set die_margin [expr { $core_llx - [ord::dbu_to_microns [$die xMin]] }]
set corridor_wires [expr { $enqueue_wires + 2 * $bank_wires }]
set corridor_needed [expr { $corridor_wires / $track_limit / $spine_tracks_per_um }]
set corridor [expr { ceil(max(0.0, $corridor_needed - $die_margin) / 0.48) * 0.48 }]
set spine_width [expr { $core_urx - $core_llx - 2 * $sram_width - 2 * $corridor }]

# strips and channels, in rows
set strip_rows [expr { int(ceil($sram_height / $row_height)) }]
set field_rows [expr { 4 * $strip_rows + 2 * $channel_rows }]
set field_height [expr { $field_rows * $row_height }]
set band_height [expr { $core_ury - $core_lly - 2 * $field_height }]

puts "floorplan: track and area budget"
puts [format "  %-40s %8s %8s" "item" "needed" "given"]
puts [format "  %-40s %8d %8s" "wires along a channel" $channel_wires ""]
puts [format "  %-40s %8.1f %8s" "channel height by tracks (um)" $channel_by_tracks ""]
puts [format "  %-40s %8.1f %8s" "channel height by tile cells (um)" $channel_by_cells ""]
puts [format "  %-40s %8.1f %8.1f" "channel height (um)" 80.0 $channel_height]
puts [format "  %-40s %8d %8s" "wires down a half spine" $spine_wires ""]
puts [format "  %-40s %8.1f %8.1f" "edge corridor with the die margin (um)" $corridor_needed [expr { $corridor + $die_margin }]]
puts [format "  %-40s %8.1f %8.1f" "spine width (um)" $spine_needed $spine_width]
puts [format "  %-40s %8s %8.1f" "field height (um)" "" $field_height]
puts [format "  %-40s %8s %8.1f" "band height (um)" "" $band_height]
if { $spine_width < $spine_needed } {
  utl::warn FLW 703 "spine is [format %.1f [expr { $spine_needed - $spine_width }]] um short of its tracks"
}
if { $band_height < 0.25 * ($core_ury - $core_lly) } {
  utl::warn FLW 704 "band is only [format %.1f $band_height] um tall"
}

# placement
# Within each field the pair nearer the band holds banks 0 and 1 of its
# column (4 and 5 east), so bank 0 and bank 4 of each rank face the band.
# Each strip sits at the channel side of its slot; the back-to-back pairs
# keep the slack between them.
proc place_strip { inst x y orient } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

set columns [list [expr { $core_llx + $corridor }] [expr { $core_urx - $corridor - $sram_width }]]
foreach rank {0 1} {
  foreach column {0 1} {
    set x [lindex $columns $column]
    set first [expr { 8 * $rank + 4 * $column }]
    if { $rank == 0 } {
      # south field, from the core edge up: bank 3, channel, 2, 1, channel, 0
      set base [expr { $core_lly + 0.0 }]
      set slots [list \
        [expr { $first + 3 }] 0 MX \
        [expr { $first + 2 }] [expr { $strip_rows + $channel_rows }] R0 \
        [expr { $first + 1 }] [expr { 2 * $strip_rows + $channel_rows }] MX \
        [expr { $first + 0 }] [expr { 3 * $strip_rows + 2 * $channel_rows }] R0]
    } else {
      # north field, from the band up: bank 8, channel, 9, 10, channel, 11
      set base [expr { $core_ury - $field_height }]
      set slots [list \
        [expr { $first + 0 }] 0 MX \
        [expr { $first + 1 }] [expr { $strip_rows + $channel_rows }] R0 \
        [expr { $first + 2 }] [expr { 2 * $strip_rows + $channel_rows }] MX \
        [expr { $first + 3 }] [expr { 3 * $strip_rows + 2 * $channel_rows }] R0]
    }
    foreach {bank row orient} $slots {
      set y [expr { $base + $row * $row_height }]
      if { $orient == "MX" } {
        set y [expr { $y + $strip_rows * $row_height - $sram_height }]
      }
      place_strip [dict get $banks $bank] $x $y $orient
    }
  }
}
