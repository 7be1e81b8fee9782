# Procedures of a metal-only change. A change is written as gates of a few
# functions joined by named nets, and each gate is then carried by a free
# spare cell. No cell is added, moved, removed or resized: only the spares'
# inputs leave their ties, their outputs join the new nets, and a register's
# data input may move to a new net.

# functions and the spare kinds that can carry them: kind, the function's
# pins on the spare's pins, inputs held at a constant, and the extra distance
# at which a substitute is taken before the plain kind
set ::spare_functions {
  nand2 nand     {A A B B}                {}          0
  nand2 aoi21    {A A1 B A2}              {B1 0}      30
  nand2 aoi22    {A A1 B A2}              {B1 0 B2 0} 30
  nand2 oai21    {A A1 B B1}              {A2 0}      30
  nor2  nor      {A A B B}                {}          0
  nor2  oai21    {A A1 B A2}              {B1 1}      30
  nor2  aoi21    {A A1 B B1}              {A2 1}      30
  nor2  aoi22    {A A1 B B1}              {A2 1 B2 1} 30
  inv   inverter {A A}                    {}          0
  buf   buffer   {A A}                    {}          0
  xnor2 xnor     {A A B B}                {}          0
  aoi21 aoi21    {A1 A1 A2 A2 B1 B1}      {}          0
  oai21 oai21    {A1 A1 A2 A2 B1 B1}      {}          0
}

set ::eco_gates {}
set ::eco_redirects {}
set ::eco_avoid {}
set ::eco_changes {}

proc eco_change { name text } {
  set ::eco_change $name
  lappend ::eco_changes $name $text
}

# a gate: its function, its inputs as pin and source, and the new net it drives;
# a source is a new net, q:REGISTER (its output) or d:REGISTER (the net now at
# its data input)
proc eco_gate { function inputs output } {
  set id [llength $::eco_gates]
  lappend ::eco_gates $id
  set ::gate($id,change) $::eco_change
  set ::gate($id,function) $function
  set ::gate($id,inputs) $inputs
  set ::gate($id,output) $output
  set ::gate($id,spare) NULL
}

# An existing gate of the base whose output a change can use: found by its
# function and by the nets at its inputs, in any order. It is named like a new
# net and read as x:NAME.
proc eco_existing { function sources name } {
  set nets {}
  foreach source $sources {
    lappend nets [eco_existing_net $source]
  }
  set found {}
  foreach iterm [[lindex $nets 0] getITerms] {
    set inst [$iterm getInst]
    if { ![regexp "^sg13g2_${function}_\[0-9\]+\$" [[$inst getMaster] getName]] } {
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if { [$pin isInputSignal] } {
        lappend inputs [$pin getNet]
      }
    }
    if { [lsort $inputs] == [lsort $nets] } {
      lappend found [[eco_output_iterm $inst] getNet]
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 782 "eco: [llength $found] $function gates of $sources in the base"
  }
  set ::existing($name) [lindex $found 0]
}

# A register's next state is flipped while the active-low condition is low.
# Where no spare lies near the register, a buffer can drive the flipped
# state the last stretch.
proc eco_flip { register condition { buffered 0 } } {
  set net "[regsub -all {[^A-Za-z0-9]+} $register _]next"
  if { $buffered } {
    eco_gate xnor2 [list A d:$register B $condition] ${net}_near
    eco_gate buf [list A ${net}_near] $net
  } else {
    eco_gate xnor2 [list A d:$register B $condition] $net
  }
  lappend ::eco_redirects $register $net
}

# The next state is flipped ahead of the repeaters that carry it to the
# register, so that they still drive its last stretch: the point walks back
# through every buffer whose output feeds only the point.
proc eco_flip_sink { register } {
  if { [info exists ::flip_sink($register)] } {
    return $::flip_sink($register)
  }
  set sink [[eco_register $register] findITerm D]
  while { 1 } {
    set net [$sink getNet]
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      } elseif { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $loads != 1 || $driver == "NULL" \
      || ![regexp {^sg13g2_buf_[0-9]+$} [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set sink [[$driver getInst] findITerm A]
  }
  set ::flip_sink($register) $sink
  return $sink
}

# register instances keep the RTL name followed by the synthesis suffix
proc eco_register { name } {
  set prefix "[string map {[ \\[ ] \\]} $name]\$_"
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string first $prefix [$inst getName]] == 0 && [$inst findITerm Q] != "NULL" } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 771 "eco: register $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc eco_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc eco_distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc eco_um { dbu } {
  return [format %.1f [ord::dbu_to_microns $dbu]]
}

# an existing net named by a source, and the place of its driver
proc eco_existing_net { source } {
  lassign [split $source :] kind register
  if { $kind == "x" } {
    return $::existing($register)
  }
  set inst [eco_register $register]
  if { $kind == "q" } {
    set net [[$inst findITerm Q] getNet]
  } else {
    set net [[eco_flip_sink $register] getNet]
  }
  if { $net == "NULL" } {
    utl::error FLW 772 "eco: $source has no net"
  }
  return $net
}

proc eco_driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  utl::error FLW 784 "eco: net [$net getName] has no driver"
}

