# Core and die of the partition

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# Flops are counted at the size of the scan twins that replace them right
# after the floorplan, so the 56% holds for the netlist that is placed.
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

# The core is 1:2 (width:height) at 56% utilization:
#   width  = sqrt((cell_area + macro_area) / 0.56 / 2)
#   height = 2 * width
# rounded up to whole sites and to whole pairs of rows.
set utilization 0.56
set site_width 0.054
set row_height 0.27
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set width [expr {sqrt($core_area / 2.0)}]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil(2.0 * $width / (2 * $row_height)) * 2 * $row_height}]

# Four rows all round the core for the pins and the edge of the grid.
set margin [expr {4 * $row_height}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um (%.1f%%)" \
    $cell_area $macro_area $width $height \
    [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $width}] [expr {$margin + $height}]]
