# ============================================================================
# clock_edits.tcl
# Clock leaf edits of the tree stage and of the ECO stage's shift and
# functional sessions
# ============================================================================

# A pin by the name that get_full_name gives. A register named after a bus
# bit holds brackets that a pattern would read, and a macro's bus pin takes
# them as its index, so the escaped name is tried first.
proc find_pin {name} {
    set pin [get_pins -quiet [string map {\[ \\\[ \] \\\]} $name]]
    if {[llength $pin] != 1} {
        set pin [get_pins -quiet $name]
    }
    if {[llength $pin] != 1} {
        error "pin $name not found"
    }
    return $pin
}

# A delay cell ahead of one load pin. The tree stage keeps repair off the
# transmit pads' nets, and a register that drives a pad's delay chain may
# also feed the next scan flop, whose pin still needs its hold cell: the
# net is opened for this one insertion, which leaves the pad's path as it
# was, and closed again.
proc insert_delay {pin cell name} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    set failed [catch {insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name} inserted]
    $net setDoNotTouch $kept
    if {$failed} {
        error $inserted
    }
    return $inserted
}

# A delay cell of the tree stage that drives register clock pins itself
# gives them a slow edge (568 ps at the typical corner on trial p16, against
# 150 ps), so a leaf buffer goes between it and its loads. A clock net with
# more than eight loads, against the Liberty fanout limit, is split into
# groups of eight by position, each behind a buffer of its own.
proc clock_loads {net} {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return [list $driver $loads]
}

proc iterm_path {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc buffer_clock_leaves {} {
    set block [ord::get_db_block]
    set clock_pin_names {CLK GATE_N A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
    set leaf_buffers 0
    set fanout_buffers 0
    foreach net [$block getNets] {
        lassign [clock_loads $net] driver loads
        if {$driver eq "" || [llength $loads] == 0} continue
        set clock_sinks 0
        foreach iterm $loads {
            if {[[$iterm getMTerm] getName] in $clock_pin_names} {
                incr clock_sinks
            }
        }
        set is_clock [expr {$clock_sinks > 0 || [string match clknet* [$net getName]]}]
        if {!$is_clock} continue
        set master [[[$driver getInst] getMaster] getName]

        if {[string match sg13g2_dlygate* $master] && $clock_sinks > 0} {
            set box [[$driver getInst] getBBox]
            insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] \
                -load_pins [lmap iterm $loads {iterm_path $iterm}] \
                -location [list [microns [$box xMin]] [microns [$box yMin]]] \
                -buffer_name eco_leaf_$leaf_buffers -net_name eco_leaf_${leaf_buffers}_clock
            incr leaf_buffers
            continue
        }

        if {[llength $loads] > 8} {
            set keyed [lsort -real -index 0 [lmap iterm $loads {
                set box [[$iterm getInst] getBBox]
                list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] $iterm
            }]]
            for {set first 0} {$first < [llength $keyed]} {incr first 8} {
                set group [lmap entry [lrange $keyed $first [expr {$first + 7}]] {lindex $entry 1}]
                set box [[[lindex $group 0] getInst] getBBox]
                insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] \
                    -load_pins [lmap iterm $group {iterm_path $iterm}] \
                    -location [list [microns [$box xMin]] [microns [$box yMin]]] \
                    -buffer_name eco_fanout_$fanout_buffers -net_name eco_fanout_${fanout_buffers}_clock
                incr fanout_buffers
            }
        }
    }
    return [list $leaf_buffers $fanout_buffers]
}

# A leaf clock net whose driver lies far from a group of its register
# clock pins gives them a slow edge through the wire alone. On pallene-5's
# routed database, leaf buffers 450 to 670 um away from sinks that lay
# within 12 um of each other gave them 0.37 to 0.40 ns at the typical
# corner, against the limit of 0.15 ns. Register clock pins are grouped in
# tiles of 100 um, and a group farther than 150 um from the driver gets a
# buffer at its centre. Macro clock pins keep their planned lead. The tree
# stage calls this right after the tree is built, so that the balance and
# the repairs after it see the new arrivals; made in the ECO stage, the
# new clock nets had no parasitics while hold was repaired, and hold came
# out at -0.223 ns after the stage (trial on pallene-5's routed database).
proc buffer_far_clock_sinks {{tile 100.0} {reach 150.0}} {
    set block [ord::get_db_block]
    set register_clock_pins {CLK GATE_N}
    set far_buffers 0
    set nets {}
    foreach net [$block getNets] {
        lassign [clock_loads $net] driver loads
        if {$driver eq "" || [llength $loads] == 0} continue
        lappend nets [list $net $driver $loads]
    }
    foreach entry $nets {
        lassign $entry net driver loads
        set groups [dict create]
        foreach iterm $loads {
            if {[[$iterm getMTerm] getName] ni $register_clock_pins} continue
            set box [[$iterm getInst] getBBox]
            set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
            dict lappend groups "[expr {int($x / $tile)}] [expr {int($y / $tile)}]" [list $x $y $iterm]
        }
        if {[dict size $groups] == 0} continue
        set box [[$driver getInst] getBBox]
        set driver_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set driver_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        dict for {key members} $groups {
            set sum_x 0.0
            set sum_y 0.0
            foreach member $members {
                set sum_x [expr {$sum_x + [lindex $member 0]}]
                set sum_y [expr {$sum_y + [lindex $member 1]}]
            }
            set centre_x [expr {$sum_x / [llength $members]}]
            set centre_y [expr {$sum_y / [llength $members]}]
            if {abs($centre_x - $driver_x) + abs($centre_y - $driver_y) <= $reach} continue
            insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] \
                -load_pins [lmap member $members {iterm_path [lindex $member 2]}] \
                -location [list $centre_x $centre_y] \
                -buffer_name clock_far_$far_buffers -net_name clock_far_${far_buffers}_clock
            incr far_buffers
        }
    }
    return $far_buffers
}
