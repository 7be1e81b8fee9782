set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set core [$block getCoreArea]
set core_middle_y [expr { [ord::dbu_to_microns [expr { [$core yMin] + [$core yMax] }]] / 2 }]

# band and spine from the placed strips
set band_bottom 0.0
set band_top $die_height
set spine_left 0.0
set spine_right $die_width
set die_middle_x [expr { $die_width / 2 }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  set xmin [ord::dbu_to_microns [$box xMin]]
  set xmax [ord::dbu_to_microns [$box xMax]]
  set ymin [ord::dbu_to_microns [$box yMin]]
  set ymax [ord::dbu_to_microns [$box yMax]]
  if { $ymax < $core_middle_y } {
    set band_bottom [expr { max($band_bottom, $ymax) }]
  } else {
    set band_top [expr { min($band_top, $ymin) }]
  }
  if { $xmax < $die_middle_x } {
    set spine_left [expr { max($spine_left, $xmax) }]
  } else {
    set spine_right [expr { min($spine_right, $xmin) }]
  }
}
set band_middle [expr { ($band_bottom + $band_top) / 2 }]
set spine_middle [expr { ($spine_left + $spine_right) / 2 }]

# ports of each edge in name order, bits ascending
proc edge_ports { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getSigType] != "SIGNAL" } {
      continue
    }
    set name [$bterm getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

proc place_row { names layer edge middle pitch } {
  set start [expr { $middle - ([llength $names] - 1) * $pitch / 2.0 }]
  foreach name $names {
    switch $edge {
      west { set location [list 0 $start] }
      east { set location [list $::die_width $start] }
      south { set location [list $start 0] }
      north { set location [list $start $::die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set start [expr { $start + $pitch }]
  }
}

set west [edge_ports {req_*}]
set east [edge_ports {cmd_*}]
set north [edge_ports {sts_*}]
set south [edge_ports {core_clk core_rst_n tck tms tdi tdo trst_n scan_en test_mode scan_in* scan_out*}]

# every port has its edge
set placed [concat $west $east $north $south]
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] == "SIGNAL" && [lsearch -exact $placed [$bterm getName]] < 0 } {
    utl::error FLW 711 "port [$bterm getName] has no edge"
  }
}

# request ingress at the west end of the band, command egress at the east
# end; status at the north end of the spine, clock, reset and test at the south
set ::die_width $die_width
set ::die_height $die_height
place_row $west Metal3 west $band_middle 2.52
place_row $east Metal3 east $band_middle 2.52
place_row $north Metal2 north $spine_middle 2.4
place_row $south Metal2 south $spine_middle 2.4

puts [format "pins: band %.1f to %.1f um, spine %.1f to %.1f um" $band_bottom $band_top $spine_left $spine_right]
