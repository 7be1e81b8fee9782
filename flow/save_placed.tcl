source $::env(FLOW_DIR)/regroup.tcl

# setup repair at placement, so that the tree starts from sized paths; the
# stock placement step only repairs slew and capacitance
estimate_parasitics -placement
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -max_passes 200
regroup
detailed_placement

# regrouping moves buffers into the fences of their loads, which costs some
# of the repair back: size, without new cells, to take it up again
estimate_parasitics -placement
repair_timing -setup -sequence "sizeup,swap" -max_passes 100
detailed_placement
check_placement

# buffers from repair and the stitched scan ports join the grid here, as in
# every later stage
global_connect

write_def $::env(RESULTS_DIR)/3_place.def

# placed timing at the slow corner, ideal clocks
estimate_parasitics -placement
set report $::env(REPORTS_DIR)/3_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $report
report_worst_slack -max -digits 3 >> $report
report_tns -digits 3 >> $report

# pick loop: registered offers, order bits and credit flag through the pick
# to the timer, flag and credit updates; the budget is 5.5 ns
proc loop_pins { pattern pin } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [regexp $pattern [$inst getName]] && [$inst findITerm CLK] != "NULL" } {
      lappend names [$inst getName]
    }
  }
  return [get_pins -of_objects [get_cells $names] -filter "name == $pin"]
}

set loop_report $::env(REPORTS_DIR)/3_place_pick_loop.rpt
set loop_from [loop_pins {(^|\.)u_(pick|timing|window)\.} CLK]
set loop_ends [dict create "among u_pick, u_timing and u_window" [loop_pins {(^|\.)u_(pick|timing|window)\.} D] \
  "into u_pick and u_timing" [loop_pins {(^|\.)u_(pick|timing)\.} D]]
set report [open $loop_report w]
close $report
dict for {label ends} $loop_ends {
  report_checks -path_delay max -from $loop_from -to $ends -group_path_count 3 -digits 3 >> $loop_report
  set loop_path [lindex [find_timing_paths -path_delay max -from $loop_from -to $ends] 0]
  puts [format "pick loop, %s: longest path %.3f ns against 5.5 ns, slack %.3f ns" \
    $label [get_property $loop_path arrival] [get_property $loop_path slack]]
}
puts [format "placed: worst slack %.3f ns, total negative slack %.3f ns" [worst_slack -max] [total_negative_slack -max]]
