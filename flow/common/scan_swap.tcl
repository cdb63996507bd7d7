# Scan flops
# The kit's scan_replace crashes on ASAP7, so each flop is swapped for its
# scan twin here (DFFHQNxN to SDFHxN, DFFLQNxN to SDFLxN). The twin keeps
# D, CLK and QN and adds SE, which goes to scan_en now, and SI, which is
# joined to a chain after the first global placement.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {^DFF([HL])QN(x[0-9])} $name {SDF\1\2} twin]} {
        continue
    }
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
        utl::error FLW 901 "no scan twin $twin for [$inst getName]"
    }

    # The twin has two pins more, which swapMaster refuses, so the flop is
    # built again under its own name on the same nets.
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}

set plain {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
        lappend plain [$inst getName]
    }
}
if {[llength $plain]} {
    utl::error FLW 902 "flops without a scan twin: [lrange $plain 0 9]"
}
puts "Scan: $swapped flops swapped for scan flops"
