# Cells added after the fences were drawn (repair buffers, clock buffers)
# belong to no group, and legalization would leave a buffer that drives one
# tile alone on the far side of a strip. Such a cell joins the group of all
# its loads and moves to the middle of their pins, for the legalizer to
# settle. An SRAM counts as a member of its own tile's group. With
# only_into_srams, only the cells that drive an SRAM move, and the small
# buffers of the reset and scan-enable trees, which keeps a nearly full
# channel legal after hold repair. A logic gate never moves for its control
# loads: with the data slew limit, repair puts buffers after many gates, and
# pulling such a gate into a tile after its buffers left a size-1 NOR on a
# 190 fF wire back to the band (3.3 ns short). Left outside, a scan-enable leaf buffer
# of the tree's repair ends up beyond the strips and its net leaves the
# channel for nothing. Given candidates, only those cells are considered.
# Registers stay where the placer put them, since the clock tree clusters
# them with their unit's other registers: a register of the tag unit moved
# into a tile was clocked from the band round an SRAM strip, at a clock
# slew of 230 ps (run 08).
proc regroup { { only_into_srams 0 } { candidates {} } } {
  set block [ord::get_db_block]
  set moved 0


  set wrapper_group [dict create]
  foreach group [$block getGroups] {
    foreach member [$group getInsts] {
      set wrapper [regsub {([./]g_macro)?[./][^./]+$} [$member getName] ""]
      if { ![dict exists $wrapper_group $wrapper] } {
        dict set wrapper_group $wrapper $group
      }
    }
  }
  set macro_group [dict create]
  foreach inst [$block getInsts] {
    set wrapper [regsub {([./]g_macro)?[./][^./]+$} [$inst getName] ""]
    if { [[$inst getMaster] getType] == "BLOCK" && [dict exists $wrapper_group $wrapper] } {
      dict set macro_group $inst [dict get $wrapper_group $wrapper]
    }
  }

  for { set round 0 } { $round < 8 } { incr round } {
    set joined 0
    foreach inst [$block getInsts] {
      if { [$inst getGroup] != "NULL" || [$inst isFixed] || [$inst isDoNotTouch] || [[$inst getMaster] getType] == "BLOCK"
           || [[$inst getMaster] isSequential] } {
        continue
      }
      if { [llength $candidates] > 0 && ![dict exists $candidates $inst] } {
        continue
      }
      set group ""
      set into_sram 0
      set control_only [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if { $load == $iterm } {
            continue
          }
          set load_group [[$load getInst] getGroup]
          if { [dict exists $macro_group [$load getInst]] } {
            set load_group [dict get $macro_group [$load getInst]]
          }
          if { $load_group == "NULL" || ($group != "" && $load_group != $group) } {
            set group NULL
            break
          }
          set group $load_group
          lassign [$load getAvgXY] found x y
          if { !$found } {
            lassign [[$load getInst] getLocation] x y
          }
          if { [[[$load getInst] getMaster] getType] == "BLOCK" } {
            set into_sram 1
          }
          if { [[$load getMTerm] getName] ni {SCE TE RESET_B SET_B}
               && ![regexp {^sg13g2_(buf|inv)_} [[[$load getInst] getMaster] getName]] } {
            set control_only 0
          }
          lappend xs $x
          lappend ys $y
        }
        if { $group == "NULL" } {
          break
        }
      }
      if { $group == "" || $group == "NULL" || ($only_into_srams && !$into_sram && !$control_only) } {
        continue
      }
      $group addInst $inst
      $inst setLocation [expr { round([tcl::mathop::+ {*}$xs] / [llength $xs]) }] \
        [expr { round([tcl::mathop::+ {*}$ys] / [llength $ys]) }]
      incr joined
    }
    incr moved $joined
    if { $joined == 0 } {
      break
    }
  }
  puts "regroup: $moved cells joined the fence of their loads"
}
