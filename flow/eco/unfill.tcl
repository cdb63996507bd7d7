# Frozen routed database, made ready for the updated kit
# This session still reads the frozen database with the installed kit's
# cells. It removes the fill, swaps any banned cell for an allowed one and
# writes a DEF, which the ECO then reads with the updated kit alone.

read_db $::env(FROZEN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Fill
remove_fillers

# Banned cells
# A fractional drive becomes the x1 cell of the same function, and an SLVT
# sequential cell becomes its LVT twin. None is expected in the frozen
# logic, which was built with them on the don't-use list.
set banned {}
set banned_file [open $::env(KIT_BANNED)]
foreach line [split [read $banned_file] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} {
        dict set banned $line 1
    }
}
close $banned_file

set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $banned $name]} {
        continue
    }
    if {[regexp {^(.*)xp[0-9]+(_ASAP7_75t_.*)$} $name -> function suffix]} {
        set allowed ${function}x1$suffix
    } else {
        regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} allowed
    }
    set new_master [$db findMaster $allowed]
    if {$new_master eq "NULL" || [dict exists $banned $allowed]} {
        utl::error FLW 951 "no allowed cell for [$inst getName] ($name)"
    }
    $inst swapMaster $new_master
    incr swapped
}
puts "Banned instances swapped: $swapped"

write_def $::env(RESULTS_DIR)/5_eco_unfilled.def
