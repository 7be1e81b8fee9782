# Lead of each SRAM's clock pin over the mean clock arrival at its own tile
# registers, at every corner, against the macro's hold plus 0.15 ns.
proc clock_arrival { pin corner } {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if { [regexp {\(core_clk \^\) r\s+(-?[0-9]+\.[0-9]+):(-?[0-9]+\.[0-9]+)} $text -> early late] } {
    return [expr { ($early + $late) / 2 }]
  }
  return ""
}

proc report_clock_lead { file } {
  set block [ord::get_db_block]
  set stream [open $file w]
  puts $stream [format "%-28s %-6s %8s %8s %8s" sram corner tile sram lead]
  set worst [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "BLOCK" } {
      continue
    }
    set wrapper [regsub {[./][^./]+$} [$inst getName] ""]
    set tile_pins {}
    foreach member [$block getInsts] {
      if { $member != $inst && [string first "$wrapper." [$member getName]] == 0
           && [$member findITerm CLK] != "NULL" && [[$member getMaster] isSequential] } {
        lappend tile_pins "[$member getName]/CLK"
      }
    }
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
      set arrivals {}
      foreach pin $tile_pins {
        set arrival [clock_arrival [get_pins $pin] $corner]
        if { $arrival != "" } {
          lappend arrivals $arrival
        }
      }
      set sram [clock_arrival [get_pins "[$inst getName]/A_CLK"] $corner]
      if { [llength $arrivals] == 0 || $sram == "" } {
        utl::warn FLW 751 "no clock arrival at [$inst getName] or its tile at corner $corner"
        continue
      }
      set tile [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
      set lead [expr { $tile - $sram }]
      puts $stream [format "%-28s %-6s %8.3f %8.3f %8.3f" [regsub -all {\\} $wrapper ""] $corner $tile $sram $lead]
      if { ![dict exists $worst $corner] || $lead < [dict get $worst $corner] } {
        dict set worst $corner $lead
      }
    }
  }
  close $stream
  dict for {corner lead} $worst {
    puts [format "clock lead: least SRAM lead over its tile at %s %.3f ns" $corner $lead]
  }
}

proc output_pin { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# registers of an SRAM's own tile, by the wrapper's name
proc tile_registers { inst } {
  set wrapper [regsub {[./][^./]+$} [$inst getName] ""]
  set members {}
  foreach member [[ord::get_db_block] getInsts] {
    if { $member != $inst && [string first "$wrapper." [$member getName]] == 0
         && [$member findITerm CLK] != "NULL" && [[$member getMaster] isSequential] } {
      lappend members $member
    }
  }
  return $members
}

# the trunk's tap above a register: up its clock path through the tree's
# buffers and the clock gates
proc tap_above { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net != "NULL" } {
    set driver [output_pin $net]
    if { $driver == "NULL" } {
      return "NULL"
    }
    set cell [$driver getInst]
    if { [string match tile_tap* [$cell getName]] } {
      return $cell
    }
    set input [$cell findITerm A]
    if { $input == "NULL" } {
      set input [$cell findITerm CLK]
    }
    if { $input == "NULL" } {
      return "NULL"
    }
    set net [$input getNet]
  }
  return "NULL"
}

# Each SRAM is clocked from its channel's SRAM tap, and its tile registers
# from the tile tap's tree. Where an SRAM leads its tile by less than the
# target at some corner, one more buffer goes in below the tile tap, which
# delays the whole tile of that channel; this repeats until every SRAM
# leads by its target at every corner.
proc make_clock_lead { targets } {
  set block [ord::get_db_block]
  set added 0
  for { set round 0 } { $round < 8 } { incr round } {
    set short [dict create]
    foreach inst [$block getInsts] {
      if { [[$inst getMaster] getType] != "BLOCK" } {
        continue
      }
      set registers [tile_registers $inst]
      if { [llength $registers] == 0 } {
        continue
      }
      set tap [tap_above [lindex $registers end]]
      if { $tap == "NULL" } {
        utl::warn FLW 753 "no tile tap above the tile of [$inst getName]"
        continue
      }
      dict for {corner target} $targets {
        set arrivals {}
        foreach member $registers {
          set arrival [clock_arrival [get_pins "[$member getName]/CLK"] $corner]
          if { $arrival != "" } {
            lappend arrivals $arrival
          }
        }
        set sram [clock_arrival [get_pins "[$inst getName]/A_CLK"] $corner]
        if { $sram == "" || [llength $arrivals] == 0 } {
          continue
        }
        set lead [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $sram }]
        if { $lead < $target } {
          dict set short $tap 1
        }
      }
    }
    if { [dict size $short] == 0 } {
      break
    }
    foreach tap [dict keys $short] {
      lassign [$tap getLocation] x y
      set net [[$tap findITerm X] getNet]
      $tap setDoNotTouch 0
      set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell sg13g2_buf_16 \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns [expr { $y - 4000 }]]] \
        -buffer_name tile_lead -net_name tile_lead_clock]
      $tap setDoNotTouch 1
      set_dont_touch $buffer
      incr added
    }
    estimate_parasitics -placement
  }
  puts "clock lead: $added buffers below the tile taps"
}
