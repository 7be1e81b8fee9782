global block trunk channels band_bottom band_top band_middle band_quarter spine_left spine_right spine_middle core_llx
set block [ord::get_db_block]

source $::env(FLOW_DIR)/regions.tcl
find_regions

# Clock gates and SRAM clock drivers
# Each clock gate moves to the middle of its registers, and the tree builder
# builds its gated net from there as one more net of the tree, with no
# driver of its own in front. Each SRAM's two clock pins get a buffer of
# their own at the pins, since the tap's net runs along the strip, which
# joins the fence of its tile.
set gated_nets {}
set sram_drivers {}
set sram_wrappers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match sg13g2_*lgcp* [$master getName]] } {
    set gated [[$inst findITerm GCLK] getNet]
    set xs {}
    set ys {}
    foreach iterm [$gated getITerms] {
      if { [$iterm getInst] != $inst } {
        lassign [pin_location $iterm] x y
        lappend xs $x
        lappend ys $y
      }
    }
    set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
    set y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    lappend gated_nets $gated
  } elseif { [$master getType] == "BLOCK" } {
    set pin [$inst findITerm A_CLK]
    lassign [$pin getAvgXY] found x y
    set driver [insert_buffer -load_pins [get_pins [list [$inst getName]/A_CLK [$inst getName]/A_BIST_CLK]] \
      -buffer_cell sg13g2_buf_8 -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name sram_clock_drive -net_name sram_clock]
    set driver [$block findInst [get_name $driver]]
    lappend sram_drivers $driver
    set wrapper [regsub {([./]g_macro)?[./][^./]+$} [$inst getName] ""]
    dict set sram_wrappers $driver $wrapper
  }
}

# Each driver stays in its tile's fence, since the channel is nearly full
# and legalization would otherwise move it out past the strip.
foreach inst [$block getInsts] {
  set group [$inst getGroup]
  if { $group == "NULL" } {
    continue
  }
  set wrapper [regsub {([./]g_macro)?[./][^./]+$} [$inst getName] ""]
  dict for {driver sram_wrapper} $sram_wrappers {
    if { $wrapper == $sram_wrapper && [$driver getGroup] == "NULL" } {
      $group addInst $driver
    }
  }
}

# clock sinks on the port's net, by region; the SRAM drivers of a channel
# form a region of their own
set sinks [dict create]
set clock_net [$block findNet core_clk]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set region [region_of {*}[pin_location $iterm]]
  if { [lsearch -exact $sram_drivers $inst] >= 0 } {
    set region "sram_$region"
  }
  dict lappend sinks $region "[get_name $inst]/[[$iterm getMTerm] getName]"
}

# Trunk
# The root sits in the centre of the band. A pair of branch buffers in each
# field stands on the spine's centre line halfway between the field's two
# channels, so that the four channel mouths of the field lie equally far
# from them. Each mouth gets a tap for its tile from one branch, which also
# taps the spine half, and a tap for its two SRAMs from the other. One
# branch buffer in each half of the band feeds two band taps, each at the
# middle of a quarter of the band.
proc tap { name pins x y cell } {
  set driver [insert_buffer -load_pins [get_pins $pins] -buffer_cell $cell -location [list $x $y] \
    -buffer_name $name -net_name ${name}_clock]
  set inst [$::block findInst [get_name $driver]]
  lappend ::trunk $inst
  return $inst
}

proc input_of { inst } {
  return "[$inst getName]/A"
}

