# Abstract and timing view of the partition for the top, one corner a session

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LOOKUP_ODB)
read_sdc $::env(LOOKUP_VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner [lindex $::env(CORNERS) 0]
write_timing_model -library_name mgt_lookup_$corner -cell_name mgt_lookup \
    $::env(LOOKUP_VIEWS)/mgt_lookup_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(LOOKUP_VIEWS)/mgt_lookup.lef
}
