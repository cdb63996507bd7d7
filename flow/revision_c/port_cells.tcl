# Port cells as revision B's
# The top is frozen, so every port of the partition keeps revision B's cell,
# and with it revision B's drive and load at the pins. Each port's cell
# takes revision B's master where both are of one kind, and repair leaves
# it and the port's net alone from here on, so that hold buffers go behind
# it rather than between it and the pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved {}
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

    # A port cell far from its pin puts the wire between them into the pin's
    # load or drive, which the frozen top's nets can't absorb: revision C's
    # first placement with operand isolation left tw_row[6]'s cell 45 um
    # from its pin, 9.8 fF at the pin against revision B's 1.0 fF, and the
    # top's net broke its slew limit. Such a cell goes beside its pin, and
    # the legalization after repair puts it on a site.
    set pin_box [$bterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    lassign [$inst getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    if {$distance > $::env(PORT_CELL_REACH)} {
        set cell_w [[$inst getMaster] getWidth]
        set cell_h [[$inst getMaster] getHeight]
        set new_x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - $cell_w)}]
        set new_y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - $cell_h)}]
        $inst setLocation $new_x $new_y
        lappend moved "$port_name [format %.1f $distance] um"
    }
}
close $list_file
puts "Port cells: $swapped set to revision B's, $kept already so, [llength $other] of another kind: $other"
puts "Port cells moved beside their pins: [llength $moved]: $moved"
