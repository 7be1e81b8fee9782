# The reset networks are built here as fixed trees, like the clock trunk,
# and control_nets.tcl skips them. Left to repair, the core reset had up to
# 15 buffers, most of them buf_1, between the mux and a register, so every
# buffer and net of a tree is kept from repair.
global reset_tree_nets reset_tree_cells channels spine_middle band_middle band_quarter core_llx
set reset_tree_nets [dict create]
set reset_tree_cells {}
set block [ord::get_db_block]

proc load_list { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" {*}[pin_location $iterm]]
    }
  }
  return $loads
}

proc centre { loads } {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  return [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
}

# groups of at most eight, halved across the longer side of their spread
proc split_loads { loads } {
  if { [llength $loads] <= 8 } {
    return [list $loads]
  }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                   >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
  set loads [lsort -real -index $axis $loads]
  set groups [expr { ([llength $loads] + 7) / 8 }]
  set cut [expr { [llength $loads] * ($groups / 2) / $groups }]
  return [concat [split_loads [lrange $loads 0 [expr { $cut - 1 }]]] [split_loads [lrange $loads $cut end]]]
}

# one buffer over the loads; returns its input as a load of the level above
proc drive { loads cell name x y group } {
  set pins [lmap load $loads { lindex $load 0 }]
  set buffer [insert_buffer -load_pins [get_pins $pins] -buffer_cell $cell -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net]
  set inst [[ord::get_db_block] findInst [get_name $buffer]]
  if { $group != "NULL" } {
    $group addInst $inst
  }
  lappend ::reset_tree_cells $inst
  dict set ::reset_tree_nets [[[$inst findITerm X] getNet] getName] 1
  return [list "[$inst getName]/A" $x $y]
}

proc fence_of { region } {
  set found [[ord::get_db_block] findRegion $region]
  if { ![string match channel_* $region] || $found == "NULL" } {
    return "NULL"
  }
  return [lindex [$found getGroups] 0]
}

# A tree from the source's own driver: one branch per region (at the mouth of
# a channel, in its fence, or at the middle of its loads elsewhere), buffers
# of at most eight loads within it, a branch per field of the spine and per
# half of the band, and a root beside the driver. A net within one region
# gets only the region's levels and the root.
proc build_tree { name net } {
  global leaves repeaters channels spine_middle band_middle band_quarter core_llx
  set leaves {}
  set repeaters {}
  collect $net 0
  set removed [llength $repeaters]
  set inverted_net [flatten $net]
  dict set ::reset_tree_nets [$net getName] 1

  set driver [output_of_net $net]
  lassign [pin_location $driver] source_x source_y
  set regions [dict create]
  foreach load [load_list $net] {
    dict lappend regions [region_of [lindex $load 1] [lindex $load 2]] $load
  }

  set levels 0
  set parts [dict create]
  dict for {region loads} $regions {
    set group [fence_of $region]
    set cell sg13g2_buf_4
    set level leaf
    set depth 0
    while { [llength $loads] > 8 } {
      set loads [lmap members [split_loads $loads] { drive $members $cell ${name}_$level {*}[centre $members] $group }]
      set cell sg13g2_buf_8
      set level node
      incr depth
    }
    set levels [expr { max($levels, $depth) }]
    if { [dict size $regions] == 1 } {
      set top $loads
      break
    }

    if { $group != "NULL" } {
      foreach channel $channels {
        lassign $channel channel_name x1 y1 x2 y2
        if { $channel_name == $region } {
          set x [expr { $x2 < $spine_middle ? $x2 - 20 : $x1 + 20 }]
          set y [expr { ($y1 + $y2) / 2 + 8 }]
        }
      }
      set part [expr { $y < $band_middle ? "south" : "north" }]
    } else {
      lassign [centre $loads] x y
      set part [expr { [string match band_* $region] ? "band_[expr { [string index $region end] / 2 }]"
                       : [regsub spine_ $region ""] }]
    }
    dict lappend parts $part [drive $loads sg13g2_buf_8 ${name}_branch $x $y $group]
  }

  # Field branches stand on the spine's centre line halfway between the
  # field's channels, 12 um west of the clock trunk's, and band branches on
  # the band's centre line between their two quarters.
  if { [dict size $regions] > 1 } {
    set top {}
    dict for {part branches} $parts {
      if { [llength $branches] == 1 } {
        lappend top {*}$branches
        continue
      }
      set level field
      if { [string match band_* $part] } {
        set x [expr { $core_llx + (2 * [string index $part end] + 1) * $band_quarter }]
        set y $band_middle
        set level band
      } else {
        set ys {}
        foreach channel $channels {
          set channel_y [expr { ([lindex $channel 2] + [lindex $channel 4]) / 2 }]
          if { ($part == "south") == ($channel_y < $band_middle) } {
            lappend ys $channel_y
          }
        }
        set x [expr { $spine_middle - 12 }]
        set y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
      }
      lappend top [drive $branches sg13g2_buf_16 ${name}_$level $x $y NULL]
    }
    set root_cell sg13g2_buf_16
  } else {
    set root_cell sg13g2_buf_8
  }
  drive $top $root_cell ${name}_root $source_x $source_y [[$driver getInst] getGroup]
  puts [format "reset tree: %s from %s, %d loads in %d regions, %d levels within a region, %d repeaters removed%s" \
    $name [[$driver getInst] getName] [llength $leaves] [dict size $regions] $levels $removed \
    [expr { $inverted_net == "NULL" ? "" : ", inverted loads on [$inverted_net getName]" }]]
}

# the mux behind a reset stage's second flop
proc stage_output { stage } {
  global leaves repeaters
  set net [[ord::get_db_block] findNet "$stage.second_q"]
  if { $net == "NULL" } {
    utl::error FLW 760 "reset tree: no net $stage.second_q"
  }
  set leaves {}
  set repeaters {}
  collect $net 0
  foreach leaf $leaves {
    set iterm [lindex $leaf 0]
    if { [[$iterm getMTerm] getName] == "A0" && [string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]] } {
      return [[[$iterm getInst] findITerm X] getNet]
    }
  }
  utl::error FLW 761 "reset tree: no bypass mux after $stage"
}

