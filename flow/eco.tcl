# ============================================================================
# eco.tcl
# Timing ECO on the routed database
# ============================================================================

source [file dirname [info script]]/load.tcl
set_thread_count 4

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set eco_file       [expr {[info exists ::env(ECO_FILE)] ? $::env(ECO_FILE) : "eco/timing.txt"}]
set eco_repair     [expr {[info exists ::env(ECO_REPAIR)] ? $::env(ECO_REPAIR) : 1}]
set diode_cell     sg13g2_antennanp
set fill_cells     {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# The fast-corner target is +0.05 ns of hold in both modes, and the rest
# covers the new cells' nets, which this session reads with no wire
set hold_margin    0.1
# The stage's own timing read +0.001 ns of setup on pallene-6, and sign-off
# -0.073 ns on the same path (noise_floor[29] to symbol_floor_mantissa[0])
set setup_margin   0.1
# pallene-6: one round left one net, u_core.bist_addr[1], at a ratio of
# 314.5 against 200 on Metal2 behind a new hold cell, which sign-off's
# antenna check failed
set antenna_rounds 3
# Percent of the slew and capacitance limits kept free by repair_design
# and the driver pass. Rerouted nets read more load at sign-off than on
# the routed database: 9% on pallene-10 (place6060/X), 13.2% on pallene-13
# (u_dd_update.s1_r_imag[0], 273.5 to 309.7 fF)
set electrical_margin 15

# ----------------------------------------------------------------------------
# Database and extracted parasitics
# ----------------------------------------------------------------------------

read_db $build/6_route.odb
read_timing_views
read_wire_model
read_fitted_wire_rc
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# With both corners in one session the forwarded clock's latency mixes
# them, and the transmit outputs read 2 ns worse than at either corner.
# Sign-off judges them one corner at a time, so repair leaves them out.
set_false_path -to [get_ports {tx_data[*] tx_valid tx_sym}]

# Sign-off's own parasitics of the routed database, maximum RC at the slow
# corner and minimum RC at the fast one, where the stage was given them.
# The platform's extraction rules hold one nominal corner, which read 0.42
# ns more setup slack than sign-off on trial p16.
set spef_dir [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : ""}]
#
# A net that this stage makes or changes has no parasitics here, and the
# repairs read it with no wire (pallene-11: a buf_1 that the ECO's
# repair_design put on a 460 um net to u_est1's A_BIST_ADDR[7] read within
# its limit here, and 0.754 ns against 0.595 ns at sign-off). The shift
# session reads the placement estimate under the extracted parasitics for
# that reason, but this session cannot: with incremental global routing
# open, the estimator stops with EST-0104 (placement estimate) or the
# resizer crashes on the first inserted buffer (global-route estimate),
# both seen on pallene-11's routed database. The driver repair below keeps
# a margin instead, and the stage reports the pins over their limits on
# its own extraction of the result.
define_process_corner -ext_model_index 0 slow
define_process_corner -ext_model_index 0 fast
if {$spef_dir ne ""} {
    read_spef -corner slow $spef_dir/slow_1p08V_125C.spef
    read_spef -corner fast $spef_dir/fast_1p32V_m40C.spef
} else {
    # A trial without them: this extraction drops the routed patches of
    # every net, which the stage's own routing does not restore
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/7_eco_before.spef
    read_spef -corner slow $build/7_eco_before.spef
    read_spef -corner fast $build/7_eco_before.spef
}

proc timing_summary {label} {
    puts [format "%-16s setup slow %7.3f, fast %7.3f ns (TNS %9.3f)   hold fast %7.3f, slow %7.3f ns (TNS %9.3f)" \
        $label [sta::worst_slack -max -corner slow] [sta::worst_slack -max -corner fast] \
        [sta::total_negative_slack -max] [sta::worst_slack -min -corner fast] \
        [sta::worst_slack -min -corner slow] [sta::total_negative_slack -min]]
}
timing_summary "before"

# ----------------------------------------------------------------------------
# State before the edits
# ----------------------------------------------------------------------------

# Plain fill makes room for new cells. Decap stays where it is, since
# decap placed after routing breaks Metal1 spacing.
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
    }
}

set before [dict create]
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

source [file dirname [info script]]/clock_edits.tcl
source [file dirname [info script]]/electrical.tcl
source [file dirname [info script]]/spares.tcl
source [file dirname [info script]]/trim.tcl

