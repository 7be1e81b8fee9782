set view $::env(HANDOFF_VIEW)
set corner $::env(HANDOFF_CORNER)
set constraints $::env(HANDOFF_CONSTRAINTS)
set out [open $::env(HANDOFF_OUT) w]

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}

# the block's ports, in the order of the netlist
set declared {}
set netlist [open $::env(HANDOFF_NETLIST)]
while { [gets $netlist line] >= 0 } {
  if { [regexp {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction range high low name] } {
    lappend declared [list $direction $name $range]
  } elseif { [regexp {^\s*(wire|[A-Za-z_]\w*\s+[\\\w])} $line] && [llength $declared] } {
    break
  }
}
close $netlist
if { ![llength $declared] } {
  error "no port declarations found in $::env(HANDOFF_NETLIST)"
}

if { $view == "flat" } {
  foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
  }
  read_def $::env(HANDOFF_DEF)
  read_spef $::env(HANDOFF_SPEF)
  set ::HOLD_TEST_INPUTS 1
  set ::clock_tree_built 1
  source $constraints/func.sdc
  set_propagated_clock [all_clocks]
  set reference [lindex $core_outside [expr { [lsearch $core_outside -reference_pin] + 1 }]]
} else {
  # The view is instantiated once in a top of the same ports, and the
  # budgets are set on core_clk at the block's clock port. The generator
  # moves them to the mean arrival afterwards, from the flat session.
  set top handoff_top
  set wrapper [open $::env(HANDOFF_WORK)/$top.v w]
  puts $wrapper "module $top ([join [lmap port $declared { lindex $port 1 }] {, }]);"
  foreach port $declared {
    lassign $port direction name range
    puts $wrapper "  $direction $range$name;"
  }
  puts $wrapper "  $::env(HANDOFF_TOP) block ([join [lmap port $declared { format .%s(%s) [lindex $port 1] [lindex $port 1] }] {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $::env(HANDOFF_WORK)/$top.v
  link_design $top

  # the functional period, as the functional constraints set it
  set func_sdc [open $constraints/func.sdc]
  if { ![regexp {set core_period ([0-9.]+)} [read $func_sdc] -> core_period] } {
    error "port_timing: no core_period in $constraints/func.sdc"
  }
  close $func_sdc
  source $constraints/clocks.sdc
  set_propagated_clock [all_clocks]
  source $constraints/boundary.sdc
  set core_outside [list -clock core_clk]
  source $constraints/channels.sdc
  set reference ""
}

# early and late arrival of the rising core_clk edge
proc pin_arrival { pin } {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if { [regexp {\(core_clk \^\) r\s+(-?[0-9.]+):(-?[0-9.]+)} $text -> early late] } {
    return [list $early $late]
  }
  return ""
}

proc mean_arrival { pin } {
  set both [pin_arrival $pin]
  if { $both == "" } {
    return ""
  }
  return [expr { [tcl::mathop::+ {*}$both] / 2 }]
}

# The budgets count from the reference register's late arrival on max paths
# and its early arrival on min paths.
if { $reference != "" } {
  puts $out [join [list reference core_clk [get_full_name $reference] {*}[pin_arrival $reference]] \t]
  puts $out [join [list mean core_clk [mean_clock_arrival core_clk]] \t]
}

# worst path from or to a port: slack, the register at the other end, and
# the arrival at the port for outputs
proc worst_path { port direction side } {
  set option [expr { $direction == "input" ? "-from" : "-to" }]
  set best ""
  foreach path [find_timing_paths $option $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if { $best == "" || $slack < [lindex $best 0] } {
      set points [get_property $path points]
      if { $direction == "input" } {
        set register [get_full_name [get_property $path endpoint]]
      } else {
        set register [get_full_name [get_property $path startpoint]]
      }
      set best [list $slack $register [get_property [lindex $points end] arrival]]
    }
  }
  return $best
}

set ports 0
foreach port [get_ports {req_* cmd_* sts_*}] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  foreach side {max min} {
    set found [worst_path $port $direction $side]
    if { $found == "" } {
      puts $out [join [list port $name $direction $side unconstrained] \t]
      continue
    }
    lassign $found slack register arrival
    set register_clock ""
    if { $view == "flat" } {
      set pin [get_pins -quiet [regsub {/[^/]+$} $register ""]/CLK]
      if { $pin != "" } {
        set register_clock [mean_arrival $pin]
      }
    }
    puts $out [join [list port $name $direction $side $slack $arrival $register $register_clock] \t]
    incr ports
  }
}
if { $ports == 0 } {
  error "no timed path at any request, command or status port"
}

# SRAM clock lead over the mean arrival at the registers of its own tile
if { $view == "flat" } {
  set block [ord::get_db_block]
  set tiles [dict create]
  set macros [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if { [$master getType] == "BLOCK" } {
      dict set macros [regsub {[./][^./]+$} $name ""] $name
    } elseif { [$master isSequential] && [$inst findITerm CLK] != "NULL" && [regexp {^(.*\.u_sram)\.} $name -> tile] } {
      dict lappend tiles $tile $name
    }
  }
  dict for {tile macro} $macros {
    set arrivals {}
    if { [dict exists $tiles $tile] } {
      foreach register [dict get $tiles $tile] {
        set arrival [mean_arrival [get_pins $register/CLK]]
        if { $arrival != "" } {
          lappend arrivals $arrival
        }
      }
    }
    set sram [mean_arrival [get_pins $macro/A_CLK]]
    if { ![llength $arrivals] || $sram == "" } {
      error "no clock arrival at $macro or at the registers of its tile"
    }
    set mean [expr { [tcl::mathop::+ {*}$arrivals] / [llength $arrivals] }]
    puts $out [join [list lead [regsub -all {\\} $tile ""] $mean $sram [expr { $mean - $sram }] [llength $arrivals]] \t]
  }
}

close $out
puts "port timing: $view $corner, $ports port figures in $::env(HANDOFF_OUT)"
