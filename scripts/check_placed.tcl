# placed design: macros legal, every supply pin on its net, the SDC read cleanly
# and no endpoint left unconstrained; any failure exits 1
set failures 0
proc fail { message } {
  global failures
  puts "FAIL $message"
  incr failures
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

# macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  lappend macros $inst
  set box [$inst getBBox]
  set name [$inst getName]
  if { ![string match "*FIRM" [$inst getPlacementStatus]] && [$inst getPlacementStatus] != "LOCKED" } {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    fail "macro $name is off the manufacturing grid"
  }
}
for { set i 0 } { $i < [llength $macros] } { incr i } {
  set a [[lindex $macros $i] getBBox]
  for { set j [expr { $i + 1 }] } { $j < [llength $macros] } { incr j } {
    set b [[lindex $macros $j] getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "macros: [llength $macros] checked"

# supplies
set supply_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type != "POWER" && $type != "GROUND" } {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if { $net == "NULL" } {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif { [$net getSigType] != $type } {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}
puts "supplies: $supply_pins supply pins checked"

# constraints
set sdc_log [file join $::env(CHECK_OUT) sdc.log]
sta::redirect_file_begin $sdc_log
read_sdc $::env(CHECK_SDC)
sta::redirect_file_end
set stream [open $sdc_log]
set sdc_text [read $stream]
close $stream
foreach line [split $sdc_text "\n"] {
  if { [regexp {WARNING|ERROR} $line] } {
    fail "constraints: $line"
  }
}
set setup_log [file join $::env(CHECK_OUT) check_setup.log]
sta::redirect_file_begin $setup_log
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
sta::redirect_file_end
set stream [open $setup_log]
set setup_text [string trim [read $stream]]
close $stream
if { $setup_text != "" } {
  fail "check_setup reports:\n$setup_text"
}

if { $failures > 0 } {
  puts "placed check: $failures failures"
  exit 1
}
puts "placed check: passed"
