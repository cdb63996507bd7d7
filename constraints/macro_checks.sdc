# Macro setup and hold checks
# The SRAM macros have a single typical view, so their 50 ps setup and hold
# checks are derated by 10% in the direction that enlarges each, to 55 ps at
# every corner. The -cell_delay derate of the level's own constraints moves
# only their clock-to-output, and an empty list would derate every cell.
set check_macros [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x64 */fakeram7_64x256}]
if {![llength $check_macros]} {
    error "macro_checks.sdc: no SRAM macro among the libraries read"
}
set_timing_derate -cell_check -late 1.10 $check_macros
set_timing_derate -cell_check -early 1.10 $check_macros
