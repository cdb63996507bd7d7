# Power grid of mgt_top, M1 to M9

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Block grid
# Rails and M5/M6 straps serve the strip and the header band, and stop at
# the partitions, which route M1 to M6 themselves. M7 to M9 cover the whole
# block, and the supply pins are the M9 straps.
#
# Each partition draws about a quarter of the block's current through its M6
# pins, and the drop analysis takes that current from each pin stripe at the
# partition's centre. The M7 pitch is therefore a sixth of the partition
# pitch, with a VSS and VDD pair of straps astride the centre of every copy.
# M8 and M9 carry no signals and are as wide as the kit allows. The M9 straps
# start at the core edge, so that the bumps on the west edge of the lattice
# also land on a strap of their own rail.
source $::env(TOP_FLOW_DIR)/outline.tcl
set m7_pitch [expr {$lookup_pitch / 6}]
set lookup_centre [expr {[lindex $lookup_x 0] + $lookup_width / 2}]
set m7_offset [expr {fmod($lookup_centre - 0.4 - $margin, $m7_pitch)}]

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 0.0

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}

# pdngen packs V6 and V8 cuts closer than the kit's spacing rules allow, so
# the cut pitch is set by hand on those two levels.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Each copy brings its supply pins on M6, which the M7 straps cross.
define_pdn_grid -name lookup -macro -cells mgt_lookup -voltage_domains CORE
add_pdn_connect -grid lookup -layers {M6 M7} -cut_pitch 0.078

# Master SRAMs
# Their supply pins are M4 bars, joined from the M5 straps above them.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_64x256} -voltage_domains CORE
add_pdn_connect -grid sram -layers {M4 M5}
