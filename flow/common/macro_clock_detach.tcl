# Macro clock pins off the clock net, before the tree

# The tree builder would give the macros a macro tree of their own, clocked
# well apart from the registers. Their clock pins are taken off here and
# get a branch of their own once the register tree stands.
set block [ord::get_db_block]
set ::macro_clock_pins {}

foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            continue
        }
        set net [$bterm getNet]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![[$inst getMaster] isBlock]} {
                continue
            }
            if {![string match $::env(MACRO_CLOCK_MASTERS) $master]} {
                continue
            }
            lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
            $iterm disconnect
        }
    }
}

if {![llength $::macro_clock_pins]} {
    utl::error FLW 931 "no macro clock pins match $::env(MACRO_CLOCK_MASTERS)"
}
puts "Macro clocks: [llength $::macro_clock_pins] pins taken off the clock net"
