# ============================================================================
# route.tcl
# Spares, global routing, repair, antenna diodes and decap
# ============================================================================

# The routing stage runs in two sessions: this one ends with the global
# routes in 6_1_groute.odb, and droute.tcl routes the wires from there, so
# that a detailed route can be started again without the steps before it.

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/spares.tcl
set_thread_count 4

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set spare_pitch    200.0
set diode_cell     sg13g2_antennanp
set decap_cells    {sg13g2_decap_8 sg13g2_decap_4}
set decap_share    0.6
set decap_full_reach 400.0
set hold_margin    0.1

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

read_db $build/5_cts.odb
read_timing_views
read_wire_model

# The platform's layer RC reads global routes about 200 ps slow at the
# clock leaves, which made hold repair insert cells that extraction did not
# need. These values are fitted to sign-off's extraction of a routed
# database, per corner, in the wire RC correlation record.
set_layer_rc -corner slow -layer Metal2 -resistance 4.65172E-04 -capacitance 1.08853E-04
set_layer_rc -corner slow -layer Metal3 -resistance 4.44562E-04 -capacitance 1.64104E-04
set_layer_rc -corner slow -layer Metal4 -resistance 4.54362E-04 -capacitance 1.63166E-04
set_layer_rc -corner slow -layer Metal5 -resistance 4.83180E-04 -capacitance 2.03546E-04
set_layer_rc -corner fast -layer Metal2 -resistance 4.65172E-04 -capacitance 8.55276E-05
set_layer_rc -corner fast -layer Metal3 -resistance 4.44562E-04 -capacitance 1.28939E-04
set_layer_rc -corner fast -layer Metal4 -resistance 4.54362E-04 -capacitance 1.28202E-04
set_layer_rc -corner fast -layer Metal5 -resistance 4.83180E-04 -capacitance 1.59929E-04
foreach corner {slow fast} {
    foreach via {Via1 Via2 Via3 Via4} {
        set_layer_rc -corner $corner -via $via -resistance 1.5423E-02
    }
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc is_filler {master} {
    return [string match sg13g2_fill_* [$master getName]]
}

proc is_decap {master} {
    return [string match sg13g2_decap_* [$master getName]]
}

# Standard cells that carry logic: no fill, decap, diode or tie
proc logic_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        if {[string match sg13g2_tie* [$master getName]]} continue
        lappend cells $inst
    }
    return $cells
}

proc area_of_master {name} {
    set master [[ord::get_db] findMaster $name]
    return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc area_of {inst} {
    return [area_of_master [[$inst getMaster] getName]]
}

proc row_area {} {
    set area 0.0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set area [expr {$area + [microns [$box dx]] * [microns [$box dy]]}]
    }
    return $area
}

# Row area taken by each kind of standard cell
proc cell_areas {} {
    set areas [dict create logic 0.0 decap 0.0 fill 0.0 other 0.0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![string match CORE* [$master getType]]} continue
        if {[is_decap $master]} {
            dict set areas decap [expr {[dict get $areas decap] + [area_of $inst]}]
        } elseif {[is_filler $master]} {
            dict set areas fill [expr {[dict get $areas fill] + [area_of $inst]}]
        } else {
            dict set areas logic [expr {[dict get $areas logic] + [area_of $inst]}]
        }
    }
    return $areas
}


# ----------------------------------------------------------------------------
# Spare cell groups
# ----------------------------------------------------------------------------

# One group in each square of the pitch that holds cells, put at the cell
# nearest the square's centre. A pitch of 200 um keeps every cell within
# 141 um of a group centre, and the check below holds that to 150 um.
set logic [logic_cells]
set logic_area 0.0
foreach inst $logic {
    set logic_area [expr {$logic_area + [area_of $inst]}]
}

set squares [dict create]
foreach inst $logic {
    lassign [centre_of $inst] x y
    set key "[expr {int($x / $spare_pitch)}],[expr {int($y / $spare_pitch)}]"
    dict lappend squares $key [list $x $y]
}

