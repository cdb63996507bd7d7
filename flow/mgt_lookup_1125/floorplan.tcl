# Core and die of the partition at 1.125 GHz
# The faster grade drops into release 1.0's floorplan, so the die and core are
# release 1.0's as fixed numbers, and the starting utilization is only
# measured. Flops are counted at the size of their scan twins, as for 1.0.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {^DFF([HL])QN(x[0-9])} [$master getName] {SDF\1\2} twin]} {
        set master [$db findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Release 1.0: die 62.478 x 123.120 um, core 60.318 x 120.960 um, four rows
# all round the core.
set die_width 62.478
set die_height 123.120
set margin 1.080
set width 60.318
set height 120.960

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f%%)" \
    $cell_area $macro_area $width $height \
    [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $width}] [expr {$margin + $height}]]
