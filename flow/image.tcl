read_db $::env(ETU_IMAGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes_file [file rootname $::env(ETU_IMAGE)].boxes

proc box_line {kind box} {
  return [format "%s %d %d %d %d" $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# each cell is coloured by the unit that its name begins with
set out [open $boxes_file w]
puts $out "dbu $dbu"
puts $out [box_line die [$block getDieArea]]
puts $out [box_line core [$block getCoreArea]]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[regexp {^gen_link\\?\[(\d+)\\?\]} $name -> link]} {
    set kind link[expr {$link % 2}]
  } elseif {[regexp {^u_(merge|schedule|barrier|local_in|local_out|axi|config|mbist|tac|capture)\.} $name -> unit]} {
    set kind $unit
  } else {
    set kind other
  }
  puts $out [box_line $kind [$inst getBBox]]
}
foreach blockage [$block getBlockages] {
  puts $out [box_line blockage [$blockage getBBox]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    puts $out [box_line pin [$pin getBBox]]
  }
}
close $out

exec $::env(PYTHON_EXE) $::env(ETU_ROOT)/flow/image.py $boxes_file $::env(ETU_IMAGE)
puts "image: $::env(ETU_IMAGE)"