set group_sites {}
dict for {key points} $squares {
    lassign [split $key ,] column row
    set centre_x [expr {($column + 0.5) * $spare_pitch}]
    set centre_y [expr {($row + 0.5) * $spare_pitch}]
    set best {}
    set best_distance 1e12
    foreach point $points {
        lassign $point x y
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {$distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    lappend group_sites $best
}

# Squares that macros cut leave their group off centre, so a cell that is
# still out of reach gets a group of its own, the farthest first. The goal
# leaves 10 um for legalization.
set centres [lmap inst $logic {centre_of $inst}]
while {1} {
    set farthest_point {}
    set farthest_distance 0.0
    foreach point $centres {
        lassign $point x y
        set nearest 1e12
        foreach site $group_sites {
            lassign $site sx sy
            set nearest [expr {min($nearest, hypot($x - $sx, $y - $sy))}]
        }
        if {$nearest > $farthest_distance} {
            set farthest_distance $nearest
            set farthest_point $point
        }
    }
    if {$farthest_distance <= $spare_reach - 10.0} break
    lappend group_sites $farthest_point
}


set spares {}
set index 0
foreach site $group_sites {
    lassign $site x y
    lappend spares {*}[add_spare_group spare_$index $x $y]
    incr index
}


# ----------------------------------------------------------------------------
# Antenna diodes at the pads
# ----------------------------------------------------------------------------

# The pad views carry no antenna data, so the router cannot see the gate
# behind an output pad's c2p pin. A diode goes beside each of those pins.
# The loads of an input pad are core gates, which the router checks and
# repairs as usual.
proc add_diode {name net x y} {
    global diode_cell
    set diode [new_instance $name $diode_cell $x $y]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $kept
}

set diodes 0
foreach inst [$block getInsts] {
    if {![string match PAD* [[$inst getMaster] getType]]} continue
    set iterm [$inst findITerm c2p]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set box [$iterm getBBox]
    add_diode [$inst getName]_diode [$iterm getNet] [microns [$box xMin]] [microns [$box yMin]]
    incr diodes
}
puts "spare groups: [llength $group_sites], pad diodes: $diodes"

# ----------------------------------------------------------------------------
# Antenna diodes at the SRAM inputs
# ----------------------------------------------------------------------------

# The router's antenna check counts a driver's diffusion as protection on
# every layer of the net, while the kit's deck, read strictly, counts a
# diffusion only from the layer that joins it to the gate. On pallene-14's
# GDS the strict antenna check found two SRAM input gates over the ratio
# limit from Metal3 up: u_tap0's A_ADDR[5] (router's figure at Metal3 161
# against 200, with the SRAM's own wiring on top) and one twiddle table
# address input; the SRAM views alone pass. A diode beside each SRAM input
# joins the gate on the lowest routed layer. Pins of one net on one macro
# within diode_share_reach of a pin that has a diode share it. Tied pins
# are left out, since a tie cell's own diffusion sits a few microns away,
# and so are clock pins, which belong to the tree.
set diode_share_reach 20.0
set sram_diodes 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set placed_on {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set tied 0
        foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {$tied} continue
        set box [$iterm getBBox]
        set x [microns [$box xMin]]
        set y [microns [$box yMin]]
        set shared 0
        foreach entry $placed_on {
            lassign $entry other_net other_x other_y
            if {$other_net eq $net && hypot($x - $other_x, $y - $other_y) <= $diode_share_reach} {
                set shared 1
                break
            }
        }
        if {$shared} continue
        add_diode [$inst getName]_diode_$sram_diodes $net $x $y
        lappend placed_on [list $net $x $y]
        incr sram_diodes
    }
}
puts "SRAM input diodes: $sram_diodes"

legalize
global_connect
check_placement -verbose

# Spare gates and ties are kept from repair once their supplies are joined.
# The flops stay free, so that they may still be sized or moved.
foreach inst $spares {
    if {![string match *dfrbpq* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}

# ----------------------------------------------------------------------------
# Spare coverage and area
# ----------------------------------------------------------------------------

set group_centres {}
foreach inst $spares {
    if {[string match *sg13g2_inv_2 [$inst getName]]} {
        lappend group_centres [centre_of $inst]
    }
}
set spare_area 0.0
foreach inst $spares {
    set spare_area [expr {$spare_area + [area_of $inst]}]
}

set farthest 0.0
foreach inst $logic {
    lassign [centre_of $inst] x y
    set nearest 1e12
    foreach centre $group_centres {
        lassign $centre sx sy
        set nearest [expr {min($nearest, hypot($x - $sx, $y - $sy))}]
    }
    set farthest [expr {max($farthest, $nearest)}]
}
set spare_share [expr {100.0 * $spare_area / $logic_area}]
puts [format "spare cells: %.0f um2, %.2f%% of cell area, farthest cell %.1f um from a group" \
    $spare_area $spare_share $farthest]
if {$farthest > $spare_reach} {
    error [format "a cell lies %.1f um from the nearest spare group" $farthest]
}

# ----------------------------------------------------------------------------
# Global routing
# ----------------------------------------------------------------------------

# Metal2 and Metal3 carry most pin access, so the global router leaves
# them more headroom than the layers above, which eases detailed routing
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

pin_access
global_route -congestion_report_file $build/6_route_congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_design
global_route -start_incremental
legalize
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
legalize
global_route -end_incremental

check_placement -verbose

# ----------------------------------------------------------------------------
# Antennas on the global routes
# ----------------------------------------------------------------------------

# Diodes go in before detailed routing, from the global routes, so that the
# wires are routed once. After detailed routing droute.tcl checks again and
# allows one more round: each round reruns the router's first passes.
# A diode goes on a net that the tree stage keeps from repair too, as in
# the ECO stage: with the chains ordered by clock leaf, a transmit data
# register's output also feeds a far scan input (core_tx_data[15] on a
# trial, where repair_antennas stopped with ODB-0373). Such nets are opened
# for the repair and closed again.
set kept_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 0
        lappend kept_nets $net
    }
}
repair_antennas $diode_cell -iterations 5 -ratio_margin 30
foreach net $kept_nets {
    $net setDoNotTouch 1
}
legalize
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Decap
# ----------------------------------------------------------------------------

# Decap goes in before detailed routing so that the router sees its Metal1.
# insert_decap stops with "bad optional access" in this release, so the
# placer fills every gap with decap and cells are then taken out again in
# row order until the set share of the free row area is left. That spreads
# the decap evenly and leaves room for antenna diodes. The placer fills a
# gap only in whole, and decap_8 is seven sites wide, so the ends of the
# gaps take fill cells, which go again at once.
set areas [cell_areas]
set free_area [expr {[row_area] - [dict get $areas logic]}]
filler_placement -prefix DECAP_ [concat $decap_cells {sg13g2_fill_2 sg13g2_fill_1}]

set decaps {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_filler $master]} {
        odb::dbInst_destroy $inst
    } elseif {[is_decap $master]} {
        lassign [$inst getLocation] x y
        lappend decaps [list $y $x $inst]
    }
}
set decaps [lsort -integer -index 0 [lsort -integer -index 1 $decaps]]