proc eco_driver_place { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [eco_center [$iterm getInst]]
    }
  }
  utl::error FLW 773 "eco: net [$net getName] has no driver"
}

# the places a gate's pins reach: drivers of its inputs, loads of its output
proc eco_neighbours { id } {
  set places {}
  foreach { pin source } $::gate($id,inputs) {
    if { [string match {[qdx]:*} $source] } {
      lappend places $::fixed($source)
    } else {
      foreach other $::eco_gates {
        if { $::gate($other,output) == $source && [info exists ::place($other)] } {
          lappend places $::place($other)
        }
      }
    }
  }
  foreach other $::eco_gates {
    foreach { pin source } $::gate($other,inputs) {
      if { $source == $::gate($id,output) && [info exists ::place($other)] } {
        lappend places $::place($other)
      }
    }
  }
  foreach { register net } $::eco_redirects {
    if { $net == $::gate($id,output) } {
      lappend places [eco_center [[eco_flip_sink $register] getInst]]
    }
  }
  return $places
}

proc eco_mean { places } {
  set x 0
  set y 0
  foreach place $places {
    set x [expr { $x + [lindex $place 0] }]
    set y [expr { $y + [lindex $place 1] }]
  }
  set count [llength $places]
  return [list [expr { $x / $count }] [expr { $y / $count }]]
}

# Spares are picked gate by gate in the order written, each the free one
# nearest the mean of the places its pins reach. The places of gates not yet
# picked come from a first pass that spreads them between their fixed ends.
proc eco_pick_spares {} {
  set block [ord::get_db_block]
  foreach id $::eco_gates {
    foreach { pin source } $::gate($id,inputs) {
      if { [string match {[qdx]:*} $source] && ![info exists ::fixed($source)] } {
        set ::fixed($source) [eco_driver_place [eco_existing_net $source]]
      }
    }
  }
  foreach id $::eco_gates {
    set places [eco_neighbours $id]
    if { [llength $places] > 0 } {
      set ::place($id) [eco_mean $places]
    }
  }
  for { set pass 0 } { $pass < 30 } { incr pass } {
    foreach id $::eco_gates {
      set places [eco_neighbours $id]
      if { [llength $places] > 0 } {
        set ::place($id) [eco_mean $places]
      }
    }
  }

  set free {}
  foreach inst [$block getInsts] {
    if { [lsearch -exact $::eco_avoid [$inst getName]] >= 0 } {
      continue
    }
    if { [regexp {^spare_(.+)_(inverter|buffer|nand|nor|aoi21|aoi22|oai21|xnor)_[0-9]+$} [$inst getName] -> region kind] } {
      set output [eco_output_iterm $inst]
      if { [$output getNet] == "NULL" } {
        lappend free [list $inst $kind [eco_center $inst]]
      }
    }
  }
  set ::spares_free_before [llength $free]

  foreach id $::eco_gates {
    if { ![info exists ::place($id)] } {
      utl::error FLW 779 "eco: $::gate($id,output) joins nothing placed"
    }
  }
  eco_net_terminals

  # first pick: the nearest free spare to the mean of the places its pins reach
  foreach id $::eco_gates {
    set target [eco_mean [eco_neighbours $id]]
    set best {}
    set best_cost 1e30
    foreach spare $free {
      lassign $spare inst kind center
      set penalty [eco_carries $id $kind]
      if { $penalty < 0 } {
        continue
      }
      set cost [expr { [ord::dbu_to_microns [eco_distance $center $target]] + $penalty }]
      if { $cost < $best_cost } {
        set best_cost $cost
        set best $spare
      }
    }
    if { $best == {} } {
      utl::error FLW 774 "eco: no free spare carries $::gate($id,function) for $::gate($id,output)"
    }
    eco_assign $id $best
    set index [lsearch -exact $free $best]
    set free [lreplace $free $index $index]
  }

  # Then each gate moves to a free spare, or trades spares with another gate,
  # while that shortens the new wiring (half perimeter of every net a gate
  # joins, plus the substitutes' extra distance and the long nets' excess).
  for { set pass 0 } { $pass < 20 } { incr pass } {
    set moved 0
    foreach id $::eco_gates {
      set now [eco_gate_cost $id]
      set old $::gate($id,carrier)
      set best {}
      set best_gain 1.0
      foreach spare $free {
        if { [eco_carries $id [lindex $spare 1]] < 0 } {
          continue
        }
        eco_assign $id $spare
        set gain [expr { $now - [eco_gate_cost $id] }]
        if { $gain > $best_gain } {
          set best_gain $gain
          set best $spare
        }
      }
      eco_assign $id $old
      if { $best != {} } {
        eco_assign $id $best
        set index [lsearch -exact $free $best]
        set free [lreplace $free $index $index]
        lappend free $old
        incr moved
        continue
      }
      foreach other $::eco_gates {
        set theirs $::gate($other,carrier)
        if { $other == $id || [eco_carries $id [lindex $theirs 1]] < 0 \
          || [eco_carries $other [lindex $old 1]] < 0 } {
          continue
        }
        set before [expr { [eco_gate_cost $id] + [eco_gate_cost $other] }]
        eco_assign $id $theirs
        eco_assign $other $old
        if { $before - ([eco_gate_cost $id] + [eco_gate_cost $other]) > 1.0 } {
          set old $theirs
          incr moved
        } else {
          eco_assign $other $theirs
          eco_assign $id $old
        }
      }
    }
    if { $moved == 0 } {
      break
    }
  }
  set ::spares_free_after [llength $free]
}

