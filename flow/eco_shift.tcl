# ============================================================================
# eco_shift.tcl
# Shift-mode hold and electrical edits for the ECO stage, on sign-off's
# parasitics
# ============================================================================

# OpenSTA times one mode a session, and the ECO stage times the functional
# mode. This session reads the routed database in shift mode with
# sign-off's parasitics at the slow, typical and fast corners, puts delay
# cells ahead of each register pin that holds by less than the margin, and
# writes them as 'delay PIN CELL' lines. It then repairs the drivers over
# their slew or capacitance limits in shift mode, where the scan enable
# tree is timed (pallene-5: fanout8654/X at 431 fF against 300 fF), and
# writes those as 'size INST CELL' and 'buffer NET CELL' lines. The ECO
# stage applies the lines ahead of its own repairs and routes them with
# the rest. Nothing here is written back to the database.
#
# The tree stage repairs shift hold on placement estimates with the same
# margin, and routing moved the scan links by up to 0.14 ns at the fast
# corner (pallene-4: 22 endpoints short by up to 0.094 ns at sign-off).

source [file dirname [info script]]/load.tcl
set_thread_count 4

# pallene-8: a link repaired to +0.05 ns here read -0.030 ns at sign-off
set margin     [expr {[info exists ::env(ECO_SHIFT_MARGIN)] ? $::env(ECO_SHIFT_MARGIN) : 0.1}]
set spef_dir   [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : ""}]
set database   [expr {[info exists ::env(ECO_SHIFT_DB)] ? $::env(ECO_SHIFT_DB) : "$build/6_route.odb"}]
set edits_file $build/7_eco_shift.txt
set shift_sdc  [file dirname $::env(SDC_FILE)]/shift.sdc
# A moved head latch's link takes several delay cells, a step a round
set rounds     24
# Share of the slew and capacitance limits kept free, as in the ECO stage
set electrical_margin 0.15

# Delay cells from the shortest up. A pin still short after the last one
# gets a second cell ahead of the first.
set delay_cells {sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

read_db $database
read_timing_views {slow typ fast}
read_wire_model
read_fitted_wire_rc {slow typ fast}
set ::clock_tree_built 1
read_sdc $shift_sdc
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
# The placement estimate comes first, and sign-off's parasitics replace it
# on every routed net, so that the nets that this session makes (clock
# fanout buffers, delay cells, electrical buffers) are timed with their
# wire. Pallene-11's session read those nets with no wire: the SPI
# registers' capture clock came about 0.07 ns early behind the ECO's clock
# fanout buffer eco_fanout_1611900, and spi_mosi to command[1] held by
# at least +0.100 ns here and by -0.052 ns at sign-off. Without sign-off's
# parasitics (a trial on a placed database), the estimate stands alone.
estimate_parasitics -placement
if {$spef_dir ne ""} {
    foreach {corner file} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
        read_spef -corner $corner $spef_dir/$file.spef
    }
}

# Names in the routed database: an electrical edit written for the ECO
# stage must name an instance or net that the stage finds there, not one
# that this session made
set routed_names [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    dict set routed_names "size [$inst getName]" 1
}
foreach net [[ord::get_db_block] getNets] {
    dict set routed_names "buffer [$net getName]" 1
}

# The functional session's clock leaf edits come first there, and move the
# registers' clock arrivals, so they are made here too before timing
source [file dirname [info script]]/clock_edits.tcl
source [file dirname [info script]]/electrical.tcl
source [file dirname [info script]]/scan_order.tcl
source [file dirname [info script]]/clock_sizing.tcl
lassign [buffer_clock_leaves] leaf_buffers fanout_buffers
puts "clock leaf buffers: $leaf_buffers, clock fanout buffers: $fanout_buffers (not written)"

# Tree buffers over the clock-net bound on sign-off's parasitics take a
# larger size (clock_sizing.tcl), here before any hold is judged, since
# they move the arrivals of every register below them. The swaps are
# written first, and the ECO stage makes them ahead of its own repairs.
set clock_swaps [size_slow_clock_drivers]
puts "clock drivers sized up on sign-off's parasitics: [llength $clock_swaps]"

# ----------------------------------------------------------------------------
# Chain head latches of the core clock
# ----------------------------------------------------------------------------

