# Macro clock gates off the clock net, before the tree

# Each macro clock pin is driven by its own clock gate. The gates are taken
# off the clock net here, so that the tree builder leaves them out, and join
# the macros' own branch once the register tree stands, where each takes the
# place of the buffer beside its macro.
set block [ord::get_db_block]
set ::macro_clock_pins {}
set ::macro_clock_gates {}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            continue
        }
        set net [$bterm getNet]
        foreach iterm [$net getITerms] {
            set gate [$iterm getInst]
            if {![string match $::env(MACRO_CLOCK_GATE_MASTERS) [[$gate getMaster] getName]]} {
                continue
            }
            set output [output_iterm $gate]
            if {$output eq "" || [$output getNet] eq "NULL"} {
                continue
            }

            # A macro gate drives exactly one macro clock pin.
            set loads {}
            foreach load [[$output getNet] getITerms] {
                if {$load ne $output} {
                    lappend loads $load
                }
            }
            if {[llength $loads] != 1} {
                continue
            }
            set load [lindex $loads 0]
            set macro [$load getInst]
            if {![[$macro getMaster] isBlock]
                || ![string match $::env(MACRO_CLOCK_MASTERS) [[$macro getMaster] getName]]} {
                continue
            }
            lappend ::macro_clock_pins [list [$macro getName] [[$load getMTerm] getName] [$net getName]]
            lappend ::macro_clock_gates [list [$macro getName] [$gate getName] [[$iterm getMTerm] getName]]
            $iterm disconnect
        }
    }
}

if {![llength $::macro_clock_gates]} {
    utl::error FLW 951 "no macro clock gate matches $::env(MACRO_CLOCK_GATE_MASTERS)"
}
puts "Macro clocks: [llength $::macro_clock_gates] gates taken off the clock net"