# Cells of the clock network, held to the end of the stage
set clock_cells_before [clock_net_cells]
puts "clock nets: [dict size $clock_cells_before]"
proc check_clock_network {label} {
    global clock_cells_before masters_before
    set changes [clock_net_changes $clock_cells_before [clock_net_cells] $masters_before]
    foreach line [lrange $changes 0 29] {
        puts "  $line"
    }
    if {[llength $changes] > 0} {
        error "clock network changed $label: [llength $changes] differences"
    }
    puts "clock network $label: same cells on [dict size $clock_cells_before] nets"
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Edits from the ECO list
# ----------------------------------------------------------------------------

# One edit a line, with # for comments:
#   delay  PIN CELL     a delay cell ahead of a load pin (hold)
#   size   INST CELL    another drive strength (setup, slew)
#   buffer NET CELL     a buffer at the driver of a net (setup, slew)
#   diode  PIN          an antenna diode beside an input pin (antenna)
# The committed list comes first, then the shift-mode hold edits that
# flow/eco_shift.tcl wrote for this database, where it ran. A delay or
# buffer line on a clock net stops the stage, and so does a size line for
# a cell on a clock net other than a tree buffer taking another buffer
# size, since the clock network takes no other edit after routing.
set edits 0
proc apply_edits {path} {
    global edits diode_cell
    if {![file exists $path]} {
        return 0
    }
    set applied 0
    set channel [open $path]
    while {[gets $channel text] >= 0} {
        set text [string trim [lindex [split $text #] 0]]
        if {$text eq ""} continue
        lassign $text action object cell
        switch -- $action {
            delay {
                insert_delay [find_pin $object] $cell eco_delay_$edits
            }
            size {
                set inst [cell_named $object]
                if {[llength $inst] != 1} {
                    error "ECO line '$text' in $path: no such instance"
                }
                if {[clocked_cell [sta::sta_to_db_inst $inst]]
                        && !([string match sg13g2_buf_* [get_property $inst ref_name]]
                             && [string match sg13g2_buf_* $cell])} {
                    error "ECO line '$text' in $path: [get_property $inst ref_name] on a clock net"
                }
                if {![replace_cell $inst $cell]} {
                    error "ECO line '$text' in $path: no such cell"
                }
            }
            buffer {
                set net [net_named $object]
                if {[llength $net] != 1} {
                    error "ECO line '$text' in $path: no such net"
                }
                if {[on_clock_net [sta::sta_to_db_net $net]]} {
                    error "ECO line '$text' in $path: a clock net"
                }
                insert_buffer -buffer_cell $cell -net $net -buffer_name eco_buffer_$edits
            }
            diode {
                set pin [sta::sta_to_db_pin [find_pin $object]]
                set net [$pin getNet]
                if {$net eq "NULL" || [on_clock_net $net]} {
                    error "ECO line '$text' in $path: no signal net at the pin"
                }
                set box [$pin getBBox]
                set kept [$net isDoNotTouch]
                $net setDoNotTouch 0
                set diode [new_instance eco_diode_$edits $diode_cell [microns [$box xMin]] [microns [$box yMin]]]
                [$diode findITerm A] connect $net
                $net setDoNotTouch $kept
            }
            default {
                error "unknown ECO action '$action' in $path"
            }
        }
        incr edits
        incr applied
    }
    close $channel
    puts "edits from $path: $applied"
    return $applied
}
set shift_edits_file $build/7_eco_shift.txt
set list_edits  [apply_edits $eco_file]
set shift_edits [apply_edits $shift_edits_file]

# Registers keep their size from here on. A stronger scan flop launches
# the next scan data pin earlier, and the shift session sized its hold
# cells for the flops as they were: pallene-6's repair took
# u_core.u_dd_update.s3_select[3]_reg from sdfrbpq_1 to _2, and shift hold
# on its link to s1_load_reg/SCD fell from +0.050 to -0.157 ns at the fast
# corner. A new size would also have the clock net at the register's clock
# pin rerouted. Every register cell is barred, since repair_design swaps a
# register whose cell is barred for one that is not (four sdfrbpq_2 to _1
# under the 1.0 ns data-net bound, on a trial on pallene-28's routed
# database), and the registers are not kept as instances, since
# repair_design stops on a kept load pin (RSZ-3006, pallene-8's first ECO
# run). A register's output net may still take a buffer.
set register_cells {sg13g2_dfrbp* sg13g2_sdf* sg13g2_dlh* sg13g2_dll*}
set_dont_use $register_cells
puts "register cells barred from repair: [lsort -unique [lmap cell [get_lib_cells $register_cells] {get_name $cell}]]"

# What is left is repaired: slew, capacitance and fanout first, since
# routing detours add load that placement did not see, then setup and
# hold. repair_design judges every net on its own placement estimate, not
# on the extracted parasitics (on pallene-11's routed database it left
# 14 outputs over 300 fF at the slow corner, which its estimate read at
# about half that), so it serves for fanout. The driver pass that follows reads the timer, on sign-off's
# parasitics for every routed net, and gives each driver of a pin over
# its limit, or within the margin of it, a stronger cell or a buffer
# (pallene-11: u_dd_update.s1_send_reg/Q at 300 fF here and 303.8 fF at
# sign-off, behind the scan flop whose size may not change).
#
# Hold cells in excess go first, on the parasitics as read (pallene-8: the
# setup miss of -0.084 ns at sign-off ran through seven hold cells in a
# row). Setup repair keeps its buffers: on pallene-8 it took out the
# buffer that the driver repair had put behind the twiddle table's
# A_DOUT[19], which sign-off then read at 66.8 fF against 64 fF. The
# margins on slew and capacitance allow for the rerouted nets, which read
# up to 9% more load at sign-off (place6060/X, 326 fF against 300 fF).
set electrical_edits 0
set delay_restored 0
set trimmed {}
set trimmed_nets {}
if {$eco_repair} {
    lassign [trim_hold_cells $hold_margin {slow fast}] trimmed trimmed_nets
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
    set electrical_edits [llength [repair_electrical [expr {$electrical_margin / 100.0}]]]
    # Delay cells keep their masters through setup repair. This session
    # times the functional mode alone, and a delay cell may stand for
    # shift-mode hold: on pallene-11 and on a trial of its routed
    # database, setup repair swapped hold11527, the last of four delay
    # cells between the spi_mosi pad and the SPI registers, from
    # sg13g2_dlygate4sd3_1 to sg13g2_buf_1, since the functional setup of
    # spi_mosi to held_addr[0] read +0.09 ns, inside the setup margin, and
    # shift hold to command[1] then read -0.050 ns at sign-off. A delay
    # cell that setup repair has changed gets its master back here.
    set delay_masters [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_dlygate* $master] || [regexp {^(hold|eco_shift_|eco_delay_)} [$inst getName]]} {
            dict set delay_masters [$inst getName] $master
        }
    }
    repair_timing -setup -repair_tns 100 -setup_margin $setup_margin -skip_buffer_removal
    set delay_restored 0
    dict for {name master} $delay_masters {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "delay cell $name was removed by setup repair"
        }
        if {[[$inst getMaster] getName] ne $master} {
            puts "delay cell $name: [[$inst getMaster] getName] back to $master"
            $inst swapMaster [[ord::get_db] findMaster $master]
            incr delay_restored
        }
    }
    timing_summary "setup repair"
    repair_timing -hold -hold_margin $hold_margin
}

# ----------------------------------------------------------------------------
# Spare groups for new cells out of reach
# ----------------------------------------------------------------------------

# The routing stage puts the spare groups within reach of every logic cell
# that it has then, and adds the pads' antenna diodes after them, and the
# edits above add more cells: pallene-5 left 4 cells up to 224.6 um from a
# spare cell against 150 um. A cell beyond reach, farthest first, gets a
# group of its own where it stands; legalization moves both.
set spare_points {}
set checked_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]]} {
        # One point a group, at its inverter
        if {[string match *_sg13g2_inv_2 [$inst getName]]} {
            lappend spare_points [centre_of $inst]
        }
    } elseif {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER"
              && ![string match sg13g2_decap_* [$master getName]]} {
        lappend checked_cells [centre_of $inst]
    }
}
if {[llength $spare_points] == 0} {
    error "no spare groups in the routed database"
}
# Distance of each cell to its nearest group, kept up to date as groups
# are added
set nearest {}
foreach point $checked_cells {
    lassign $point x y
    set best 1e12
    foreach site $spare_points {
        lassign $site sx sy
        set best [expr {min($best, hypot($x - $sx, $y - $sy))}]
    }
    lappend nearest $best
}
set eco_spare_groups 0
while {1} {
    set far_index -1
    set far_distance 0.0
    set index 0
    foreach distance $nearest {
        if {$distance > $far_distance} {
            set far_distance $distance
            set far_index $index
        }
        incr index
    }
    if {$far_distance <= $spare_reach - 10.0} break
    lassign [lindex $checked_cells $far_index] gx gy
    add_spare_group spare_eco$eco_spare_groups $gx $gy
    incr eco_spare_groups
    set updated {}
    foreach point $checked_cells distance $nearest {
        lassign $point x y
        lappend updated [expr {min($distance, hypot($x - $gx, $y - $gy))}]
    }
    set nearest $updated
}
puts "spare groups added beside cells out of reach: $eco_spare_groups"