# Sign-off holds a chain head latch to the window of its clock's port
# registers (500 ps of the mean). The tree stage hangs each latch on its
# head flop's clock net, and on pallene-8 sign-off read
# scan_head_latch_1/GATE 1.04 ns after clk's mean at the slow corner,
# since its head flop, u_core.u_dd_update.symbol_prs_reg, sits at the end
# of three long clock wires. A latch of the core clock that lies outside
# half the window moves to the nearest leaf net whose registers arrive
# within latch_target of the mean at the slow and the fast corner, and
# beside that leaf's registers if it lies far from them; the hold repair
# below then delays its link to the head flop. The moves are written as
# 'move INST X Y' and 'clock PIN NET' lines. In shift mode the core clock's
# registers are clocked by the same tree as in the functional mode, so
# their arrivals are the functional ones; the receive and SPI registers,
# which the test multiplexers put on clk here, are left out of the mean.
set port_window  0.5
set latch_target 0.15
set latch_reach  600.0
set latch_near   40.0

# Clock pins of the flip-flops that clk reaches through buffers and
# clock gates, not through a test clock multiplexer
proc core_clock_sinks {} {
    set block [ord::get_db_block]
    set start [[$block findITerm u_pad_clk/p2c] getNet]
    set nets [list $start]
    set seen [dict create]
    set sinks {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_mux2* [$master getName]] || [$master getType] ne "CORE"} continue
            if {$pin eq "CLK" && [$inst findITerm Q] ne "NULL"} {
                lappend sinks $iterm
                continue
            }
            if {$pin in {A CLK}} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $sinks
}

# The timer's pin of a database pin, for the register clock pins and the
# head latches' gates. Names of bus-bit registers differ in their escapes
# between the database and the timer, so the pins are matched as objects.
set sta_pins [dict create]
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -quiet scan_head_latch_*/GATE]] {
    dict set sta_pins [sta::sta_to_db_pin $pin] $pin
}

proc sta_pin {iterm} {
    global sta_pins
    if {![dict exists $sta_pins $iterm]} {
        error "no timer pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [dict get $sta_pins $iterm]
}

proc pin_full_name {iterm} {
    return [get_full_name [sta_pin $iterm]]
}

proc late_of {iterm} {
    return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc early_of {iterm} {
    return [get_property [sta_pin $iterm] arrival_min_rise]
}

proc average {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / max(1, [llength $values])}]
}

