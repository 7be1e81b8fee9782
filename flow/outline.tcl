set block [ord::get_db_block]
set db [ord::get_db]
set site_width 0.48
set row_height 3.78

proc master_area { master } {
  return [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
}

set cell_area 0.0
set scan_area 0.0
set tie_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + [master_area $master] }]
    continue
  }
  if { $::env(REMOVE_ABC_BUFFERS) && [string match sg13g2_buf_* $name] } {
    continue
  }
  set cell_area [expr { $cell_area + [master_area $master] }]
  if { [regexp {^sg13g2_df(.*)$} $name -> suffix] } {
    set twin [$db findMaster sg13g2_sdf$suffix]
    if { $twin != "NULL" } {
      set scan_area [expr { $scan_area + [master_area $twin] - [master_area $master] }]
    }
  }
  if { [regexp {^sg13g2_tie(hi|lo)$} $name] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net == "NULL" || [$iterm getSigType] != "SIGNAL" } {
        continue
      }
      set loads [expr { [llength [$net getITerms]] - 1 }]
      set tie_area [expr { $tie_area + ($loads - 1) * [master_area $master] }]
    }
  }
}

# The core is sized from the netlist as the floorplan step will hold it:
# every flop counted as its scan twin, every tie load with a tie cell of its
# own, and the synthesis buffers left out where placement rebuilds them.
# Rows cover the whole core.
set utilization [expr { $::env(CORE_UTILIZATION) / 100.0 }]
set core_target [expr { ($cell_area + $scan_area + $tie_area + $macro_area) / $utilization }]

# margins
# The supply bars lie in the north and south margins, outside the rows, with
# a little clearance to the die edge and to the core. The west and east
# margins only hold pins. The die is held at its aspect, so the core comes
# out slightly wider than the die's ratio.
set aspect $::env(DIE_ASPECT_RATIO)
set bar_band [expr { 2 * $::env(SUPPLY_BAR_WIDTH) + $::env(SUPPLY_BAR_GAP) + 2 * $::env(SUPPLY_BAR_CLEARANCE) }]
set margin_y [expr { ceil($bar_band / $row_height) * $row_height }]
set margin_x [expr { 9 * $site_width }]

# core height h from (aspect * (h + 2 margin_y) - 2 margin_x) * h = core area
set linear [expr { 2 * $aspect * $margin_y - 2 * $margin_x }]
set height [expr { (-$linear + sqrt($linear * $linear + 4 * $aspect * $core_target)) / (2 * $aspect) }]
set rows [expr { round($height / $row_height) }]
set sites [expr { round($core_target / ($rows * $row_height) / $site_width) }]

# The outline was frozen with the RTL, so later netlists keep its rows and
# sites, and the utilization above is only reported.
if { [info exists ::env(OUTLINE_ROWS)] } {
  set rows $::env(OUTLINE_ROWS)
  set sites $::env(OUTLINE_SITES)
}
set core_height [expr { $rows * $row_height }]
set core_width [expr { $sites * $site_width }]
set die_height [expr { $core_height + 2 * $margin_y }]
set margin_x [expr { max($margin_x, round(($aspect * $die_height - $core_width) / 2 / $site_width) * $site_width) }]
set die_width [expr { $core_width + 2 * $margin_x }]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]
unset ::env(CORE_UTILIZATION)

puts [format "outline: cells %.0f um2, scan twins +%.0f um2, tie copies +%.0f um2, macros %.0f um2" \
  $cell_area $scan_area $tie_area $macro_area]
puts [format "outline: core %.2f x %.2f um (%d rows of %d sites), utilization %.1f%%, aspect %.3f" \
  $core_width $core_height $rows $sites \
  [expr { 100.0 * ($cell_area + $scan_area + $tie_area + $macro_area) / ($core_width * $core_height) }] \
  [expr { $core_width / $core_height }]]
puts [format "outline: die %.2f x %.2f um, aspect %.3f, margins %.2f um west and east, %.2f um north and south" \
  $die_width $die_height [expr { $die_width / $die_height }] $margin_x $margin_y]