# ----------------------------------------------------------------------------
# Legalization of new and changed cells only
# ----------------------------------------------------------------------------

# Decap leaves gaps of one decap_8 or less, too narrow for a new or
# upsized cell with every other cell locked. Decap within a few rows
# of each new, resized or moved cell is removed to make room.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend changed [$inst getBBox]
        continue
    }
    lassign [dict get $before $name] x y master
    lassign [$inst getLocation] new_x new_y
    if {$master ne [[$inst getMaster] getName] || $x != $new_x || $y != $new_y} {
        lappend changed [$inst getBBox]
    }
}
set reach_x [dbu 20.0]
set reach_y [dbu 8.0]
set decap_removed 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    foreach near $changed {
        if {[$box xMax] > [$near xMin] - $reach_x && [$box xMin] < [$near xMax] + $reach_x &&
            [$box yMax] > [$near yMin] - $reach_y && [$box yMin] < [$near yMax] + $reach_y} {
            odb::dbInst_destroy $inst
            incr decap_removed
            break
        }
    }
}
puts "decap cells removed beside changed cells: $decap_removed"

# ----------------------------------------------------------------------------
# Antenna diodes on the nets that this stage makes
# ----------------------------------------------------------------------------

# The routing stage put a diode beside each SRAM signal input, since the
# router counts a driver's diffusion as protection on every layer and the
# kit's deck, read strictly, counts it only from the layer that joins it
# (strict antenna check). This stage's delay cells make new nets to their
# inputs: on run pallene-17 the strict check found one shift-mode delay
# cell's input over the limit from Metal3 up. A diode goes beside the
# input of each delay cell of this stage whose input net spans more than
# diode_span, unless one lies within diode_share_reach on its net.
set diode_share_reach 20.0
set diode_span        100.0
set eco_diodes 0
proc pin_xy {iterm} {
    set box [$iterm getBBox]
    return [list [microns [$box xMin]] [microns [$box yMin]]]
}
proc has_diode_near {net x y} {
    global diode_cell diode_share_reach
    foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] ne $diode_cell} continue
        lassign [pin_xy $other] ox oy
        if {hypot($x - $ox, $y - $oy) <= $diode_share_reach} {
            return 1
        }
    }
    return 0
}
# A net that the tree stage keeps from repair is opened for the diode
proc eco_diode {name net x y} {
    global diode_cell
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [[new_instance $name $diode_cell $x $y] findITerm A] connect $net
    $net setDoNotTouch $kept
}
foreach inst [$block getInsts] {
    # Delay cells ahead of a pin, and those ahead of the scan enable's
    # distribution, which the edit list puts in as buffers
    if {![string match eco_delay_* [$inst getName]] && !([string match eco_buffer_* [$inst getName]]
            && [string match sg13g2_dlygate* [[$inst getMaster] getName]])} continue
    set input [$inst findITerm A]
    set net [$input getNet]
    if {$net eq "NULL"} continue
    set box [$net getTermBBox]
    if {[microns [expr {[$box dx] + [$box dy]}]] <= $diode_span} continue
    lassign [pin_xy $input] x y
    if {[has_diode_near $net $x $y]} continue
    eco_diode [$inst getName]_diode $net $x $y
    incr eco_diodes
}
global_connect
puts "antenna diodes of this stage: $eco_diodes"

