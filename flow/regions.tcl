# Regions of the floorplan, found from the placed strips and the tile
# fences: the eight channels, the band between the fields in quarters, and
# the spine halves north and south of the band.
proc find_regions {} {
  global channels band_bottom band_top band_middle band_quarter spine_left spine_right spine_middle core_llx
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_llx [ord::dbu_to_microns [$core xMin]]
  set core_urx [ord::dbu_to_microns [$core xMax]]
  set core_lly [ord::dbu_to_microns [$core yMin]]
  set core_ury [ord::dbu_to_microns [$core yMax]]
  set middle_y [expr { ($core_lly + $core_ury) / 2 }]

  set channels {}
  foreach region [$block getRegions] {
    if { [string match channel_* [$region getName]] } {
      set box [lindex [$region getBoundaries] 0]
      lappend channels [list [$region getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }

  set band_bottom $core_lly
  set band_top $core_ury
  set spine_left $core_llx
  set spine_right $core_urx
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "BLOCK" } {
      continue
    }
    set box [$inst getBBox]
    set xmin [ord::dbu_to_microns [$box xMin]]
    set xmax [ord::dbu_to_microns [$box xMax]]
    set ymin [ord::dbu_to_microns [$box yMin]]
    set ymax [ord::dbu_to_microns [$box yMax]]
    if { $ymax < $middle_y } {
      set band_bottom [expr { max($band_bottom, $ymax) }]
    } else {
      set band_top [expr { min($band_top, $ymin) }]
    }
    if { $xmax < ($core_llx + $core_urx) / 2 } {
      set spine_left [expr { max($spine_left, $xmax) }]
    } else {
      set spine_right [expr { min($spine_right, $xmin) }]
    }
  }
  set spine_middle [expr { ($spine_left + $spine_right) / 2 }]
  set band_middle [expr { ($band_bottom + $band_top) / 2 }]
  set band_quarter [expr { ($core_urx - $core_llx) / 4 }]
}

proc region_of { x y } {
  global channels band_bottom band_top band_middle band_quarter core_llx
  foreach channel $channels {
    lassign $channel name x1 y1 x2 y2
    if { $x >= $x1 - 10 && $x <= $x2 + 10 && $y >= $y1 - 10 && $y <= $y2 + 10 } {
      return $name
    }
  }
  if { $y >= $band_bottom && $y <= $band_top } {
    return "band_[expr { min(3, int(($x - $core_llx) / $band_quarter)) }]"
  }
  return [expr { $y < $band_middle ? "spine_south" : "spine_north" }]
}

proc pin_location { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