proc iterm_centre {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# Moves the core clock's head latches that lie outside half the window;
# returns the moves as {clock PIN NET}
proc align_head_latches {routed_names} {
    global port_window latch_target latch_reach latch_near
    set block [ord::get_db_block]
    # A first query builds the timing graph, which a pin's arrival needs
    sta::worst_slack -max
    set sinks [core_clock_sinks]
    set late_mean  [average [lmap iterm $sinks {late_of $iterm}]]
    set early_mean [average [lmap iterm $sinks {early_of $iterm}]]
    puts [format "core clock registers: %d, mean arrival %.3f ns slow, %.3f ns fast" \
        [llength $sinks] $late_mean $early_mean]
    # Leaf nets of the core clock: driven by a buffer, registers only,
    # room for one more pin under the fanout limit of 8
    set by_net [dict create]
    foreach iterm $sinks {
        dict lappend by_net [[$iterm getNet] getName] $iterm
    }
    set leaves {}
    dict for {name pins} $by_net {
        set net [$block findNet $name]
        if {![dict exists $routed_names "buffer $name"]} continue
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } else {
                incr loads
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
        if {$loads != [llength $pins] || $loads >= 8} continue
        set off [expr {max(abs([average [lmap iterm $pins {late_of $iterm}]] - $late_mean),
                           abs([average [lmap iterm $pins {early_of $iterm}]] - $early_mean))}]
        lappend leaves [list $name $driver $off [lindex $pins 0]]
    }
    set moves {}
    set core_nets [dict keys $by_net]
    foreach latch [$block getInsts] {
        if {![string match scan_head_latch_* [$latch getName]]} continue
        set gate [$latch findITerm GATE]
        if {[$gate getNet] eq "NULL" || [[$gate getNet] getName] ni $core_nets} continue
        set off [expr {max(abs([late_of $gate] - $late_mean), abs([early_of $gate] - $early_mean))}]
        if {$off <= $port_window / 2} {
            puts [format "  %s/GATE %.3f ns from the mean: stays" [$latch getName] $off]
            continue
        }
        lassign [iterm_centre $gate] x y
        set best ""
        foreach leaf $leaves {
            lassign $leaf name driver leaf_off sink
            if {$leaf_off > $latch_target || $name eq [[$gate getNet] getName]} continue
            lassign [iterm_centre $driver] dx dy
            set distance [expr {(abs($dx - $x) + abs($dy - $y)) / 1000.0}]
            if {$distance > $latch_reach} continue
            if {$best eq "" || $distance < [lindex $best 1]} {
                set best [list $name $distance $leaf_off $sink]
            }
        }
        if {$best eq ""} {
            puts [format "  %s/GATE %.3f ns from the mean: no leaf net within %.0f um and %.2f ns" \
                [$latch getName] $off $latch_reach $latch_target]
            continue
        }
        lassign $best name distance leaf_off sink
        # A latch far from its new leaf moves beside the leaf's first
        # register, where the legalization of the ECO stage places it
        if {$distance > $latch_near} {
            set box [[$sink getInst] getBBox]
            set location [list [$box xMax] [$box yMin]]
            $latch setLocation {*}$location
            lappend moves [list move [$latch getName] [format %.3f [expr {[lindex $location 0] / 1000.0}]] \
                               [format %.3f [expr {[lindex $location 1] / 1000.0}]]]
        }
        set pin  [sta_pin $gate]
        set from [get_nets -of_objects $pin]
        set to   [get_nets -of_objects [sta_pin $sink]]
        puts [format "  %s/GATE %.3f ns from the mean: moved from %s to %s (%.0f um, %.3f ns from the mean)" \
            [$latch getName] $off [get_full_name $from] [get_full_name $to] $distance $leaf_off]
        disconnect_pin $from $pin
        connect_pin $to $pin
        lappend moves [list clock [get_full_name $pin] [get_full_name $to]]
        # One latch a leaf
        set leaves [lsearch -all -inline -not -index 0 $leaves $name]
    }
    return $moves
}

proc shift_summary {label} {
    set text [format "%-22s hold fast %7.3f, typ %7.3f, slow %7.3f ns; setup slow %7.3f ns" $label \
        [sta::worst_slack -min -corner fast] [sta::worst_slack -min -corner typ] \
        [sta::worst_slack -min -corner slow] [sta::worst_slack -max -corner slow]]
    puts $text
    return $text
}

# Endpoints below the margin at any corner, worst first. Ports are left
# to the tester's strobe and listed only.
proc short_pins {margin} {
    set short [dict create]
    foreach path [find_timing_paths -path_delay min -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        set name [get_full_name $pin]
        set slack [get_property $path slack]
        if {![dict exists $short $name] || $slack < [lindex [dict get $short $name] 1]} {
            dict set short $name [list $pin $slack]
        }
    }
    return [lsort -real -stride 2 -index {1 1} $short]
}

set before [shift_summary "shift before edits"]
foreach {name entry} [lrange [short_pins 0.0] 0 39] {
    puts [format "  %-60s %7.3f" $name [lindex $entry 1]]
}

# Routing moves the links by about a tenth of a nanosecond; a miss of a
# nanosecond means a database or a view that this session should not
# edit pin by pin
set worst [expr {min([sta::worst_slack -min -corner fast], [sta::worst_slack -min -corner typ], \
                     [sta::worst_slack -min -corner slow])}]
if {$worst < -1.0} {
    error "shift hold misses by [format %.3f $worst] ns before the edits: not edited pin by pin"
}

# The head latches move after that test, since a moved latch's link to its
# head flop then misses hold by up to the latch's offset, which the
# rounds below repair
set latch_moves [align_head_latches $routed_names]

# Slew and capacitance in shift mode first, since a stronger driver makes
# its scan links faster, and the delay cells below are sized for it
set electrical [repair_electrical $electrical_margin]

# Scan enable: scan_en may change at the clk edge in shift mode (input
# delay 0), while each register's clock arrives a tree's insertion later,
# so its SCE pin holds only if the scan enable's distribution is slower
# than that insertion at each corner. Repaired pin by pin, that took a
# delay cell on each of 499 SCE pins on pallene-17. Delay cells go once
# ahead of the whole distribution instead, at its pad, until every SCE
# pin holds by the margin at every corner, a cell a round; its setup has
# 30 ns to spare in shift mode (input delay 10 ns, period 40 ns). The tree
# stage judged the same delay on placement estimates (pallene-21: 3 cells,
# SCE hold +0.191 ns there), and sign-off's parasitics then read the clock
# tree 0.5 ns slower, so that 1,530 SCE pins took a cell here after all.
set scan_enable_cell  sg13g2_dlygate4sd3_1
set scan_enable_edits {}
proc scan_enable_hold {} {
    return [tcl::mathfunc::min {*}[lmap pin [get_pins */SCE] {get_property $pin slack_min}]]
}
set scan_enable_net [[[ord::get_db_block] findITerm u_pad_scan_en/p2c] getNet]
if {$scan_enable_net eq "NULL"} {
    error "the scan_en pad drives no net"
}
set scan_enable_name [$scan_enable_net getName]
set scan_enable_before [scan_enable_hold]
for {set round 0} {$round < 8} {incr round} {
    if {[scan_enable_hold] >= $margin} break
    insert_buffer -buffer_cell $scan_enable_cell -net $scan_enable_name \
        -buffer_name eco_scan_enable_$round
    # The net keeps its name on the loads' side, so that each line puts
    # its cell between the last one and the distribution, as here
    set net [[ord::get_db_block] findNet $scan_enable_name]
    if {$net eq "NULL" || ![string match eco_scan_enable_${round}* [[[$net getFirstOutput] getInst] getName]]} {
        error "$scan_enable_name is no longer driven by the delay cell just inserted"
    }
    lappend scan_enable_edits [list buffer $scan_enable_name $scan_enable_cell]
}
puts [format "scan enable: %d delay cells at the pad, SCE hold %.3f ns before, %.3f ns after" \
    [llength $scan_enable_edits] $scan_enable_before [scan_enable_hold]]

# cells: load pin -> list of delay instances, nearest the pin last
set chains [dict create]
set skipped [dict create]
set count 0
for {set round 0} {$round < $rounds} {incr round} {
    set short [short_pins $margin]
    set changed 0
    foreach {name entry} $short {
        lassign $entry pin slack
        if {[dict exists $skipped $name]} continue
        if {[string first / $name] < 0} {
            dict set skipped $name [list $slack "a port, left to the tester"]
            continue
        }
        if {[dict exists $chains $name]} {
            set last [lindex [dict get $chains $name] end]
            set master [get_property [get_cells $last] ref_name]
            set next [lsearch -exact $delay_cells $master]
            incr next
            if {$next < [llength $delay_cells]} {
                replace_cell $last [lindex $delay_cells $next]
                incr changed
                continue
            }
        }
        # The buffer's name gets a number appended: keep the one returned.
        # A pin that takes no buffer is listed.
        if {[catch {insert_delay $pin [lindex $delay_cells 0] eco_shift_$count} inserted]} {
            dict set skipped $name [list $slack "not editable: $inserted"]
            continue
        }
        set instance [get_full_name $inserted]
        dict lappend chains $name $instance
        incr count
        incr changed
    }
    puts "round $round: [expr {[llength $short] / 2}] endpoints below $margin ns, $changed edits"
    if {$changed == 0} break
}

set after [shift_summary "shift after edits"]


# A chain's first cell is inserted first, so that each later line puts its
# cell between the earlier ones and the pin, as here
set channel [open $edits_file w]
puts $channel "# Shift-mode hold edits written by flow/eco_shift.tcl (margin $margin ns)"
puts $channel "# $before"
puts $channel "# $after"
# The clock swaps and moves come first, then the electrical edits and the
# scan enable's delay cells, in the order of this session
foreach edit $clock_swaps {
    if {[dict exists $routed_names "size [lindex $edit 1]"]} {
        puts $channel [join $edit " "]
    } else {
        puts $channel "# [join $edit " "]: made on an object of this session, left to the ECO stage's own repair"
    }
}
foreach edit $latch_moves {
    puts $channel [join $edit " "]
}
foreach edit $electrical {
    if {[dict exists $routed_names "[lindex $edit 0] [lindex $edit 1]"]} {
        puts $channel [join $edit " "]
    } else {
        puts $channel "# [join $edit " "]: made on an object of this session, left to the ECO stage's own repair"
    }
}
foreach edit $scan_enable_edits {
    puts $channel [join $edit " "]
}
dict for {name instances} $chains {
    foreach instance $instances {
        puts $channel "delay $name [get_property [get_cells $instance] ref_name]"
    }
}
dict for {name entry} $skipped {
    lassign $entry slack reason
    puts $channel [format "# %s holds by %.3f ns: %s" $name $slack $reason]
}
close $channel

set left [short_pins 0.0]
puts "delay cells: $count on [dict size $chains] pins; endpoints still below 0: [expr {[llength $left] / 2}]"
foreach {name entry} [lrange $left 0 39] {
    puts [format "  %-60s %7.3f" $name [lindex $entry 1]]
}