# Resized tree buffers
set clock_resized {}
dict for {name _} [clock_network] {
    foreach iterm [[$block findNet $name] getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $before [$inst getName]]
                && [lindex [dict get $before [$inst getName]] 2] ne [[$inst getMaster] getName]} {
            lappend clock_resized $inst
        }
    }
}
set clock_resized [lsort -unique $clock_resized]

# Every cell that this stage left as it was stays where it is. A resized
# tree buffer stays too, since it may change only in size after routing,
# and the cells that its larger outline overlaps move in its place: on a
# trial on pallene-28's routed database the legalizer otherwise moved
# three of six resized tree buffers, by up to 33 um.
set held [lmap inst $clock_resized {$inst getBBox}]
set unchanged {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    lassign [dict get $before $name] x y master
    lassign [$inst getLocation] new_x new_y
    if {$x != $new_x || $y != $new_y || [$inst getPlacementStatus] ne "PLACED"} continue
    if {$inst ni $clock_resized} {
        if {$master ne [[$inst getMaster] getName]} continue
        set box [$inst getBBox]
        set overlaps 0
        foreach near $held {
            if {[$box xMax] > [$near xMin] && [$box xMin] < [$near xMax]
                    && [$box yMax] > [$near yMin] && [$box yMin] < [$near yMax]} {
                set overlaps 1
            }
        }
        if {$overlaps} continue
    }
    $inst setPlacementStatus LOCKED
    lappend unchanged $inst
}
legalize
foreach inst $unchanged {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
check_clock_network "after the edits"

foreach inst $clock_resized {
    lassign [dict get $before [$inst getName]] x y master
    if {[list $x $y] ne [$inst getLocation]} {
        error "tree buffer [$inst getName] moved by legalization after its resize"
    }
}
puts "tree buffers resized in place: [llength $clock_resized]"

# ----------------------------------------------------------------------------
# Wires of the touched nets
# ----------------------------------------------------------------------------

# A cell of the clock network beside a resized tree buffer may have made
# room for it, and is listed
set touched [dict create]
set clock_moved {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] x y master
        lassign [$inst getLocation] new_x new_y
        if {$x == $new_x && $y == $new_y && $master eq [[$inst getMaster] getName]} continue
        if {($x != $new_x || $y != $new_y) && [clocked_cell $inst]} {
            lappend clock_moved [format "%s (%.2f um)" $name [microns [expr {abs($new_x - $x) + abs($new_y - $y)}]]]
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
# Nets that took the loads of removed hold cells
foreach name $trimmed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "nets rerouted: [dict size $touched]"
puts "clock cells moved by legalization: [llength $clock_moved]"
foreach line [lrange $clock_moved 0 29] {
    puts "  $line"
}

global_route -end_incremental

# ----------------------------------------------------------------------------
# Detailed routing, antennas and fill
# ----------------------------------------------------------------------------

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set route_arguments [list \
    -output_drc $build/7_eco_drc.rpt \
    -verbose    1]

detailed_route {*}$route_arguments

# Rerouted long nets can break the antenna rules again. A diode goes on a
# net that the tree stage keeps from repair too (pallene-8's first round
# found core_tx_valid among 10 nets, and repair_antennas stopped with
# ODB-0373 on it): such nets are opened for the rounds and closed again.
set kept_nets {}
foreach net [$block getNets] {
    if {[$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 0
        lappend kept_nets $net
    }
}
for {set round 0} {$round < $antenna_rounds} {incr round} {
    if {[check_antennas] == 0} break
    repair_antennas $diode_cell -iterations 1 -ratio_margin 30
    detailed_route {*}$route_arguments
}
foreach net $kept_nets {
    $net setDoNotTouch 1
}
set antenna_nets [check_antennas -report_file $build/7_eco_antennas.rpt]

filler_placement $fill_cells
global_connect
check_placement -verbose
check_clock_network "after routing"

# ----------------------------------------------------------------------------
# Checkpoint and report
# ----------------------------------------------------------------------------

# Extraction drops the router's patches from the wires, so the database is
# written first: pallene-5, written after it, carried 9,727 minimum-area
# markers on Metal2 to Metal4 into sign-off's routing check.
write_db $build/7_eco.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/7_eco.spef
read_spef -corner slow $build/7_eco.spef
read_spef -corner fast $build/7_eco.spef
timing_summary "after"
# Pins over their limits, and within the margin of them, on the stage's
# own extraction of its result, for the report
set electrical_over   [llength [electrical_violators]]
set electrical_within [llength [electrical_violators [expr {$electrical_margin / 100.0}]]]
puts "after: $electrical_over pins over a slew or capacitance limit, $electrical_within within $electrical_margin% of one (pads included)"

set report [open $build/7_eco.rpt w]
puts $report [format "%-24s %10d" "edits from list" $list_edits]
puts $report [format "%-24s %10d" "shift mode edits" $shift_edits]
puts $report [format "%-24s %10d" "electrical edits" $electrical_edits]
puts $report [format "%-24s %10d" "hold cells removed" [llength $trimmed]]
puts $report [format "%-24s %10d" "delay cells restored" $delay_restored]
puts $report [format "%-24s %10d" "spare groups added" $eco_spare_groups]
puts $report [format "%-24s %10d" "tree buffers resized" [llength $clock_resized]]
puts $report [format "%-24s %10d" "clock cells moved" [llength $clock_moved]]
puts $report [format "%-24s %10d" "nets rerouted" [dict size $touched]]
puts $report [format "%-24s %10d" "antenna nets" $antenna_nets]
puts $report [format "%-24s %10d" "pins over a limit" $electrical_over]
puts $report [format "%-24s %10d" "pins within margin" $electrical_within]
puts $report [format "%-24s %10.3f ns" "setup worst slack" [sta::worst_slack -max]]
puts $report [format "%-24s %10.3f ns" "hold worst slack" [sta::worst_slack -min]]
close $report