# extra distance at which a spare kind carries the gate's function, or -1
proc eco_carries { id kind } {
  foreach { function carrier pins constants penalty } $::spare_functions {
    if { $function == $::gate($id,function) && $carrier == $kind } {
      return $penalty
    }
  }
  return -1
}

proc eco_assign { id spare } {
  lassign $spare inst kind center
  foreach { function carrier pins constants penalty } $::spare_functions {
    if { $function == $::gate($id,function) && $carrier == $kind } {
      set ::gate($id,spare) $inst
      set ::gate($id,carrier) $spare
      set ::gate($id,pins) $pins
      set ::gate($id,constants) $constants
      set ::gate($id,penalty) $penalty
      set ::place($id) $center
      return
    }
  }
  utl::error FLW 781 "eco: $kind cannot carry $::gate($id,function)"
}

# every net a gate joins, as fixed places and gates
proc eco_net_terminals {} {
  array unset ::terminals
  array unset ::gate_nets
  foreach id $::eco_gates {
    foreach { pin source } $::gate($id,inputs) {
      if { [string match {[qdx]:*} $source] } {
        set key "$source#$id"
        lappend ::terminals($key) [list fixed $::fixed($source)] [list gate $id]
      } else {
        set key $source
        lappend ::terminals($key) [list gate $id]
      }
      lappend ::gate_nets($id) $key
    }
    lappend ::terminals($::gate($id,output)) [list gate $id]
    lappend ::gate_nets($id) $::gate($id,output)
  }
  foreach { register net } $::eco_redirects {
    lappend ::terminals($net) [list fixed [eco_center [[eco_flip_sink $register] getInst]]]
  }
}

proc eco_net_length { key } {
  set xs {}
  set ys {}
  foreach terminal $::terminals($key) {
    lassign $terminal kind value
    if { $kind == "gate" } {
      set value $::place($value)
    }
    lappend xs [lindex $value 0]
    lappend ys [lindex $value 1]
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  return [ord::dbu_to_microns [expr { [lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] }]]
}

# A size-1 XNOR gave a slew of 0.74 ns at the slow corner over 250 um between
# the spares' places (limit 0.75 ns), and the other size-1 gates and cells are
# little stronger, while a size-2 buffer drives over twice as far. Each um of
# a net beyond its driver's reach counts five times.
proc eco_reach { key } {
  if { [string match {[qdx]:*} $key] } {
    set source [lindex [split $key #] 0]
    set master [[[eco_driver_iterm [eco_existing_net $source]] getInst] getMaster]
    regexp {_([0-9]+)$} [$master getName] -> size
    return [expr { min(400, 150 * $size) }]
  }
  foreach id $::eco_gates {
    if { $::gate($id,output) == $key } {
      switch $::gate($id,function) {
        buf { return 400 }
        xnor2 { return 60 }
        default { return 150 }
      }
    }
  }
  return 150
}

proc eco_gate_cost { id } {
  set cost $::gate($id,penalty)
  foreach key [lsort -unique $::gate_nets($id)] {
    set length [eco_net_length $key]
    set cost [expr { $cost + $length + 4 * max(0, $length - [eco_reach $key]) }]
  }
  return $cost
}

proc eco_output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  utl::error FLW 775 "eco: [$inst getName] has no output"
}

# the nearest tie cell of the level with room under the fanout limit of eight
proc eco_tie_net { level place } {
  set kind [lindex {tie_low tie_high} $level]
  set best NULL
  set best_distance 1e30
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![regexp "^spare_.+_${kind}_\[0-9\]+\$" [$inst getName]] } {
      continue
    }
    set net [[eco_output_iterm $inst] getNet]
    if { $net == "NULL" || [llength [$net getITerms]] > 8 } {
      continue
    }
    set distance [eco_distance [eco_center $inst] $place]
    if { $distance < $best_distance } {
      set best_distance $distance
      set best $net
    }
  }
  if { $best == "NULL" } {
    utl::error FLW 776 "eco: no $kind cell with room"
  }
  return $best
}

