# Macro placement
# Pointer and record macros stand in two columns flush with the west and
# east edges of the core, starting at the south edge, with their pins
# facing the logic between them. The dense macros stand in a row along the
# north edge between the columns, each with a pin channel on its west side.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc find_macro {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 911 "expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# Columns
# The kit's pins are on the macro's west edge, so the west column is
# mirrored. Stacked macros keep ten M4 tracks apart.
set stack_gap 0.48
set column_width 0
foreach {side orientation names} {
    west MY {u_ptr0 u_rec0 u_rec1}
    east R0 {u_ptr1 u_rec2 u_rec3}
} {
    set y $core_bottom
    foreach name $names {
        set inst [find_macro fakeregfile_128x64 "$name.*"]
        lassign [macro_size $inst] width height
        set column_width $width
        if {$side eq "west"} {
            set x $core_left
        } else {
            set x [expr {$core_right - $width}]
        }
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        set y [expr {$y + $height + $stack_gap}]
    }
}

# Dense row
# The space between the columns is shared out evenly into four pin
# channels: one west of each dense macro, and one east of the last for the
# pins of the east column, which the dense row overlaps in height.
set dense [lmap name {u_dense0 u_dense1 u_dense2} { find_macro fakeregfile_64x64 "$name.*" }]
lassign [macro_size [lindex $dense 0]] dense_width dense_height
set row_left [expr {$core_left + $column_width}]
set row_right [expr {$core_right - $column_width}]
set channel [expr {($row_right - $row_left - 3 * $dense_width) / 4.0}]
# place_macro moves each macro onto the M4 track grid of its pins, so the
# row is set down onto that grid first, or it would stick out of the core.
set track [[[ord::get_db_tech] findLayer M4] getPitch]
set dense_bottom [expr {floor(($core_top - $dense_height) * $dbu / $track) * $track / $dbu}]
set x $row_left
foreach inst $dense {
    set x [expr {$x + $channel}]
    place_macro -macro_name [$inst getName] -location [list $x $dense_bottom] -orientation R0
    set x [expr {$x + $dense_width}]
}

# Channel blockages
# Keep the placer out of the pin channels between the dense macros, where
# the macros' wires leave for the logic below.
set x $row_left
foreach inst $dense {
    if {$x > $row_left} {
        create_blockage -region [list $x $dense_bottom [expr {$x + $channel}] $core_top] -soft
    }
    set x [expr {$x + $channel + $dense_width}]
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        puts [format "Macro %s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
            [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
    }
}
puts [format "Dense pin channels are %.2f um wide" $channel]
