# Placement weighs wires as if they could cross an SRAM strip, but no
# signal crosses one, and a tile register left on the far side of a strip is
# only reached around its end. Each bank's tile (the registers, clock gates
# and collar of its SRAM wrapper, and the reset stage that only the tile
# uses) is therefore fenced into the channel that its SRAM's pins face.
set block [ord::get_db_block]
set strips {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] == "BLOCK" } {
    lappend strips $inst
  }
}

proc pin_edge { inst } {
  set box [$inst getBBox]
  return [expr { [$inst getOrient] == "R0" ? [$box yMin] : [$box yMax] }]
}

# every cell whose loads all lie in the fence joins it too (a register's
# input logic, the collar's compare, the gate enables)
proc loads_in { inst members } {
  set found 0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [llength [$net getBTerms]] > 0 } {
      return 0
    }
    foreach load [$net getITerms] {
      if { $load != $iterm && ![dict exists $members [$load getInst]] } {
        return 0
      }
      set found 1
    }
  }
  return $found
}

proc fence { name boxes prefixes } {
  set block [ord::get_db_block]
  set members [dict create]
  foreach inst [$block getInsts] {
    foreach prefix $prefixes {
      if { [string first $prefix [$inst getName]] == 0 } {
        dict set members $inst 1
        break
      }
    }
  }
  set frontier [dict keys $members]
  while { [llength $frontier] > 0 } {
    set next {}
    foreach member $frontier {
      foreach iterm [$member getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || ![$iterm isInputSignal] } {
          continue
        }
        foreach driver [$net getITerms] {
          set inst [$driver getInst]
          if { ![$driver isOutputSignal] || [dict exists $members $inst] || [dict exists $::fenced $inst]
               || [[$inst getMaster] isSequential] || [[$inst getMaster] getType] == "BLOCK" } {
            continue
          }
          if { [loads_in $inst $members] } {
            dict set members $inst 1
            lappend next $inst
          }
        }
      }
    }
    set frontier $next
  }

  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [dict keys $members] {
    if { [[$inst getMaster] getType] != "BLOCK" } {
      $group addInst $inst
      dict set ::fenced $inst 1
      incr count
    }
  }
  return $count
}
set ::fenced [dict create]

# channels by the strips that face each other across them
set channels [dict create]
foreach inst $strips {
  set box [$inst getBBox]
  set edge [pin_edge $inst]
  set facing {}
  foreach other $strips {
    set other_box [$other getBBox]
    if { $other == $inst || [$other_box xMin] != [$box xMin] } {
      continue
    }
    set gap [expr { abs([pin_edge $other] - $edge) }]
    if { [$inst getOrient] != [$other getOrient] && ($facing == {} || $gap < [lindex $facing 1]) } {
      set facing [list $other $gap]
    }
  }
  if { $facing == {} } {
    utl::error FLW 741 "SRAM [$inst getName] faces no other strip"
  }
  set low [expr { min($edge, [pin_edge [lindex $facing 0]]) }]
  set high [expr { max($edge, [pin_edge [lindex $facing 0]]) }]
  set wrapper [regsub {([./]g_macro)?[./][^./]+$} [$inst getName] ""]
  dict lappend channels "[$box xMin] $low [$box xMax] $high" "$wrapper." "[regsub {[./][^./]+$} $wrapper ""].u_tile_reset."
}

set tiles 0
dict for {area wrappers} $channels {
  incr tiles [fence "channel_[llength [$block getRegions]]" [list $area] $wrappers]
}

puts "tiles: $tiles cells fenced into [dict size $channels] channels"
