# Placed instances and die outline, one line each, for the layout picture
read_db $::env(ODB)
set block [ord::get_db_block]
set out [open $::env(DUMP) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax] [$block getDefUnits]"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set kind [[$inst getMaster] getType]
    puts $out "[$inst getName] $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
