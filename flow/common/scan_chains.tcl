# Scan chains by location
# The scan flops are shared out among the chains in strips from west to
# east. Each chain starts at the north end of its strip, runs south through
# the strip's west half and back north through its east half, so that both
# ends lie near the scan pins on the north edge. SDFH has only QN, so every
# stage inverts the shifted data.

set block [ord::get_db_block]
set chain_limit 700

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
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        if {![$inst isPlaced]} {
            utl::error FLW 922 "[$inst getName] is not placed, so the chains can't follow placement"
        }
        lassign [$inst getLocation] x y
        lappend flops [list $x $y $inst]
    }
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
}
set length [expr {int(ceil([llength $flops] / double($chains)))}]
if {$length > $chain_limit} {
    utl::error FLW 923 "[llength $flops] scan flops need chains of $length, over $chain_limit"
}

# Stitching
set flops [lsort -integer -index 0 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set half [expr {[llength $strip] / 2}]
    set south [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set north [lsort -integer -index 1 [lrange $strip $half end]]

    set input [scan_port scan_in $chain]
    set net [$input getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$input getName]]
        $input connect $net
    }
    set position 0
    foreach flop [concat $south $north] {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $net
        set net [driven_net [$inst findITerm QN] scan_chain${chain}_$position]
        incr position
    }

    set output [scan_port scan_out $chain]
    set old [$output getNet]
    $output disconnect
    $output connect $net
    if {$old ne "NULL"} {
        remove_unloaded $old
    }
    puts "Scan: chain $chain holds [llength $strip] flops"
}
