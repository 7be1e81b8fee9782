set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set flops {}
foreach inst [$block getInsts] {
  if { [regexp {^sg13g2_df(.*)$} [[$inst getMaster] getName] -> suffix] } {
    set twin [$db findMaster sg13g2_sdf$suffix]
    if { $twin != "NULL" } {
      lappend flops $inst $twin
    }
  }
}

# Each flop is rebuilt as its scan twin under the same name, since the twin
# has two more pins and the database cannot swap masters whose pins differ.
# This runs before the power grid is built, and before placement.
foreach {inst twin} $flops {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
}

puts "scan: [expr { [llength $flops] / 2 }] flops replaced by scan flops"
