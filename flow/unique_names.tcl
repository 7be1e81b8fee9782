# an instance that shares its name with a net cannot be written as Verilog;
# repair names some inverters after the net they drive, so rename those
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$block findNet $name] == "NULL" } {
    continue
  }
  set suffix 0
  while { [$block findInst "${name}_cell$suffix"] != "NULL" || [$block findNet "${name}_cell$suffix"] != "NULL" } {
    incr suffix
  }
  $inst rename "${name}_cell$suffix"
  incr renamed
}
puts "names: $renamed instances renamed apart from nets"
