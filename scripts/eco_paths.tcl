# setup and hold of every path through the nets of a metal-only change, in
# one mode at one corner, on sign-off's extraction of the final layout
set mode $::env(ECO_MODE)
set corner $::env(ECO_CORNER)

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
read_spef $::env(ECO_SPEF)

set ::clock_tree_built 1
foreach { name value } $::env(ECO_VARS) {
  set ::env($name) $value
}
source $::env(ECO_SDC)

set nets [get_nets -quiet eco_*]
if { [llength $nets] == 0 } {
  error "eco_paths: the layout has no net of the change"
}

# A path is named by its start and end registers (or ports) and kept with
# its worst slack. A path that one check found and the other did not, since
# each keeps only the worst at an end, is timed again on its own.
set out [open $::env(ECO_OUT) w]
puts $out "mode\tcorner\tcheck\tstart\tend\tslack_ns\tnet"
set worst [dict create max {} min {}]
foreach check {max min} {
  foreach net $nets {
    set ends [find_timing_paths -through $net -path_delay $check -group_path_count 100 \
      -endpoint_path_count 20 -unique_paths_to_endpoint]
    if { [llength $ends] == 0 } {
      error "eco_paths: no $check path through [get_full_name $net] in $mode at $corner"
    }
    foreach end $ends {
      set key [list [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      set slack [get_property $end slack]
      if { ![dict exists $worst $check $key] || $slack < [lindex [dict get $worst $check $key] 0] } {
        dict set worst $check $key [list $slack [get_full_name $net]]
      }
    }
  }
}
foreach { check other } {max min min max} {
  dict for { key value } [dict get $worst $other] {
    if { [dict exists $worst $check $key] } {
      continue
    }
    lassign $key start stop
    lassign $value slack net
    set ends [find_timing_paths -from [get_pins $start] -through [get_nets $net] -to [get_pins $stop] \
      -path_delay $check -group_path_count 1]
    if { [llength $ends] == 0 } {
      error "eco_paths: no $check path from $start to $stop in $mode at $corner"
    }
    dict set worst $check $key [list [get_property [lindex $ends 0] slack] $net]
  }
}
foreach check {max min} {
  dict for { key value } [dict get $worst $check] {
    lassign $key start stop
    lassign $value slack net
    puts $out [join [list $mode $corner [expr { $check == "max" ? "setup" : "hold" }] $start $stop \
      [format %.3f $slack] $net] \t]
  }
}

# slew at every pin of the change's nets
foreach net $nets {
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    puts $out [join [list $mode $corner slew [get_full_name $pin] - [format %.3f $slew] [get_full_name $net]] \t]
  }
}
close $out