set trunk {}
set tap_nets {}
set field_branches {}
set sram_branches {}
foreach field {south north} {
  set field_channels {}
  foreach channel $channels {
    lassign $channel name x1 y1 x2 y2
    if { ($field == "south") == (($y1 + $y2) / 2 < $band_middle) } {
      lappend field_channels $channel
    }
  }
  set ys [lmap channel $field_channels { expr { ([lindex $channel 2] + [lindex $channel 4]) / 2 } }]
  set branch_y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
  set tile_loads {}
  set sram_loads {}
  foreach channel $field_channels {
    lassign $channel name x1 y1 x2 y2
    set mouth_x [expr { $x2 < $spine_middle ? $spine_left + 6 : $spine_right - 6 }]
    set mouth_y [expr { ($y1 + $y2) / 2 }]
    if { [dict exists $sinks $name] } {
      set inst [tap tile_tap [dict get $sinks $name] $mouth_x [expr { $mouth_y - 4 }] sg13g2_buf_16]
      lappend tap_nets [[$inst findITerm X] getNet]
      lappend tile_loads [input_of $inst]
    }
    if { [dict exists $sinks sram_$name] } {
      set inst [tap sram_tap [dict get $sinks sram_$name] $mouth_x [expr { $mouth_y + 4 }] sg13g2_buf_8]
      lappend sram_loads [input_of $inst]
    }
  }
  if { [dict exists $sinks spine_$field] } {
    set inst [tap spine_tap [dict get $sinks spine_$field] [expr { $spine_middle + 20 }] $branch_y sg13g2_buf_16]
    lappend tap_nets [[$inst findITerm X] getNet]
    lappend tile_loads [input_of $inst]
  }
  lappend field_branches [input_of [tap tile_branch $tile_loads $spine_middle [expr { $branch_y - 4 }] sg13g2_buf_16]]
  lappend sram_branches [input_of [tap sram_branch $sram_loads $spine_middle [expr { $branch_y + 4 }] sg13g2_buf_16]]
}

set band_branches {}
foreach half {0 1} {
  set branch_loads {}
  foreach quarter [list [expr { 2 * $half }] [expr { 2 * $half + 1 }]] {
    if { [dict exists $sinks band_$quarter] } {
      set x [expr { $core_llx + ($quarter + 0.5) * $band_quarter }]
      set inst [tap band_tap [dict get $sinks band_$quarter] $x $band_middle sg13g2_buf_16]
      lappend tap_nets [[$inst findITerm X] getNet]
      lappend branch_loads [input_of $inst]
    }
  }
  if { [llength $branch_loads] > 0 } {
    set x [expr { $core_llx + (2 * $half + 1) * $band_quarter }]
    lappend band_branches [input_of [tap band_branch $branch_loads $x $band_middle sg13g2_buf_16]]
  }
}

# Root, and two repeaters up the spine from the clock port at its south
# end. The SRAM branches hang from the first repeater, so that each SRAM is
# clocked ahead of its tile by the stages of the second repeater, the root,
# the tile branch and tap and the tile's own tree and gate. The north
# field's SRAM branch lies 1.1 mm from that repeater: unrepeated, that wire
# took 0.66 ns at the slow corner (run 06), so it gets a repeater of its
# own beside the root.
set core_lly [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set root [tap clock_root [concat $field_branches $band_branches] $spine_middle $band_middle sg13g2_buf_16]
set repeater [tap clock_repeater [list [input_of $root]] $spine_middle [expr { $band_bottom / 2 + $core_lly / 2 }] sg13g2_buf_16]
lassign $sram_branches south_sram north_sram
set sram_repeater [tap sram_repeater [list $north_sram] [expr { $spine_middle + 12 }] $band_middle sg13g2_buf_16]
# On the taller 256-word die that wire from the port's repeater runs
# 788 um, and the north SRAMs were clocked 0.44 ns after the south ones,
# so a wire over 700 um gets one more repeater halfway (646 um at 64 words).
set north_sram_input [input_of $sram_repeater]
if { $band_middle - $core_lly > 700 } {
  set north_sram_input [input_of [tap sram_repeater [list $north_sram_input] [expr { $spine_middle + 12 }] \
    [expr { ($band_middle + $core_lly) / 2 }] sg13g2_buf_16]]
}
tap clock_repeater [list [input_of $repeater] $south_sram $north_sram_input] $spine_middle [expr { $core_lly + 10 }] sg13g2_buf_16

set_dont_touch [concat $trunk $sram_drivers]
detailed_placement

# The tree builder then works below the taps and the clock gates only. tck
# has no trunk and gets its tree from its port.
set tree_nets [lmap net [concat $tap_nets $gated_nets] { $net getName }]
lappend tree_nets tck
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tree_nets]]
puts [format "clock trunk: %d buffers, %d tap nets; root at (%.1f, %.1f) um" \
  [llength $trunk] [llength $tap_nets] $spine_middle $band_middle]
dict for {region pins} $sinks {
  puts [format "  %-22s %5d sinks" $region [llength $pins]]
}
