set block [ord::get_db_block]
set ::clock_roots [dict create]

proc output_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# clock port and edge behind a clock pin, through buffers, inverters and gates
proc clock_root { net } {
  if { [dict exists $::clock_roots $net] } {
    return [dict get $::clock_roots $net]
  }
  set root {none 0}
  foreach bterm [$net getBTerms] {
    set root [list [$bterm getName] 0]
  }
  set driver [output_iterm $net]
  if { [lindex $root 0] == "none" && $driver != "NULL" } {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set input ""
    if { [regexp {^sg13g2_(buf|inv)_} $master -> kind] } {
      set input A
    } elseif { [regexp {^sg13g2_s?lgcp_} $master] } {
      set input CLK
    }
    if { $input != "" } {
      lassign [clock_root [[$inst findITerm $input] getNet]] port inverted
      if { [string match sg13g2_inv_* $master] } {
        set inverted [expr { !$inverted }]
      }
      set root [list $port $inverted]
    }
  }
  dict set ::clock_roots $net $root
  return $root
}

# first stage of a synchronizer: its data comes, through buffers and
# inverters, from a flop of another clock or from a constant
proc first_stage { inst root } {
  set source [output_iterm [[$inst findITerm D] getNet]]
  while { $source != "NULL" && [regexp {^sg13g2_(buf|inv)_} [[[$source getInst] getMaster] getName]] } {
    set source [output_iterm [[[$source getInst] findITerm A] getNet]]
  }
  if { $source == "NULL" } {
    return 1
  }
  set source_inst [$source getInst]
  set source_master [[$source_inst getMaster] getName]
  if { [string match sg13g2_tie* $source_master] } {
    return 1
  }
  if { [$source_inst findITerm SCE] != "NULL" } {
    set source_clock [clock_root [[$source_inst findITerm CLK] getNet]]
    if { [lindex $source_clock 0] != [lindex $root 0] } {
      return 1
    }
  }
  return 0
}

