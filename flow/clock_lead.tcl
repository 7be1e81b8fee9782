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

# The buffer at each SRAM's clock pins is moved up its branch of the tree
# to the first net that arrives the lead ahead of the SRAM's own tile.
proc make_clock_lead { lead } {
  set block [ord::get_db_block]
  set corner [lindex [lmap scene [sta::scenes] { $scene name }] 0]
  set moved 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "BLOCK" } {
      continue
    }
    # the buffer placed at the pins before the tree, with the tree's own
    # cells under it
    set buffer "NULL"
    set net [[$inst findITerm A_CLK] getNet]
    while { $net != "NULL" } {
      set driver [output_pin $net]
      if { $driver == "NULL" || [$driver getInst] == "NULL" } {
        break
      }
      if { [string match sram_clock_drive* [[$driver getInst] getName]] } {
        set buffer [$driver getInst]
        break
      }
      set up [[$driver getInst] findITerm A]
      set net [expr { $up == "NULL" ? "NULL" : [$up getNet] }]
    }
    if { $buffer == "NULL" } {
      continue
    }
    set input [$buffer findITerm A]
    set wrapper [regsub {[./][^./]+$} [$inst getName] ""]
    set arrivals {}
    foreach member [$block getInsts] {
      if { $member != $inst && [string first "$wrapper." [$member getName]] == 0
           && [$member findITerm CLK] != "NULL" && [[$member getMaster] isSequential] } {
        set arrival [clock_arrival [get_pins "[$member getName]/CLK"] $corner]
        if { $arrival != "" } {
          lappend arrivals $arrival
        }
      }
    }
    if { [llength $arrivals] == 0 } {
      continue
    }
    set target [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $lead }]
    set sram [clock_arrival [get_pins "[$inst getName]/A_CLK"] $corner]
    set at_buffer [clock_arrival [get_pins "[$buffer getName]/A"] $corner]
    if { $sram == "" || $at_buffer == "" } {
      continue
    }
    set net [$input getNet]
    set offset [expr { $sram - $at_buffer }]
    set chosen [$input getNet]
    # nets behind an odd number of inverters carry the clock inverted and
    # are passed over
    while { $net != "NULL" } {
      set source [output_pin $net]
      if { $source == "NULL" } {
        break
      }
      set arrival [clock_arrival [get_pins "[[$source getInst] getName]/[[$source getMTerm] getName]"] $corner]
      if { $arrival != "" } {
        set chosen $net
        if { $arrival + $offset <= $target } {
          break
        }
      }
      set up [[$source getInst] findITerm A]
      if { $up == "NULL" || [$up getNet] == "NULL" } {
        break
      }
      set net [$up getNet]
    }
    set net $chosen
    if { $net != [$input getNet] } {
      $buffer setDoNotTouch 0
      $input disconnect
      $input connect $net
      $buffer setDoNotTouch 1
      incr moved
    }
  }
  puts "clock lead: $moved SRAM clock buffers moved up the tree"
}