# core reset, its port into the stages in test mode, and each tile's stage
# the scheduler's instance path: empty at the top, u_sched. in a wrapper
set scheduler ""
foreach net [$block getNets] {
  if { [regexp {^(.*\.)?u_core_reset\.second_q$} [$net getName] -> scheduler] } {
    break
  }
}
build_tree core_reset [stage_output ${scheduler}u_core_reset]

set port_net [[$block findBTerm core_rst_n] getNet]
set port_buffer "NULL"
foreach iterm [$port_net getITerms] {
  if { [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]] } {
    set port_buffer $iterm
    break
  }
}
if { $port_buffer == "NULL" } {
  utl::error FLW 762 "reset tree: core_rst_n has no port buffer of its own"
}

# Timing-driven placement can move the reset stage's own loads ahead of the
# port buffer; they go back behind it, so that the port's tree has one root.
foreach iterm [$port_net getITerms] {
  if { $iterm != $port_buffer } {
    $iterm disconnect
    $iterm connect [[[$port_buffer getInst] findITerm X] getNet]
  }
}
build_tree port_reset [[[$port_buffer getInst] findITerm X] getNet]

foreach bank [lsort -integer [lmap net [$block getNets] {
    if { ![regexp {^(.*\.)?g_bank\\\[(\d+)\\\]\.u_tile_reset\.second_q$} [$net getName] -> path bank] } { continue }
    set bank }]] {
  build_tree tile_reset_$bank [stage_output "${scheduler}g_bank\\\[$bank\\\].u_tile_reset"]
}
# Buffers are kept only once every tree stands, since insert_buffer refuses
# loads on a kept cell.
foreach inst $reset_tree_cells {
  $inst setDoNotTouch 1
}
foreach name [dict keys $reset_tree_nets] {
  [$block findNet $name] setDoNotTouch 1
}
puts "reset tree: [llength $reset_tree_cells] buffers and [dict size $reset_tree_nets] nets kept from repair"
