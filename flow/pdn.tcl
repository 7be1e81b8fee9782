add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_ury [ord::dbu_to_microns [$core yMax]]
set row_height 3.78

# middles of the rows between low and high, where a strap stays clear of
# both rails
proc row_middles { low high } {
  set found {}
  set first [expr { ceil(($low - $::core_lly) / $::row_height - 0.5 - 1e-6) }]
  for { set y [expr { $::core_lly + ($first + 0.5) * $::row_height }] } { $y <= $high + 1e-6 } \
    { set y [expr { $y + $::row_height }] } {
    lappend found $y
  }
  return $found
}

# sizing at 1.25 x peak through four taps
# TopMetal1 strap pairs repeat a whole number of times between the taps at
# W/4 and 3W/4, so that a pair stands on each tap site.
set strap_width 10.0
set strap_spacing 4.0
set tap_pitch [expr { $die_width / 2 }]
set strap_pitch [expr { round(100 * $tap_pitch / round($tap_pitch / 100.0)) / 100.0 }]
set first_strap [expr { $die_width / 4 - ($strap_spacing + $strap_width) / 2 }]
set strap_offset [expr { round(100 * fmod($first_strap - $core_llx, $strap_pitch)) / 100.0 }]

# Metal5 bars in the north and south margins, VDD outside and VSS inside,
# centred between the die edge and the rows
set bar_width $::env(SUPPLY_BAR_WIDTH)
set bar_gap $::env(SUPPLY_BAR_GAP)
set south [expr { ($core_lly - 2 * $bar_width - $bar_gap) / 2 }]
set north [expr { $core_ury + ($die_height - $core_ury - 2 * $bar_width - $bar_gap) / 2 }]
set bars [list \
  VDD $south [expr { $south + $bar_width }] \
  VSS [expr { $south + $bar_width + $bar_gap }] [expr { $south + 2 * $bar_width + $bar_gap }] \
  VSS $north [expr { $north + $bar_width }] \
  VDD [expr { $north + $bar_width + $bar_gap }] [expr { $north + 2 * $bar_width + $bar_gap }]]

# resistive estimate of one rail at 1.25 x peak (Metal5 0.103 and TopMetal1
# 0.021 ohm per square): a tap sends half its current each way along its bar,
# and a strap is fed from both ends
set rail_current [expr { $::env(GRID_RAIL_CURRENT_MA) / 1000.0 }]
set tap_current [expr { $rail_current / 4 }]
set strap_count [expr { 2 * round($tap_pitch / $strap_pitch) }]
set strap_current [expr { $rail_current / $strap_count }]
set bar_resistance [expr { 0.103 * ($die_width / 4) / $bar_width }]
set strap_resistance [expr { 0.021 * $die_height / $strap_width }]
set bar_drop [expr { 1000 * $tap_current / 2 * $bar_resistance / 2 }]
set strap_drop [expr { 1000 * $strap_current * $strap_resistance / 8 }]
puts "grid: one rail at 1.25 x peak, $::env(GRID_RAIL_CURRENT_MA) mA through four taps"
puts [format "  %-40s %8s %8s" "item" "value" "limit"]
puts [format "  %-40s %8.1f %8.1f" "drop along a bar alone (mV)" $bar_drop 24.0]
puts [format "  %-40s %8.1f %8s" "drop along a TopMetal1 strap (mV)" $strap_drop ""]
puts [format "  %-40s %8.2f %8.2f" "bar current density (mA/um)" [expr { 1000 * $tap_current / 2 / $bar_width }] 1.4]
puts [format "  %-40s %8.2f %8.2f" "strap current density (mA/um)" [expr { 1000 * $strap_current / 2 / $strap_width }] 10.5]
puts [format "  %-40s %8.0f %8s" "TopVia1 cuts needed at a tap" [expr { ceil(1000 * $tap_current / 0.98) }] ""]

