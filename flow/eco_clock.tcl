# ============================================================================
# eco_clock.tcl
# Clock leaf edits of the ECO stage, shared by its shift and functional
# sessions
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
