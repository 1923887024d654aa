read_db /var/cache/mlt5/build/flow/6_final.odb
set block [ord::get_db_block]
set channel [open runs/routed_cells.txt w]
set die [$block getDieArea]
puts $channel "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $channel "[[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]"
}
close $channel