# Metal5 straps
# Each strap lies in the middle of a row, between its two rails, so that the
# via stacks from the rails to TopMetal1 pass beside it. Across every SRAM
# strip four straps cross the macro's Metal4 supply pins (VDD! in the lower
# 38.8 um of an unflipped macro, VDDARRAY! in its upper 19 um, VSS! over the
# whole height); they run on over the spine. VSS gets two, as VDD does,
# because with one the strap beside a tap carried 0.98 of the current
# density limit at the BIST peak (run 08). Metal5 over a strip is out of
# reach of signals, since the macro blocks Metal4 under it. The band gets
# pairs at a pitch, and the channels none, because their signals need every
# Metal5 track.
set metal5_width 2.0
set sram_height [ord::dbu_to_microns [[[ord::get_db] findMaster $::env(SRAM_MACRO)] getHeight]]
set metal5 {}
set strip_rows [dict create]
set band_bottom $core_lly
set band_top $core_ury
set core_middle [expr { ($core_lly + $core_ury) / 2 }]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set box [$inst getBBox]
  set bottom [ord::dbu_to_microns [$box yMin]]
  dict set strip_rows $bottom [$inst getOrient]
  if { $bottom < $core_middle } {
    set band_bottom [expr { max($band_bottom, $bottom + $sram_height) }]
  } else {
    set band_top [expr { min($band_top, $bottom) }]
  }
}

# local y ranges of the macro's supply pins and the preferred place of each strap
# The 256-word macro's VDDARRAY! pins reach 73 um up its strip, so they get
# two straps, and VSS! three.
set strap_plans [dict create \
  RM_IHPSG13_1P_64x64_c2_bm_bist {VDD 0.0 38.8 18.0 VSS 0.0 64.36 29.5 VSS 0.0 64.36 41.0 VDD 45.5 64.36 54.0} \
  RM_IHPSG13_1P_256x64_c2_bm_bist {VDD 0.0 38.8 18.0 VSS 0.0 118.78 30.0 VDD 45.5 118.78 52.0 VSS 0.0 118.78 72.0
    VDD 45.5 118.78 92.0 VSS 0.0 118.78 108.0}]
set sram_pins [dict get $strap_plans $::env(SRAM_MACRO)]
dict for {bottom orient} $strip_rows {
  foreach {net low high aim} $sram_pins {
    if { $orient == "MX" } {
      lassign [list [expr { $sram_height - $high }] [expr { $sram_height - $low }] \
        [expr { $sram_height - $aim }]] low high aim
    }
    set low [expr { $bottom + $low + $metal5_width / 2 }]
    set high [expr { $bottom + $high - $metal5_width / 2 }]
    set best {}
    foreach y [row_middles $low $high] {
      if { $best == {} || abs($y - $bottom - $aim) < abs($best - $bottom - $aim) } {
        set best $y
      }
    }
    if { $best == {} } {
      utl::error FLW 731 "no place for a $net strap over the SRAM strip at y $bottom"
    }
    lappend metal5 $net $best
  }
}

set band_pitch [expr { 20 * $row_height }]
set band_straps 0
for { set y [expr { $band_bottom + $band_pitch / 2 }] } { $y < $band_top - $band_pitch / 4 } \
  { set y [expr { $y + $band_pitch }] } {
  foreach net {VDD VSS} middle [lrange [row_middles $y [expr { $y + 2 * $row_height }]] 0 1] {
    lappend metal5 $net $middle
    incr band_straps
  }
}

# core
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
foreach net {VDD VSS} {
  set centres {}
  foreach {bar_net low high} $bars {
    if { $bar_net == $net } {
      lappend centres [expr { ($low + $high) / 2 }]
    }
  }
  lassign [lsort -real $centres] lower upper
  add_pdn_stripe -grid core -layer Metal5 -width $bar_width -nets $net -offset [expr { $lower - $core_lly }] \
    -pitch [expr { $upper - $lower }] -number_of_straps 2 -extend_to_boundary -allow_out_of_core
}
foreach {net y} $metal5 {
  add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -nets $net \
    -offset [expr { $y - $core_lly }] -pitch $die_height -number_of_straps 1 -extend_to_boundary
}
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary

# The stacks from the rails are kept a few cuts wide, because each carries
# little current and a full-width stack would close Metal2 and Metal4 under
# the whole TopMetal1 strap.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
puts [format "grid: %d Metal5 straps, %d of them over the band from %.1f to %.1f um" \
  [expr { [llength $metal5] / 2 }] $band_straps $band_bottom $band_top]

# SRAM strips: the core's Metal5 straps and bars cross the macro's pins
define_pdn_grid -name sram -macro -cells $::env(SRAM_MACRO) -grid_over_boundary \
  -voltage_domains CORE -halo 0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