proc location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# serpentine through bands of the given height
proc serpentine { flops band ascending } {
  set keyed {}
  foreach inst $flops {
    lassign [location $inst] x y
    set row [expr { int($y / $band) }]
    if { !$ascending } {
      set row [expr { -$row }]
    }
    set across [expr { $row % 2 == 0 ? $x : -$x }]
    lappend keyed [list $row $across $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# flops by clock
set core_flops {}
set tap_rising {}
set tap_falling {}
set unclocked {}
set ::first_stages [dict create]
foreach inst [$block getInsts] {
  if { [$inst findITerm SCE] == "NULL" || [$inst findITerm SCD] == "NULL" } {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  lassign $root port inverted
  if { [first_stage $inst $root] } {
    dict set ::first_stages $inst 1
  }
  if { $port == "core_clk" && !$inverted } {
    lappend core_flops $inst
  } elseif { $port == "tck" && $inverted } {
    lappend tap_falling $inst
  } elseif { $port == "tck" } {
    lappend tap_rising $inst
  } else {
    lappend unclocked "[$inst getName] ($port)"
  }
}
if { [llength $unclocked] > 0 } {
  utl::error FLW 721 "scan flops on no known clock: [lrange $unclocked 0 9]"
}

# Core chains: one for each channel. A chain takes the flops fenced into its
# channel (global placement may still leave them outside the fence) and
# an equal share of the rest, cut from a serpentine from south to north, so
# that it crosses no SRAM strip within a stretch. The channel's flops stand
# in the middle of the chain, between the two halves of its share, so that
# both ends of the chain are band flops: a tile flop at its start was the
# port register furthest from the mean clock arrival, since the SRAM lead
# delays the tiles (0.225 ns at the slow corner in release 1.2). The chain
# enters and leaves its channel through the mouth.
set chain_count 8
set band [ord::microns_to_dbu 30.24]
set channel_boxes {}
foreach region [$block getRegions] {
  if { [string match channel_* [$region getName]] } {
    set box [lindex [$region getBoundaries] 0]
    lappend channel_boxes [list [$box yMin] [$box xMin] [$box xMax] [$box yMax] [$region getName]]
  }
}
set channel_boxes [lsort -integer -index 1 [lsort -integer -index 0 $channel_boxes]]
if { [llength $channel_boxes] != $chain_count } {
  utl::error FLW 724 "expected $chain_count channels for the core chains, found [llength $channel_boxes]"
}
set in_channel [lrepeat $chain_count {}]
set rest {}
set channel_names [lmap box $channel_boxes { lindex $box 4 }]
foreach inst $core_flops {
  set group [$inst getGroup]
  set zone [expr { $group == "NULL" ? -1 : [lsearch -exact $channel_names [$group getName]] }]
  if { $zone < 0 } {
    lappend rest $inst
  } else {
    lset in_channel $zone [concat [lindex $in_channel $zone] [list $inst]]
  }
}
set rest [serpentine $rest $band 1]
set total [llength $core_flops]
set chains {}
set taken 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set length [expr { ($chain + 1) * $total / $chain_count - $chain * $total / $chain_count }]
  set own [serpentine [lindex $in_channel $chain] $band 1]
  set share [expr { max(0, $length - [llength $own]) }]
  if { $chain == $chain_count - 1 } {
    set share [expr { [llength $rest] - $taken }]
  }
  set shared [lrange $rest $taken [expr { $taken + $share - 1 }]]
  set half [expr { [llength $shared] / 2 }]
  lappend chains [concat [lrange $shared 0 [expr { $half - 1 }]] $own [lrange $shared $half end]]
  incr taken $share
}

# tck chain, falling-edge flops first so that each flop shifts once a cycle
lappend chains [concat [serpentine $tap_falling $band 1] [serpentine $tap_rising $band 1]]

# no chain ends on a synchronizer's first stage: the last flop that is not
# one is moved to the end
proc safe_end { chain } {
  for { set index [expr { [llength $chain] - 1 }] } { $index >= 0 } { incr index -1 } {
    set inst [lindex $chain $index]
    if { ![dict exists $::first_stages $inst] } {
      return [concat [lreplace $chain $index $index] [list $inst]]
    }
  }
  utl::error FLW 722 "a chain holds only synchronizer first stages"
}

proc q_net { inst } {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

# stitch: scan_in -> SCD ... Q -> scan_out, replacing the tie-off of scan_out
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %-8s %-8s %s" chain flops ports "last flop"]
for { set chain 0 } { $chain <= $chain_count } { incr chain } {
  set flops [safe_end [lindex $chains $chain]]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if { $scan_in == "NULL" || $scan_out == "NULL" } {
    utl::error FLW 723 "scan ports of chain $chain are missing"
  }
  set net [$scan_in getNet]
  foreach inst $flops {
    [$inst findITerm SCD] connect $net
    set net [q_net $inst]
  }

  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if { $tie_net != "NULL" && [llength [$tie_net getBTerms]] == 0 } {
    set others 0
    foreach iterm [$tie_net getITerms] {
      if { ![string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]] } {
        incr others
      }
    }
    if { $others == 0 } {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $net
  puts $report [format "%-6d %-8d %-8s %s" $chain [llength $flops] "scan_in\[$chain\]/scan_out\[$chain\]" \
    [[lindex $flops end] getName]]
}
close $report

# Port buffering ran before the chains existed, so each scan port gets its
# buffer here, beside its pin just inside the core. Repair would otherwise
# remove some of them again.
proc port_buffer { bterm } {
  set block [ord::get_db_block]
  set name "scan_port_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]"
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  set net [$bterm getNet]
  set inner [odb::dbNet_create $block "${name}_net"]
  if { [$bterm getIoType] == "INPUT" } {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $inner
  }
  lassign [$bterm getFirstPinLocation] found x y
  set core [$block getCoreArea]
  $inst setLocation [expr { max([$core xMin], min($x, [$core xMax] - 10000)) }] \
    [expr { max([$core yMin], min($y, [$core yMax] - 4000)) }]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
}
for { set chain 0 } { $chain <= $chain_count } { incr chain } {
  port_buffer [$block findBTerm "scan_in\[$chain\]"]
  port_buffer [$block findBTerm "scan_out\[$chain\]"]
}

puts "scan: [expr { $chain_count + 1 }] chains, $total core flops, [llength $tap_falling] falling and [llength $tap_rising] rising tck flops, [dict size $::first_stages] synchronizer first stages kept off chain ends"

# spare cells, once the chains are stitched so that their flops stay off them
source $::env(FLOW_DIR)/spares.tcl

write_def $::env(RESULTS_DIR)/3_3_place_gp.def
