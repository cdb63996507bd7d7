# Block outline, derived from the partition's abstract

set lef [open $::env(LOOKUP_LEF)]
set text [read $lef]
close $lef
if {![regexp {MACRO mgt_lookup\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $text -> lookup_width lookup_height]} {
    error "outline.tcl: no size for mgt_lookup in $::env(LOOKUP_LEF)"
}

# Kit grids
set site_width 0.054
set row_height 0.27
set m5_pitch 0.048

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# Margins and bands
set margin 2.16
set row_halo_x 2.7
set row_halo_y 0.54
set band_rows 19
set strip_height 55.08

# Partitions stand in a row along the south edge. Their pitch is rounded up
# to the M5 track pitch so that every copy's pins land on the top's tracks,
# which makes each channel a few nm wider than 5 um.
set lookup_pitch [snap_up [expr {$lookup_width + 5.0}] $m5_pitch]
set channel [expr {$lookup_pitch - $lookup_width}]
set lookup_y [expr {$margin + $band_rows * $row_height + $row_halo_y}]
set lookup_x {}
for {set p 0} {$p < 4} {incr p} {
    lappend lookup_x [expr {$margin + $p * $lookup_pitch}]
}

# The north strip holds the top's logic and the master SRAMs.
set strip_y [expr {$lookup_y + $lookup_height}]
set core_width [snap_up [expr {4 * $lookup_width + 3 * $channel}] $site_width]
set core_height [snap_up [expr {$strip_y + $strip_height - $margin}] $row_height]
set core_x1 [expr {$margin + $core_width}]
set core_y1 [expr {$margin + $core_height}]
set die_width [expr {$core_x1 + $margin}]
set die_height [expr {$core_y1 + $margin}]

set aspect [expr {$die_width / $die_height}]
puts [format "Outline: partition %.3f x %.3f um, channel %.3f um, die %.3f x %.3f um, aspect %.2f:1" \
    $lookup_width $lookup_height $channel $die_width $die_height $aspect]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin $core_x1 $core_y1]
