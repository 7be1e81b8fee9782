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
set core_llx [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set core_lly [ord::dbu_to_microns [[$block getCoreArea] yMin]]

# sizing at 1.25 x peak, 125 mA a rail through four taps
# TopMetal1 strap pairs repeat a whole number of times between the taps at
# W/4 and 3W/4, so that a pair stands on each tap site.
set strap_width 10.0
set strap_spacing 4.0
set tap_pitch [expr { $die_width / 2 }]
set strap_pitch [expr { round(100 * $tap_pitch / round($tap_pitch / 100.0)) / 100.0 }]
set first_strap [expr { $die_width / 4 - ($strap_spacing + $strap_width) / 2 }]
set strap_offset [expr { round(100 * fmod($first_strap - $core_llx, $strap_pitch)) / 100.0 }]

# Metal5 bars in the north and south margins, VDD outside and VSS inside;
# stripe offsets count to the centre of the first stripe
set bar_width $::env(SUPPLY_BAR_WIDTH)
set bar_gap 4.0
set bar_edge 2.0
set vdd_bar [expr { $bar_edge + $bar_width / 2 }]
set vss_bar [expr { $vdd_bar + $bar_width + $bar_gap }]

# resistive estimate of one rail at 1.25 x peak (Metal5 0.103 and TopMetal1
# 0.021 ohm per square): a tap sends half its current each way along its bar,
# and a strap is fed from both ends
set rail_current 0.125
set tap_current [expr { $rail_current / 4 }]
set strap_count [expr { 2 * round($tap_pitch / $strap_pitch) }]
set strap_current [expr { $rail_current / $strap_count }]
set bar_resistance [expr { 0.103 * ($die_width / 4) / $bar_width }]
set strap_resistance [expr { 0.021 * $die_height / $strap_width }]
set bar_drop [expr { 1000 * $tap_current / 2 * $bar_resistance / 2 }]
set strap_drop [expr { 1000 * $strap_current * $strap_resistance / 8 }]
puts "grid: one rail at 1.25 x peak, 125 mA through four taps"
puts [format "  %-40s %8s %8s" "item" "value" "limit"]
puts [format "  %-40s %8.1f %8.1f" "drop along a bar (mV)" $bar_drop 24.0]
puts [format "  %-40s %8.1f %8s" "drop along a TopMetal1 strap (mV)" $strap_drop ""]
puts [format "  %-40s %8.1f %8.1f" "sum (mV)" [expr { $bar_drop + $strap_drop }] 24.0]
puts [format "  %-40s %8.2f %8.2f" "bar current density (mA/um)" [expr { 1000 * $tap_current / 2 / $bar_width }] 1.4]
puts [format "  %-40s %8.2f %8.2f" "strap current density (mA/um)" [expr { 1000 * $strap_current / 2 / $strap_width }] 10.5]
puts [format "  %-40s %8.0f %8s" "TopVia1 cuts needed at a tap" [expr { ceil(1000 * $tap_current / 0.98) }] ""]

# core
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# The rails reach TopMetal1 through via stacks. Metal5 straps parallel to
# the rails would cut the other net's stacks within some 8 um of each strap,
# so Metal5 carries only the bars and the SRAM straps.
add_pdn_stripe -grid core -layer Metal5 -width $bar_width -nets VDD \
  -pitch [expr { $die_height - 2 * $vdd_bar }] -offset [expr { $vdd_bar - $core_lly }] \
  -number_of_straps 2 -allow_out_of_core -extend_to_boundary
add_pdn_stripe -grid core -layer Metal5 -width $bar_width -nets VSS \
  -pitch [expr { $die_height - 2 * $vss_bar }] -offset [expr { $vss_bar - $core_lly }] \
  -number_of_straps 2 -allow_out_of_core -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM strips
# Metal5 straps cross the Metal4 supply pins: VDD! in the lower 38.8 um of
# the macro, VDDARRAY! in its upper 19 um and VSS! over the full height.
# The narrow straps leave the rest of Metal5 over the strip to signals.
set sram RM_IHPSG13_1P_64x64_c2_bm_bist
set sram_height 64.36
set sram_straps {VDD 18.0 VSS 41.0 VDD 54.0}
foreach orient {R0 MX} {
  define_pdn_grid -name sram_$orient -macro -cells $sram -orient $orient -grid_over_boundary \
    -voltage_domains CORE -halo 0
  foreach {net y} $sram_straps {
    if { $orient == "MX" } {
      set y [expr { $sram_height - $y }]
    }
    add_pdn_stripe -grid sram_$orient -layer Metal5 -width 2.0 -nets $net \
      -offset $y -pitch $sram_height -number_of_straps 1
  }
  add_pdn_connect -grid sram_$orient -layers {Metal4 Metal5}
  add_pdn_connect -grid sram_$orient -layers {Metal5 TopMetal1}
}
