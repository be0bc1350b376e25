# Cell list for the layout picture

read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set out [open $::env(IMAGE_CELLS) w]

# Write the level and its outline in microns
set die [$block getDieArea]
puts $out "level\t[$block getName]\t$::env(IMAGE_ODB)"
puts $out [format "die\t%.3f\t%.3f\t%.3f\t%.3f" \
  [expr {double([$die xMin]) / $micron}] [expr {double([$die yMin]) / $micron}] \
  [expr {double([$die xMax]) / $micron}] [expr {double([$die yMax]) / $micron}]]

# Write every cell but the fill, with its master class
set written 0
set fill 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [$master getType]
  if {$class eq "CORE_SPACER"} {
    incr fill
    continue
  }
  set box [$inst getBBox]
  puts $out [format "cell\t%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" \
    [$inst getName] [$master getName] $class \
    [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
    [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
  incr written
}
close $out
puts "layout_image: wrote $written cells of [$block getName] to $::env(IMAGE_CELLS), left out $fill fill cells"
