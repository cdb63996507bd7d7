# Scan chains by location
# The scan flops are shared out among the chains in strips from west to
# east. Each chain starts at the north end of its strip, runs south through
# the strip's west half and back north through its east half, so that both
# ends lie near the scan pins on the north edge. SDFH has only QN, so every
# stage inverts the shifted data.
#
# Optional settings, for a level whose scan ports are not all its own:
# SCAN_CHAIN_PORTS lists the indices of the scan_in/scan_out pairs to stitch
# (default every scan_in), SCAN_CHAIN_LIMIT the longest chain (default 700),
# and SCAN_CHAIN_EXCLUDE instance patterns kept out of every chain. A flop
# kept out gets its own D on SI, so it captures D in shift as well.

set block [ord::get_db_block]
set chain_limit 700
if {[info exists ::env(SCAN_CHAIN_LIMIT)]} {
    set chain_limit $::env(SCAN_CHAIN_LIMIT)
}
set excluded {}
if {[info exists ::env(SCAN_CHAIN_EXCLUDE)]} {
    set excluded $::env(SCAN_CHAIN_EXCLUDE)
}

proc scan_port {kind index} {
    set bterm [[ord::get_db_block] findBTerm "$kind\[$index\]"]
    if {$bterm eq "NULL"} {
        utl::error FLW 921 "no port $kind\[$index\]"
    }
    return $bterm
}

proc driven_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# A net left without loads loses its driver too, back to the tie cell.
proc remove_unloaded {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return
        }
        set driver [$iterm getInst]
    }
    odb::dbNet_destroy $net
    if {$driver ne "NULL"} {
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        foreach input $inputs {
            remove_unloaded $input
        }
    }
}

# Scan flops by place
set flops {}
set kept_out 0
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        set inst_name [string map {\\ {}} [$inst getName]]
        set match 0
        foreach pattern $excluded {
            if {[string match $pattern $inst_name]} {
                set match 1
                break
            }
        }
        if {$match} {
            [$inst findITerm SI] connect [[$inst findITerm D] getNet]
            incr kept_out
            continue
        }
        if {![$inst isPlaced]} {
            utl::error FLW 922 "[$inst getName] is not placed, so the chains can't follow placement"
        }
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
}

if {[llength $excluded]} {
    if {$kept_out == 0} {
        utl::error FLW 924 "SCAN_CHAIN_EXCLUDE matches no scan flop: $excluded"
    }
    puts "Scan: $kept_out flops kept out of the chains"
}

if {[info exists ::env(SCAN_CHAIN_PORTS)]} {
    set ports $::env(SCAN_CHAIN_PORTS)
} else {
    set ports {}
    while {[$block findBTerm "scan_in\[[llength $ports]\]"] ne "NULL"} {
        lappend ports [llength $ports]
    }
}
set chains [llength $ports]
set length [expr {int(ceil([llength $flops] / double($chains)))}]
if {$length > $chain_limit} {
    utl::error FLW 923 "[llength $flops] scan flops need chains of $length, over $chain_limit"
}

# Stitching
# The first chains take one flop more where the count doesn't divide, so
# chains differ by one flop at most.
set flops [lsort -integer -index 0 $flops]
set base [expr {[llength $flops] / $chains}]
set longer [expr {[llength $flops] % $chains}]
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set size [expr {$base + ($chain < $longer)}]
    set strip [lrange $flops $first [expr {$first + $size - 1}]]
    incr first $size
    set port [lindex $ports $chain]
    set half [expr {[llength $strip] / 2}]
    set south [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set north [lsort -integer -index 1 [lrange $strip $half end]]

    set input [scan_port scan_in $port]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$input getName]]
        $input connect $net
    }
    set position 0
    foreach flop [concat $south $north] {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $net
        set net [driven_net [$inst findITerm QN] scan_chain${port}_$position]
        incr position
    }

    set output [scan_port scan_out $port]
    set old [$output getNet]
    $output disconnect
    $output connect $net
    if {$old ne "NULL"} {
        remove_unloaded $old
    }
    puts "Scan: chain $port holds [llength $strip] flops"
}
