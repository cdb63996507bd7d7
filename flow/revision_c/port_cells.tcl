# Port cells as revision B's
# The top is frozen, so every port of the partition keeps revision B's cell,
# and with it revision B's drive and load at the pins. Each port's cell
# takes revision B's master where both are of one kind, and repair leaves
# it and the port's net alone from here on, so that hold buffers go behind
# it rather than between it and the pin.
set block [ord::get_db_block]
set list_file [open $::env(PORT_CELLS_FILE)]
set swapped 0
set kept 0
set other {}
foreach line [split [read $list_file] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lassign $line port_name reference master_name
    set bterm [$block findBTerm $port_name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 961 "port $port_name of the list is not in the design"
    }
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} {
        utl::error FLW 962 "port $port_name reaches [llength $iterms] cells, not one"
    }
    set inst [[lindex $iterms 0] getInst]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 963 "no cell $master_name"
    }
    set current [[$inst getMaster] getName]
    if {[string range $current 0 3] ne [string range $master_name 0 3]} {
        lappend other "$port_name ($current, revision B $master_name)"
    } elseif {$current eq $master_name} {
        incr kept
    } else {
        $inst swapMaster $master
        incr swapped
    }
    $inst setDoNotTouch 1
    [$bterm getNet] setDoNotTouch 1
}
close $list_file
puts "Port cells: $swapped set to revision B's, $kept already so, [llength $other] of another kind: $other"
