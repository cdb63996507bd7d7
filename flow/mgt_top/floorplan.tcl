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
# They stand in a row flush with the north and east edges of the core, with
# every pin side facing west: the dense macro first, into the open strip
# where the table controller sits, then ptr, rec0 and rec1, each with a pin
# channel on its west side. A macro blocks M1 to M4 over most of the strip's
# height, so the row is kept out of the middle of the strip, where the link
# status, table-write and register buses to the east pipes all cross. In the
# middle the row left about 1,070 tracks for some 1,400 nets.
set sram_gap [expr {2 * $row_halo_x}]
set order {u_master_dense u_master_ptr u_master_rec0 u_master_rec1}
set ordered {}
foreach unit $order {
    foreach name [concat [instances_of fakeram_256x64] [instances_of fakeram7_64x256]] {
        if {[string match "*$unit.*" $name]} {
            lappend ordered $name
        }
    }
}
if {[llength $ordered] != 4} {
    error "floorplan.tcl: expected the four master SRAMs, found [llength $ordered]"
}

# place_macro moves each macro to the nearest M4 track for its pins, which
# can put its top edge outside the core. The bottom edge is therefore taken
# down to a track first.
set m4_pitch 0.048
set x $core_x1
set sram_bottom $core_y1
foreach name [lreverse $ordered] {
    set master [[$block findInst $name] getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set x [expr {floor(($x - $width) / $site_width + 1e-6) * $site_width}]
    set y [expr {floor(($core_y1 - $height) / $m4_pitch + 1e-6) * $m4_pitch}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    set sram_bottom [expr {min($sram_bottom, $y)}]
    set x [expr {$x - $sram_gap}]
}

foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Channels
# Placement is kept out of the channels between partitions and between the
# SRAMs. They hold no rows after the row halo either, and are for wires
# alone. The dense macro's 521 pins face the open strip, where the
# controller's cells crowd up to them, so a soft blockage beyond its row halo
# keeps the global placer back by one more channel width. It is soft because
# the rows and their end cells run up to the halo.
for {set p 0} {$p < 3} {incr p} {
    set x0 [expr {[lindex $lookup_x $p] + $lookup_width}]
    create_blockage -region [list $x0 $lookup_y [expr {$x0 + $channel}] $strip_y]
}
set previous {}
foreach name $ordered {
    set box [[$block findInst $name] getBBox]
    set x1 [expr {[$box xMin] / double($dbu)}]
    if {$previous ne ""} {
        set x0 [expr {[$previous xMax] / double($dbu)}]
        set y0 [expr {max([$previous yMin], [$box yMin]) / double($dbu)}]
        create_blockage -region [list $x0 $y0 $x1 $core_y1]
    } else {
        set x1 [expr {$x1 - $row_halo_x}]
        set y0 [expr {[$box yMin] / double($dbu) - $row_halo_y}]
        create_blockage -soft -region [list [expr {$x1 - 2 * $sram_gap}] $y0 $x1 $core_y1]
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

    # A gate whose outputs feed only the region's cells joins it too. The
    # placer would otherwise push the link AND of every mask bit out of the
    # region, into the 5 um gap between two bands.
    set members [dict create]
    foreach inst [$group getInsts] {
        dict set members [$inst getName] 1
    }
    set gates 0
    foreach inst [$group getInsts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach driver [[$iterm getNet] getITerms] {
                if {![$driver isOutputSignal]} continue
                set gate [$driver getInst]
                if {[dict exists $members [$gate getName]] || [$gate getGroup] ne "NULL"
                    || [[$gate getMaster] isBlock] || [[$gate getMaster] isSequential]} continue
                set inside 1
                foreach output [$gate getITerms] {
                    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                    if {[llength [[$output getNet] getBTerms]]} {
                        set inside 0
                    }
                    foreach load [[$output getNet] getITerms] {
                        if {[$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} {
                            set inside 0
                        }
                    }
                }
                if {$inside} {
                    $group addInst $gate
                    dict set members [$gate getName] 1
                    incr gates
                }
            }
        }
    }
    puts "Region $name: $count instances and $gates gates in {$box}"
}

set band_top [expr {$sram_bottom - $row_halo_y}]
for {set p 0} {$p < 4} {incr p} {
    set x0 [lindex $lookup_x $p]
    add_region pipe$p [list $x0 $strip_y [expr {$x0 + $lookup_width}] $band_top] \
        [list "u_mask_out$p.*" "g_pipe\\\[$p\\\].*"]
}
add_region west [list $margin $band_top [expr {$margin + $lookup_width / 2}] $core_y1] \
    {u_regs.* u_link_in.* u_cfg_gate.* u_core_rst_sync.* u_cfg_rst_sync.*}
