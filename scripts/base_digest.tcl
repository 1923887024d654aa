# Base layer digest
# Run as: openroad -db FINAL.odb scripts/base_digest.tcl, with BASE_DIGEST set to the digest to write and
# BASE_LIST to the full instance list beside it.

set digest_path $::env(BASE_DIGEST)
set list_path $::env(BASE_LIST)
set block [ord::get_db_block]
if {$block eq "NULL"} { error "base digest: no design is loaded" }
set dbu [$block getDbUnitsPerMicron]

# List every placed instance with its master, origin and orientation
# Filler cells are instances, so the fill is in the list. Routing, including the notch patches, is not a base layer.
set entries {}
set masters {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    set master [[$inst getMaster] getName]
    lappend entries [list [$inst getName] $master $x $y [$inst getOrient] [$inst getPlacementStatus]]
    dict incr masters $master
}
if {![llength $entries]} { error "base digest: the design holds no instance" }
set entries [lsort -index 0 $entries]

# Write the named list and the list without names, and hash both
# The second hash compares the masks alone, since a rebuild may number its cells differently.
set channel [open $list_path w]
foreach entry $entries {
    puts $channel [join $entry " "]
}
close $channel
set unnamed [lsort [lmap entry $entries { join [lrange $entry 1 4] " " }]]
set channel [open $list_path.unnamed w]
puts $channel [join $unnamed "\n"]
close $channel
set named_hash [lindex [exec sha256sum $list_path] 0]
set unnamed_hash [lindex [exec sha256sum $list_path.unnamed] 0]

# Write the digest
set die [$block getDieArea]
set core [$block getCoreArea]
set channel [open $digest_path w]
puts $channel "# Base layer digest of mlt_tracker, written by scripts/base_digest.tcl"
if {[info exists ::env(BASE_SOURCE)]} {
    puts $channel "# Source: $::env(BASE_SOURCE)"
}
puts $channel [format "die %d %d %d %d" [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
puts $channel [format "core %d %d %d %d" [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
puts $channel "dbu $dbu"
puts $channel "instances [llength $entries]"
puts $channel "placement_sha256 $unnamed_hash"
puts $channel "named_sha256 $named_hash"
foreach master [lsort [dict keys $masters]] {
    puts $channel "master $master [dict get $masters $master]"
}
close $channel
puts "base digest: [llength $entries] instances of [dict size $masters] masters, placement $unnamed_hash"
puts "base digest: wrote $digest_path"
