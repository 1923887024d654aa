# Memory placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# Find the instances of a memory master, in name order
proc find_macros {master_name count} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found [$inst getName] }
    }
    if {[llength $found] != $count} { error "expected $count instances of $master_name, found [llength $found]" }
    return [lsort -dictionary $found]
}

# Stack memories from the north edge as mirrored pairs around their channels
# Each memory is placed exactly where asked: place_macro's own snapping pushed the east stack past the core.
# The kit's memories have every pin on their south edge, so the upper one of a pair stays R0 and the lower one is
# mirrored (MX): both pin rows then face the channel between them.
proc place_pairs {names x_west channel pair_gap} {
    global dbu core_y1 macro_halo
    set block [ord::get_db_block]
    set top $core_y1
    set mouths {}
    foreach {upper lower} $names {
        set master [[$block findInst $upper] getMaster]
        set width [expr {double([$master getWidth]) / $dbu}]
        set height [expr {double([$master getHeight]) / $dbu}]
        set upper_y [expr {$top - $height}]
        set lower_y [expr {$upper_y - $channel - $height}]
        place_macro -macro_name $upper -location [list $x_west $upper_y] -orientation R0 -exact
        place_macro -macro_name $lower -location [list $x_west $lower_y] -orientation MX -exact
        lappend mouths [list [expr {$lower_y + $height}] $upper_y]
        set top [expr {$lower_y - $pair_gap}]
    }
    return [list $width $mouths]
}

# Put a soft blockage across a channel's open end
# Cells may still be legalised there, but global placement keeps the mouth free for the buses into the channel.
proc block_mouth {x_edge y_low y_high} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set depth 20.0
    set blockage [odb::dbBlockage_create $block \
        [expr {round(($x_edge - $depth) * $dbu)}] [expr {round($y_low * $dbu)}] \
        [expr {round(($x_edge + $depth) * $dbu)}] [expr {round($y_high * $dbu)}]]
    $blockage setSoft
}

# Keep global placement out of a channel
# The placer would fill a channel's rows with logic whose nets leave through the mouth, which then overflows. The
# blockage is taken out after global placement, when the capture flops are moved to their memory's pins.
proc block_channel {x_low x_high y_low y_high} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    odb::dbBlockage_create $block [expr {round($x_low * $dbu)}] [expr {round($y_low * $dbu)}] \
        [expr {round($x_high * $dbu)}] [expr {round($y_high * $dbu)}]
}

# Point memories at the north-west, channels opening east
set pair_gap [expr {2 * $macro_halo}]
set point_names [find_macros RM_IHPSG13_1P_256x48_c2_bm_bist 4]
lassign [place_pairs $point_names $core_x0 $macro_channel $pair_gap] point_width point_mouths
set point_stack_east [expr {$core_x0 + $point_width}]
foreach mouth $point_mouths {
    block_mouth $point_stack_east {*}$mouth
    block_channel $core_x0 $point_stack_east {*}$mouth
}

# Gate memories at the north-east, channels opening west
set gate_names [find_macros RM_IHPSG13_1P_256x32_c2_bm_bist 4]
set gate_master [[$block findInst [lindex $gate_names 0]] getMaster]
set gate_stack_west [expr {floor(($core_x1 - double([$gate_master getWidth]) / $dbu) / 0.48) * 0.48}]
lassign [place_pairs $gate_names $gate_stack_west $macro_channel $pair_gap] gate_width gate_mouths
foreach mouth $gate_mouths {
    block_mouth $gate_stack_west {*}$mouth
    block_channel $gate_stack_west $core_x1 {*}$mouth
}
puts "floorplan: placed [llength $point_names] point and [llength $gate_names] gate memories"