# The kit's density rules want 25% of Activ and of Metal1 in every window
# of 800 um, and the window at (400, 400) um holds the keep-out square,
# 31% of it, where no layer may go. Decap carries more of both than the
# fill cells that it replaces (Activ 44% against 37% of the row area,
# Metal1 50% against 23%), so within the reach of the square every decap
# stays. Pallene-5 left 85,514 um2 of fill cells in that window, which read
# 23.2% of Activ and 23.6% of Metal1 there.
set core [$block getCoreArea]
set square_x1 [expr {[$core xMin] + [dbu $decap_full_reach] + [dbu [expr {[microns [$core dx]] / 5.0}]]}]
set square_y1 [expr {[$core yMin] + [dbu $decap_full_reach] + [dbu [expr {[microns [$core dx]] / 5.0}]]}]
set near {}
set far {}
foreach entry $decaps {
    lassign $entry y x
    if {$x < $square_x1 && $y < $square_y1} {
        lappend near $entry
    } else {
        lappend far $entry
    }
}
set decaps $far
set near_area 0.0
foreach entry $near {
    set near_area [expr {$near_area + [area_of_master [[[lindex $entry 2] getMaster] getName]]}]
}
set placed_area [expr {[dict get [cell_areas] decap] - $near_area}]
set surplus [expr {max(0.0, 1.0 - ($decap_share * $free_area - $near_area) / $placed_area)}]
puts [format "decap kept whole within %.0f um of the keep-out square: %d cells, %.0f um2" \
    $decap_full_reach [llength $near] $near_area]
set share 0.0
foreach entry $decaps {
    set share [expr {$share + $surplus}]
    if {$share >= 1.0} {
        odb::dbInst_destroy [lindex $entry 2]
        set share [expr {$share - 1.0}]
    }
}
global_connect
check_placement -verbose

set areas [cell_areas]
set decap_fraction [expr {100.0 * [dict get $areas decap] / $free_area}]
puts [format "decap: %.0f um2 in %.0f um2 of free row area, %.1f%%" \
    [dict get $areas decap] $free_area $decap_fraction]
if {$decap_fraction < 50.0} {
    error [format "decap covers %.1f%% of the free row area" $decap_fraction]
}

# ----------------------------------------------------------------------------
# Report and checkpoint
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
set report [open $build/6_1_groute.rpt w]
foreach {label value} [list \
    "spare groups"                 [llength $group_sites] \
    "spare share of cell area %"   [format %.2f $spare_share] \
    "farthest cell from spares um" [format %.1f $farthest] \
    "decap share of free area %"   [format %.1f $decap_fraction] \
    "setup worst slack ns"         [format %.3f [sta::worst_slack -max]] \
    "hold worst slack ns"          [format %.3f [sta::worst_slack -min]] \
] {
    set text [format "%-32s %12s" $label $value]
    puts $text
    puts $report $text
}
close $report

write_db $build/6_1_groute.odb
