# Overflow of the global routes that detailed routing follows.
#
# The router stores a marker in the category "Global route" for each gcell
# edge that a route leaves over its adjusted capacity, and a route that
# leaves none stores none and keeps the markers of an earlier one. The
# category is therefore emptied before each route that is counted.
#
# Each kept route ends in one line of the stage's log,
#   route overflow: LABEL: N gcell edges
# which the project's own check reads (scripts/check_route_overflow.py).

proc clear_route_overflow {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if { $category != "NULL" } {
    odb::dbMarkerCategory_destroy $category
  }
}

# the gcells of the edges over, in microns, at most five
proc route_overflow_places {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if { $category == "NULL" } {
    return {}
  }
  set places {}
  foreach marker [lrange [$category getAllMarkers] 0 4] {
    set box [$marker getBBox]
    lappend places [format "(%.1f %.1f %.1f %.1f)" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
  return [join $places " "]
}

proc route_overflow {} {
  set category [[ord::get_db_block] findMarkerCategory "Global route"]
  if { $category == "NULL" } {
    return 0
  }
  return [$category getMarkerCount]
}

proc report_route_overflow { label } {
  set edges [route_overflow]
  puts "route overflow: $label: $edges gcell edges"
  if { $edges > 0 } {
    puts "  at [route_overflow_places]"
  }
}

# The repair stage's rounds only report their routes. Their updates run on
# detailed wires, and an update with no edits took the wires off 2,262 nets
# round one edge at an SRAM's pin edge in a trial of run 20, which left
# setup at -0.186 ns and 60 slew misses for the next round.
#
# An incremental update with no edits reroutes the nets round the edges
# that the last route left over. A route that still leaves one after five
# such updates stops the flow, since detailed routing would follow it.
proc reroute_overflow { label } {
  set pass 0
  while { [set edges [route_overflow]] > 0 } {
    if { [incr pass] > 5 } {
      puts "route overflow: $label: $edges gcell edges"
      error "route overflow: $label still leaves $edges gcell edges over after [expr { $pass - 1 }] updates"
    }
    puts "route overflow: $label, before update $pass, $edges gcell edges; the nets round them are routed again"
    puts "  at [route_overflow_places]"
    clear_route_overflow
    global_route -start_incremental
    global_route -end_incremental
  }
  puts "route overflow: $label: 0 gcell edges"
}
