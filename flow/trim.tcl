# ============================================================================
# trim.tcl
# Hold delay cells that the parasitics show to be in excess
# ============================================================================

# The routing stage repairs hold on global-route estimates, which read the
# long clock wires slower than extraction does. On pallene-8, 567 hold
# cells went in there, and sign-off's parasitics then showed many of them
# in excess: hold11856, one of seven in a row ahead of
# u_core.u_dd_update.symbol_floor_mantissa[0]_reg/D, held by +0.675 ns at
# the fast corner while the same path missed setup by 0.084 ns at the slow
# one. This pass removes such cells, one at a time on the session's
# updated timing, while every path through the cell keeps the hold margin
# at every corner that the session has loaded.
#
# The session times the functional mode only. A cell is taken only where
# each path through it starts and ends at a flip-flop of the core clock,
# clocked from clk in both modes by the same tree: there the shift mode's
# hold checks equal the functional ones, with the same hold uncertainty
# and derates. Cells on paths from or to ports, macros, the rx_clk and
# spi_sck registers (clocked through the test multiplexers in shift
# mode), or a scan data or enable pin are left alone.

# Clock pins of the flip-flops whose only clock is clk
proc core_clock_flops {} {
    set flops [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
        if {$clocks eq "clk"} {
            dict set flops [get_full_name [get_cells -of_objects $pin]] 1
        }
    }
    return $flops
}

# A cell whose paths all run between core clock flip-flops' Q and D pins
proc between_core_flops {name flops} {
    foreach pin [get_fanout -from [get_pins $name/X] -endpoints_only -flat] {
        if {[get_property $pin lib_pin_name] ne "D"} {
            return 0
        }
        if {![dict exists $flops [get_full_name [get_cells -of_objects $pin]]]} {
            return 0
        }
    }
    foreach pin [get_fanin -to [get_pins $name/A] -startpoints_only -flat] {
        if {[get_property $pin lib_pin_name] ne "CLK"} {
            return 0
        }
        if {![dict exists $flops [get_full_name [get_cells -of_objects $pin]]]} {
            return 0
        }
    }
    return 1
}

# Hold slack left at each loaded corner if the cell were taken out: the
# worst hold path through its output at that corner, less the cell's own
# delay on that path. Returns the least over the corners, or "" where no
# path runs through the cell.
proc slack_without {name corners} {
    set least ""
    foreach corner $corners {
        set ends [find_timing_paths -through [get_pins $name/X] -path_delay min -corner $corner]
        if {[llength $ends] == 0} {
            return ""
        }
        set end [lindex $ends 0]
        set arrival [dict create]
        foreach point [get_property $end points] {
            dict set arrival [get_full_name [get_property $point pin]] [get_property $point arrival]
        }
        if {![dict exists $arrival $name/A] || ![dict exists $arrival $name/X]} {
            return ""
        }
        set left [expr {[get_property $end slack] - ([dict get $arrival $name/X] - [dict get $arrival $name/A])}]
        if {$least eq "" || $left < $least} {
            set least $left
        }
    }
    return $least
}

# Removes excess hold cells, the ones on the worst setup paths first.
# Returns the names of the removed cells and of the nets that took their
# loads, whose wires must be routed again.
proc trim_hold_cells {margin corners {pattern hold*}} {
    set flops [core_clock_flops]
    set candidates {}
    foreach inst [get_cells -quiet $pattern] {
        set name [get_full_name $inst]
        if {![string match sg13g2_dlygate* [get_property [get_lib_cells -of_objects $inst] name]]} continue
        set db_inst [sta::sta_to_db_inst $inst]
        if {[$db_inst isDoNotTouch]} continue
        lappend candidates [list $name [get_property [get_pins $name/X] slack_max]]
    }
    set candidates [lsort -real -index 1 $candidates]
    set removed {}
    set joined {}
    set skipped_paths 0
    foreach entry $candidates {
        lassign $entry name
        set left [slack_without $name $corners]
        if {$left eq "" || $left < $margin} continue
        if {![between_core_flops $name $flops]} {
            incr skipped_paths
            continue
        }
        # The cell's loads move to its input net. remove_buffers refuses
        # the delay cells (RSZ-0097), so the netlist is edited directly,
        # through the timer's own commands.
        set in_net  [get_nets -of_objects [get_pins $name/A]]
        set out_net [get_nets -of_objects [get_pins $name/X]]
        set loads {}
        foreach pin [get_pins -of_objects $out_net] {
            if {[get_full_name $pin] ne "$name/X"} {
                lappend loads $pin
            }
        }
        disconnect_pin $in_net [get_pins $name/A]
        foreach pin $loads {
            disconnect_pin $out_net $pin
            connect_pin $in_net $pin
        }
        delete_instance [get_cells $name]
        delete_net $out_net
        lappend joined [[sta::sta_to_db_net $in_net] getName]
        lappend removed $name
    }
    puts "hold cells: [llength $candidates] checked, [llength $removed] removed in excess, $skipped_paths kept for paths beyond the core clock's flip-flops"
    return [list $removed $joined]
}
