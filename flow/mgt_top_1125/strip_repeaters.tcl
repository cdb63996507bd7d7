# Repeaters of the scan nets across the north strip
#
# scan_in[15:0] and scan_out[15:0] run from the west edge along the bottom of
# the north strip to the partitions' north pins, up to about 230 um. Release
# 1.0 left them to repair, which spent up to 216 ps there. Here each net gets
# its repeaters before global placement: the first STRIP_REPEATER_LEAD um
# from the driver, the others splitting the rest of the run to the load into
# equal legs of at most STRIP_REPEATER_SPACING um, on the line between the
# block pin and the partition pin, each on the first free sites of the
# nearest row. They
# are fixed there and held from resizing and removal, so that the run is
# what was planned; left free, the placer pulled chains of them into the
# header band under the partitions.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(STRIP_REPEATER_CELL)]
if {$master eq "NULL"} {
    utl::error FLW 981 "no cell $::env(STRIP_REPEATER_CELL)"
}
set spacing [expr {$::env(STRIP_REPEATER_SPACING) * $dbu}]

# Placed instances by row, for the free-site search. The flow sources this
# script inside a procedure, so what the procedures share is global.
set ::strip_block $block
set ::strip_site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set ::strip_taken [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend ::strip_taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# The first free spot for a cell of the given width at or after x in the row
# nearest y, inside that row and two sites clear of the cells already there
proc free_spot {x y width} {
    set block $::strip_block
    set site_width $::strip_site_width
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x + $width > [$box xMax]} {
            continue
        }
        set distance [expr {abs([$box yMin] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $row]
        }
    }
    if {$best eq ""} {
        utl::error FLW 985 "no row under ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um for a strip repeater"
    }
    set row [lindex $best 1]
    set box [$row getBBox]
    set row_y [$box yMin]
    set origin [$box xMin]
    set x [expr {$origin + int(ceil(double($x - $origin) / $site_width)) * $site_width}]
    set spans {}
    if {[dict exists $::strip_taken $row_y]} {
        set spans [dict get $::strip_taken $row_y]
    }
    while {$x + $width <= [$box xMax]} {
        set clash 0
        # Two sites clear of every cell already placed: the kit has no
        # filler for a one-site gap, and the placer cannot close one beside
        # a fixed cell.
        foreach span $spans {
            lassign $span lo hi
            set lo [expr {$lo - 2 * $site_width}]
            set hi [expr {$hi + 2 * $site_width}]
            if {$x < $hi && $x + $width > $lo} {
                set clash 1
                set x [expr {$origin + int(ceil(double($hi - $origin) / $site_width)) * $site_width}]
                break
            }
        }
        if {!$clash} {
            dict lappend ::strip_taken $row_y [list $x [expr {$x + $width}]]
            return [list $x $row_y [$row getOrient]]
        }
    }
    utl::error FLW 986 "row at [expr {$row_y / 1000.0}] um has no free spot for a strip repeater"
}

proc term_centre {term} {
    set box [$term getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc io_terms {iterm} {
    set input ""
    set output ""
    foreach term [[$iterm getInst] getITerms] {
        if {[$term isInputSignal]} {
            set input $term
        } elseif {[$term isOutputSignal]} {
            set output $term
        }
    }
    list $input $output
}

set planned 0
set nets 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mgt_lookup"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set term_name [[$iterm getMTerm] getName]
        if {![regexp {^scan_(in|out)\[\d+\]$} $term_name -> kind]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
            utl::error FLW 982 "[$inst getName]/$term_name is not wired straight to a block pin"
        }
        set bterm [lindex [$net getBTerms] 0]
        if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
            utl::error FLW 983 "block pin [$bterm getName] is not placed"
        }
        lassign [term_centre $bterm] px py
        lassign [term_centre $iterm] qx qy
        set length [expr {abs($qx - $px) + abs($qy - $py)}]
        # The first repeater stands beside the driver, whose own cell is
        # small (the port's input buffer, or the partition's output), and
        # the rest split the run into equal legs of at most the spacing.
        set lead [expr {$::env(STRIP_REPEATER_LEAD) * $dbu}]
        # Every net gets one at least: the short ones into u_lookup0 too, or
        # the port buffers that the flow would give them find no room among
        # the others' first repeaters at the west edge, and the placer took
        # them as far as the header band.
        set count [expr {max(1, int(ceil(($length - $lead) / $spacing)))}]
        incr nets
        # The block pin keeps the net it had, whose name sign-off pairs with
        # the pin, and the partition pin takes a new one. For scan_in the
        # chain runs from the block pin's net to the partition pin, for
        # scan_out from the partition pin to the block pin's net, and the
        # first repeater always stands beside the driver.
        if {$kind eq "in"} {
            lassign [list $px $py $qx $qy] fx fy tx ty
        } else {
            lassign [list $qx $qy $px $py] fx fy tx ty
        }
        set base strip_repeater_[string map {[ _ ] {}} [$bterm getName]]
        set partition_net [odb::dbNet_create $block ${base}_pin]
        $iterm disconnect
        $iterm connect $partition_net
        if {$kind eq "in"} {
            set driven $net
        } else {
            set driven $partition_net
        }
        for {set j 1} {$j <= $count} {incr j} {
            set along [expr {($lead + ($length - $lead) * ($j - 1) / double($count)) / $length}]
            set x [expr {round($fx + ($tx - $fx) * $along)}]
            set y [expr {round($fy + ($ty - $fy) * $along)}]
            set name ${base}_$j
            set buffer [odb::dbInst_create $block $master $name]
            lassign [free_spot $x $y [$master getWidth]] x y orient
            $buffer setOrient $orient
            $buffer setLocation $x $y
            $buffer setPlacementStatus FIRM
            lassign [io_terms [lindex [$buffer getITerms] 0]] input output
            if {$j < $count} {
                set next [odb::dbNet_create $block ${name}_net]
            } elseif {$kind eq "in"} {
                set next $partition_net
            } else {
                set next $net
            }
            $input connect $driven
            $output connect $next
            $buffer setDoNotTouch 1
            set driven $next
            incr planned
        }
    }
}
if {$nets != 32} {
    utl::error FLW 984 "found $nets partition scan pins, not 32"
}
puts "Strip repeaters: $planned $::env(STRIP_REPEATER_CELL) on $nets scan nets, legs of at most $::env(STRIP_REPEATER_SPACING) um"
