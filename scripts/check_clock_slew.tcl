# inputs come from the environment, as scripts/checks.mk sets them

proc fail { message } {
  puts "clock_slew FAIL: $::env(SLEW_MODE) $::env(SLEW_CORNER): $message"
  exit 1
}

foreach name {SLEW_MODE SLEW_CORNER} {
  if { ![info exists ::env($name)] } {
    set ::env($name) ?
  }
}
foreach name {SLEW_LAYOUT SLEW_LIBS SLEW_SDC SLEW_SPEF} {
  if { ![info exists ::env($name)] || [string trim $::env($name)] == "" } {
    fail "cannot run: $name is not set"
  }
}
set lefs {}
if { [info exists ::env(SLEW_LEFS)] } {
  set lefs $::env(SLEW_LEFS)
}
foreach file [concat $::env(SLEW_LAYOUT) $lefs $::env(SLEW_LIBS) $::env(SLEW_SDC) $::env(SLEW_SPEF)] {
  if { ![file isfile $file] } {
    fail "cannot run: $file does not exist"
  }
}
if { [info commands ::sta::set_slew_limit_clk] == "" } {
  fail "cannot run: the timer has no sta::set_slew_limit_clk to record the SDC's limits by"
}

# The SDC's clock-path limits are recorded as the timer takes them, so that
# variables, loops and sourced files in the SDC are followed exactly.
set ::clock_limits [dict create]
rename ::sta::set_slew_limit_clk ::sta::timer_set_slew_limit_clk
proc ::sta::set_slew_limit_clk { clock transition path_type min_max slew } {
  if { $path_type == "clk" && $min_max == "max" } {
    set edges [expr { $transition == "rise_fall" ? {rise fall} : [list $transition] }]
    foreach edge $edges {
      set key [list [get_name $clock] $edge]
      set value [::sta::time_sta_ui $slew]
      if { ![dict exists $::clock_limits $key] || $value < [dict get $::clock_limits $key] } {
        dict set ::clock_limits $key $value
      }
    }
  }
  ::sta::timer_set_slew_limit_clk $clock $transition $path_type $min_max $slew
}

if { [catch {
  foreach lib $::env(SLEW_LIBS) {
    read_liberty $lib
  }
  if { [file extension $::env(SLEW_LAYOUT)] == ".odb" } {
    read_db $::env(SLEW_LAYOUT)
  } else {
    foreach lef $lefs {
      read_lef $lef
    }
    read_def $::env(SLEW_LAYOUT)
  }

  # A flat layout can carry slashes in its names, so the extractor may
  # write another divider. Names in the SPEF are read with its own.
  set spef [open $::env(SLEW_SPEF)]
  set divider /
  while { [gets $spef line] >= 0 } {
    if { [regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match "\*D_NET*" $line] } {
      break
    }
  }
  close $spef
  sta::set_path_divider $divider
  read_spef $::env(SLEW_SPEF)
  sta::set_path_divider /

  if { [info exists ::env(SLEW_VARS)] } {
    foreach {name value} $::env(SLEW_VARS) {
      set ::$name $value
      set ::env($name) $value
    }
  }
  set ::clock_tree_built 1
  foreach sdc $::env(SLEW_SDC) {
    source $sdc
  }
  foreach clock [all_clocks] {
    if { ![$clock is_virtual] } {
      set_propagated_clock $clock
    }
  }
} message] } {
  fail "cannot run: $message"
}

if { [dict size $::clock_limits] == 0 } {
  fail "the SDC sets no clock-path slew limit (set_max_transition -clock_path)"
}
set limited {}
dict for {key value} $::clock_limits {
  lassign $key clock edge
  lappend limited "$clock $edge [format %.3f $value]"
}
puts "clock_slew: $::env(SLEW_MODE) $::env(SLEW_CORNER): limits [join $limited {, }] ns"

# pins of the clock network, with the clock sources
set clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_pins $source
  }
}
foreach pin [get_pins -hierarchical *] {
  if { [llength [get_property $pin clocks]] > 0 } {
    lappend clock_pins $pin
  }
}

# every clock net must carry the extracted parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated [dict create]
foreach line [split $annotation "\n"] {
  if { [regexp {^ (\S+)$} $line -> driver] } {
    dict set unannotated $driver 1
  }
}
set bare {}
foreach pin $clock_pins {
  if { [dict exists $unannotated [get_full_name $pin]] } {
    lappend bare [get_full_name $pin]
  }
}
if { [llength $bare] > 0 } {
  fail "cannot run: the SPEF leaves [llength $bare] clock nets without parasitics, such as [lindex $bare 0]"
}

set checked 0
set worst {}
set worst_ratio -1.0
set overs {}
foreach pin $clock_pins {
  set clocks {}
  if { [sta::object_type $pin] == "Pin" && [llength [get_property $pin clocks]] > 0 } {
    set clocks [get_property $pin clocks]
  } else {
    foreach clock [all_clocks] {
      if { [lsearch -exact [get_property $clock sources] $pin] >= 0 } {
        lappend clocks $clock
      }
    }
  }
  foreach edge {rise fall} {
    set slew [get_property $pin slew_max_$edge]
    foreach clock $clocks {
      set key [list [get_name $clock] $edge]
      if { ![dict exists $::clock_limits $key] } {
        continue
      }
      set limit [dict get $::clock_limits $key]
      set ratio [expr { $slew / $limit }]
      incr checked
      set item [list [get_full_name $pin] [get_name $clock] $edge $slew $limit $ratio]
      if { $ratio > $worst_ratio } {
        set worst_ratio $ratio
        set worst $item
      }
      if { $slew > $limit } {
        lappend overs $item
      }
    }
  }
}

if { $checked == 0 } {
  fail "no pin of a limited clock was found"
}
lassign $worst pin clock edge slew limit ratio
set pin_count [llength [lsort -unique $clock_pins]]
puts [format "clock_slew: %s %s: %d clock pins, worst %.3f ns %s at %s (%s) against %.3f ns" \
  $::env(SLEW_MODE) $::env(SLEW_CORNER) $pin_count $slew $edge $pin $clock $limit]
if { [llength $overs] > 0 } {
  set overs [lsort -real -decreasing -index 5 $overs]
  foreach item [lrange $overs 0 9] {
    lassign $item pin clock edge slew limit ratio
    puts [format "clock_slew: over: %.3f ns %s at %s (%s)" $slew $edge $pin $clock]
  }
  lassign [lindex $overs 0] pin clock edge slew limit ratio
  fail "[llength $overs] pin edges over the limit, worst [format {%.3f ns at %s against %.3f} $slew $pin $limit]"
}
puts [format "clock_slew PASS: %s %s: worst %.2f of the limit" $::env(SLEW_MODE) $::env(SLEW_CORNER) $worst_ratio]