proc eco_touch { net } {
  if { $net != "NULL" } {
    dict set ::eco_touched [$net getName] $net
  }
}

# spares and their ties are kept from repair as dont_touch, and stay so
proc eco_move { iterm net } {
  set inst [$iterm getInst]
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  foreach wire [list $old $net] {
    if { $wire != "NULL" } {
      set wire_kept($wire) [$wire isDoNotTouch]
      $wire setDoNotTouch 0
    }
  }
  eco_touch $old
  if { $old != "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
  eco_touch $net
  foreach wire [array names wire_kept] {
    $wire setDoNotTouch $wire_kept($wire)
  }
  $inst setDoNotTouch $kept
}

# Connections, written to the report as they are made: each gate's spare and
# how far it lies from every pin it joins.
proc eco_connect { report } {
  set block [ord::get_db_block]
  set ::eco_touched [dict create]
  set stream [open $report w]
  puts $stream "change\tfunction\tnet\tspare\tcell\tx_um\ty_um\tpin\tsource\tdistance_um"

  set nets [dict create]
  foreach id $::eco_gates {
    set name "eco_$::gate($id,output)"
    if { [$block findNet $name] != "NULL" } {
      utl::error FLW 777 "eco: net $name exists already"
    }
    dict set nets $::gate($id,output) [odb::dbNet_create $block $name]
  }

  # the old next state of each flipped register stays on its own net
  set old_next [dict create]
  foreach { register net } $::eco_redirects {
    dict set old_next $register [eco_existing_net d:$register]
  }

  foreach id $::eco_gates {
    set inst $::gate($id,spare)
    set here [eco_center $inst]
    foreach { pin source } $::gate($id,inputs) {
      set iterm [$inst findITerm [dict get $::gate($id,pins) $pin]]
      if { [string match {d:*} $source] } {
        set net [dict get $old_next [string range $source 2 end]]
      } elseif { [string match {[qx]:*} $source] } {
        set net [eco_existing_net $source]
      } else {
        set net [dict get $nets $source]
      }
      set from [eco_driver_place_or_gate $net]
      eco_move $iterm $net
      puts $stream [join [list $::gate($id,change) $::gate($id,function) $::gate($id,output) \
        [$inst getName] [[$inst getMaster] getName] [eco_um [lindex $here 0]] [eco_um [lindex $here 1]] \
        [[$iterm getMTerm] getName] $source [eco_um [eco_distance $here $from]]] \t]
    }
    foreach { pin level } $::gate($id,constants) {
      set iterm [$inst findITerm $pin]
      if { $level == 1 } {
        eco_move $iterm [eco_tie_net 1 $here]
      }
    }
    eco_move [eco_output_iterm $inst] [dict get $nets $::gate($id,output)]
  }

  foreach { register net } $::eco_redirects {
    set iterm [eco_flip_sink $register]
    set inst [$iterm getInst]
    set driver [eco_driver_place_or_gate [dict get $nets $net]]
    eco_move $iterm [dict get $nets $net]
    puts $stream [join [list flip $register $net [$inst getName] [[$inst getMaster] getName] \
      [eco_um [lindex [eco_center $inst] 0]] [eco_um [lindex [eco_center $inst] 1]] \
      [[$iterm getMTerm] getName] $net [eco_um [eco_distance [eco_center $inst] $driver]]] \t]
  }
  close $stream

  # the library's fanout limit of eight holds on every net the change touched
  foreach net [dict values $::eco_touched] {
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        incr loads
      }
    }
    if { $loads > 8 } {
      utl::error FLW 783 "eco: [$net getName] would drive $loads inputs"
    }
  }
  return [dict values $::eco_touched]
}

# a new net's driver is known only once its gate is connected: take the
# picked spare's place then
proc eco_driver_place_or_gate { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [eco_center [$iterm getInst]]
    }
  }
  foreach id $::eco_gates {
    if { "eco_$::gate($id,output)" == [$net getName] } {
      return [eco_center $::gate($id,spare)]
    }
  }
  utl::error FLW 778 "eco: net [$net getName] has no driver"
}
