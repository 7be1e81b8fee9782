# The platform's RC settings give each via a tenth of the kit's resistance,
# which made the views' clock latency about 60 ps shorter than sign-off's
# (run 08). Cut layers get the technology LEF's resistance again before
# extraction.
set lef [open $::env(TECH_LEF)]
set layer ""
set cut 0
foreach line [split [read $lef] \n] {
  if { [regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name] } {
    set layer $name
    set cut 0
  } elseif { $layer != "" && [regexp {^\s*TYPE\s+CUT\s*;} $line] } {
    set cut 1
  } elseif { $layer != "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms] } {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  } elseif { [regexp {^\s*END\s+(\S+)} $line -> name] && $name == $layer } {
    set layer ""
  }
}
close $lef
