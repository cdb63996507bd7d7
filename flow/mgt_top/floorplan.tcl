# Partitions, master SRAMs, channels and unit regions of mgt_top

source $::env(TOP_FLOW_DIR)/outline.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# Partitions
set lookups [instances_of mgt_lookup]
if {[llength $lookups] != 4} {
    error "floorplan.tcl: expected four mgt_lookup instances, found [llength $lookups]"
}
foreach name $lookups {
    if {![regexp {^u_lookup([0-3])$} $name -> p]} {
        error "floorplan.tcl: unexpected partition instance $name"
    }
    place_macro -macro_name $name -location [list [lindex $lookup_x $p] $lookup_y] -orientation R0
}

# Master SRAMs
# They stand in a row at the centre of the strip, flush with the north edge
# of the core. Every pin sits on the macro's west side, so ptr, rec0 and rec1
# face west into a pin channel, and the dense macro, which has 521 pins, is
# mirrored to face east into the open strip.
set sram_gap [expr {2 * $row_halo_x}]
set srams {}
foreach name [instances_of fakeram_256x64] {
    lappend srams $name R0
}
foreach name [instances_of fakeram7_64x256] {
    lappend srams $name MY
}
set order {u_master_ptr u_master_rec0 u_master_rec1 u_master_dense}
set ordered {}
foreach unit $order {
    foreach {name orient} $srams {
        if {[string match "*$unit.*" $name]} {
            lappend ordered $name $orient
        }
    }
}
if {[llength $ordered] != 8} {
    error "floorplan.tcl: expected the four master SRAMs, found [expr {[llength $ordered] / 2}]"
}

set row_width 0
foreach {name orient} $ordered {
    set master [[$block findInst $name] getMaster]
    set row_width [expr {$row_width + [$master getWidth] / double($dbu) + $sram_gap}]
}
set x [expr {($margin + $core_x1 - $row_width) / 2 + $sram_gap}]
set sram_bottom $core_y1
foreach {name orient} $ordered {
    set master [[$block findInst $name] getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    place_macro -macro_name $name -location [list $x [expr {$core_y1 - $height}]] -orientation $orient
    set sram_bottom [expr {min($sram_bottom, $core_y1 - $height)}]
    set x [expr {$x + $width + $sram_gap}]
}

foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Channels
# Placement is kept out of the channels between partitions and between the
# SRAMs. They hold no rows after the row halo either, and are for wires alone.
for {set p 0} {$p < 3} {incr p} {
    set x0 [expr {[lindex $lookup_x $p] + $lookup_width}]
    create_blockage -region [list $x0 $lookup_y [expr {$x0 + $channel}] $strip_y]
}
set previous {}
foreach {name orient} $ordered {
    set box [[$block findInst $name] getBBox]
    if {$previous ne ""} {
        set x0 [expr {[$previous xMax] / double($dbu)}]
        set x1 [expr {[$box xMin] / double($dbu)}]
        set y0 [expr {max([$previous yMin], [$box yMin]) / double($dbu)}]
        create_blockage -region [list $x0 $y0 $x1 $core_y1]
    }
    set previous $box
}

# Unit regions
# Each u_mask_out<p>, with the table-write and error-report registers of its
# pipe, keeps to a band above that pipe and under the SRAMs. The registers
# and link input keep to the west end of the strip, next to their pins. The
# placer keeps every other cell out of a region, so the west region takes
# only half the width of pipe 0 and leaves room for the buffers of mask 0. Registers carry their unit's name after synthesis, so they are
# found by name (with the database's escapes taken out), and the logic between
# them follows by connectivity.
proc add_region {name box patterns} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region {*}[lmap value $box { expr {round($value * $dbu)} }]
    set group [odb::dbGroup_create $region $name]
    set count 0
    foreach inst [$block getInsts] {
        if {[$inst isBlock]} continue
        set inst_name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                $group addInst $inst
                incr count
                break
            }
        }
    }
    if {$count == 0} {
        error "floorplan.tcl: region $name matches no instance"
    }
    puts "Region $name: $count instances in {$box}"
}

set band_top [expr {$sram_bottom - $row_halo_y}]
for {set p 0} {$p < 4} {incr p} {
    set x0 [lindex $lookup_x $p]
    add_region pipe$p [list $x0 $strip_y [expr {$x0 + $lookup_width}] $band_top] \
        [list "u_mask_out$p.*" "g_pipe\\\[$p\\\].*"]
}
add_region west [list $margin $band_top [expr {$margin + $lookup_width / 2}] $core_y1] \
    {u_regs.* u_link_in.* u_cfg_gate.* u_core_rst_sync.* u_cfg_rst_sync.*}
