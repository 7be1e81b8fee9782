# The scan enable reaches nearly every register, and the timing-driven
# placement buffers it as one tree over the whole die, whose branches cross
# the SRAM strips. Each such net is rebuilt instead: its buffers and
# inverters are removed, every region of the floorplan gets one buffer among
# its own loads, and the repair that follows builds the trees from the source
# to those buffers and within each region. So is a net of few loads that
# reaches the tiles of both columns, such as the test-mode input of every
# tile's reset stage or the BIST broadcast. Other nets with fewer loads are
# left to that repair, and the regrouping after it keeps such a tree inside
# its fence. The reset networks are built whole in reset_tree.tcl and
# skipped here.
global leaves repeaters
source $::env(FLOW_DIR)/regions.tcl
find_regions
set block [ord::get_db_block]
set control_loads 256
set broadcast_channels 5

# the port buffers stay, since every port that switches keeps one
proc is_repeater { inst } {
  if { ![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] || [$inst isDoNotTouch] } {
    return 0
  }
  set input [$inst findITerm A]
  return [expr { $input != "NULL" && [$input getNet] != "NULL" && [llength [[$input getNet] getBTerms]] == 0 }]
}

proc output_of_net { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc output_of { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

# loads below a net through buffers and inverters, each with its polarity
proc collect { net parity } {
  global leaves repeaters
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set output [output_of $inst]
    if { [is_repeater $inst] && $output != "NULL" && [$output getNet] != "NULL"
         && [llength [[$output getNet] getBTerms]] == 0 } {
      lappend repeaters $inst
      collect [$output getNet] [expr { $parity ^ [string match sg13g2_inv_* [[$inst getMaster] getName]] }]
    } elseif { ![$inst isDoNotTouch] } {
      # a kept buffer, such as a scan-out port's on a chain's last register,
      # stays on the source net
      lappend leaves [list $iterm $parity]
    }
  }
}

# A channel's buffer stands at its mouth and joins the channel's fence, so
# that the net above it reaches every channel along the spine. At the middle
# of the loads, the router would have to take that net round the strips.
# Each buffer is kept from setup repair, whose unbuffering would otherwise
# join the regions' nets again.
proc place_buffer { pins name region } {
  global channels spine_middle
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [pin_location $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
  set y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
  set fence "NULL"
  foreach channel $channels {
    lassign $channel channel_name x1 y1 x2 y2
    if { $channel_name == $region } {
      set x [expr { $x2 < $spine_middle ? $x2 - 20 : $x1 + 20 }]
      set y [expr { ($y1 + $y2) / 2 }]
      set fence [[[ord::get_db_block] findRegion $region] getGroups]
    }
  }
  set names [lmap pin $pins { expr { "[[$pin getInst] getName]/[[$pin getMTerm] getName]" } }]
  set buffer [insert_buffer -load_pins [get_pins $names] -buffer_cell sg13g2_buf_8 \
    -location [list $x $y] -buffer_name $name -net_name ${name}_net]
  if { $fence != "NULL" } {
    $fence addInst [[ord::get_db_block] findInst [get_name $buffer]]
  }
  set_dont_touch $buffer
}

# Loads go straight onto the source, or onto one inverter for those of the
# other polarity, and the repeaters that collect found are removed.
proc flatten { net } {
  global leaves repeaters
  set block [ord::get_db_block]
  set inverted_net "NULL"
  set odd {}
  foreach leaf $leaves {
    lassign $leaf iterm parity
    $iterm disconnect
    if { $parity } {
      lappend odd $iterm
    }
  }
  foreach inst $repeaters {
    foreach iterm [$inst getITerms] {
      set old [$iterm getNet]
      if { $old != "NULL" && $old != $net && [$iterm isOutputSignal] } {
        $iterm disconnect
        odb::dbNet_destroy $old
      }
    }
    odb::dbInst_destroy $inst
  }
  if { [llength $odd] > 0 } {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_inv_8] "[$net getName]_inverted"]
    lassign [pin_location [lindex $odd 0]] x y
    $inverter setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inverter setPlacementStatus PLACED
    set inverted_net [odb::dbNet_create $block "[$net getName]_inverted"]
    [$inverter findITerm A] connect $net
    [$inverter findITerm Y] connect $inverted_net
  }
  foreach leaf $leaves {
    lassign $leaf iterm parity
    $iterm connect [expr { $parity ? $inverted_net : $net }]
  }
  return $inverted_net
}

# The reset trees come first, since building them removes repeaters and
# their nets, the output of a second buffer on the reset port among them.
source $::env(FLOW_DIR)/reset_tree.tcl

# sources: nets driven by a cell other than a repeater, the port buffers
# among them
set roots {}
foreach net [$block getNets] {
  if { [$net getSigType] != "SIGNAL" } {
    continue
  }
  set driver [output_of_net $net]
  if { $driver == "NULL" || [is_repeater [$driver getInst]] || [llength [$net getBTerms]] > 0 } {
    continue
  }
  lappend roots $net
}

set rebuilt 0
foreach net $roots {
  if { [dict exists $::reset_tree_nets [$net getName]] } {
    continue
  }
  set leaves {}
  set repeaters {}
  collect $net 0

  # channels among the loads
  set spanned [dict create]
  foreach leaf $leaves {
    set region [region_of {*}[pin_location [lindex $leaf 0]]]
    if { [string match channel_* $region] } {
      dict set spanned $region 1
    }
  }
  set broadcast [expr { [dict size $spanned] >= $broadcast_channels }]
  if { !$broadcast && ([llength $leaves] < $control_loads || [llength $repeaters] == 0) } {
    continue
  }
  set control 0
  foreach leaf $leaves {
    if { [lsearch -exact {RESET_B SET_B SCE GATE_N TE} [[[lindex $leaf 0] getMTerm] getName]] >= 0 } {
      incr control
    }
  }
  if { !$broadcast && $control < [llength $leaves] / 2 } {
    continue
  }

  set inverted_net [flatten $net]
  set odd 0
  set by_region [dict create]
  foreach leaf $leaves {
    lassign $leaf iterm parity
    incr odd $parity
    dict lappend by_region "$parity [region_of {*}[pin_location $iterm]]" $iterm
  }

  # one buffer for each region among its loads
  dict for {key pins} $by_region {
    if { [llength $pins] > 1 } {
      place_buffer $pins control_region [lindex $key 1]
    }
  }
  puts [format "control nets: %s, %d loads (%d inverted) in %d regions, %d buffers and inverters removed" \
    [$net getName] [llength $leaves] $odd [dict size $by_region] [llength $repeaters]]
  incr rebuilt
}
puts "control nets: $rebuilt rebuilt by region"
