# ============================================================================
# clock_sizing.tcl
# Source buffers at the clock gates and pads, and tree buffers sized on the
# timer for their loads
# ============================================================================

# The tree builder takes the buffer that would drive a wire as long as the
# core's longer side as its leaf buffer, and its root buffer at every
# branching level and for its balance delays: on run pallene-16 that was
# sg13g2_buf_16 for 1,166 of 1,289 tree buffers. cts.tcl now names the
# leaf, root and list buffers, and the tree is then sized here on the
# timer: each buffer, leaves first, takes the smallest size whose output
# transition at the slow corner stays within its bound, a leaf buffer
# within leaf_slew and a branch buffer within branch_slew, so that every
# level is sized for the inputs and wire that it drives. Both bounds lie
# well inside the constraints' 0.3 ns on clock paths, since the wires
# after routing load the drivers more than the placement estimate.
#
# The builder's delay buffers (delaybuf_*) set the latency of the groups
# that its balancer found early, and keep their size: sized down with the
# rest, each of them slowed, and on a trial the registers behind the chain
# at the top of clk's register tree came 0.3 ns after the gated groups.
#
# A clock gate (sg13g2_slgcp_1, the kit's only size) and a clock pad drove
# their group's tree over long wires: on pallene-16 the decision-directed
# update's gate drove 131 fF at 0.82 ns of transition and the clk pad 249 fF
# at 0.69 ns. Each gets one buffer beside its output, which drives the tree.

set clock_sizes   {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set source_buffer sg13g2_buf_8
set leaf_slew     0.12
set branch_slew   0.20

# A pin's centre in microns, as insert_buffer -location takes it
proc pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# One buffer beside the output of each clock gate and clock pad
proc buffer_clock_sources {} {
    global source_buffer
    set block [ord::get_db_block]
    set sources {}
    foreach inst [$block getInsts] {
        if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} {
            lappend sources [$inst findITerm GCLK]
        }
    }
    foreach port {clk rx_clk spi_sck} {
        lappend sources [$block findITerm u_pad_$port/p2c]
    }
    set count 0
    foreach iterm $sources {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
            }
        }
        if {[llength $loads] == 0} continue
        insert_buffer -buffer_cell $source_buffer -net [$net getName] -load_pins $loads \
            -location [pin_location $iterm] -buffer_name clkbuf_source_$count \
            -net_name clock_source_$count
        incr count
    }
    return $count
}

# Tree buffers from the pads down, each once
proc tree_buffers_in_order {} {
    set order {}
    foreach net [clock_nets_below [clock_pad_nets]] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]
                && [regexp {^(clkbuf_|clock_far_|forwarded_clock_buffer|test_clock_buffer)} $name] && ![$inst isDoNotTouch]} {
                lappend order $inst
            }
        }
    }
    return $order
}

proc output_slew {inst} {
    return [get_property [get_pins [$inst getName]/X] slew_max]
}

# A buffer's height is the number of tree buffers below it on its longest
# way to a sink
proc net_height {net buffers} {
    upvar #0 clock_net_heights heights
    set name [$net getName]
    if {[dict exists $heights $name]} {
        return [dict get $heights $name]
    }
    set height 0
    foreach child [clock_children $net] {
        set child_net [lindex $child 1]
        set driver ""
        foreach iterm [$child_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [[$iterm getInst] getName]
            }
        }
        set step [expr {[dict exists $buffers $driver] ? 1 : 0}]
        set height [expr {max($height, [net_height $child_net $buffers] + $step)}]
    }
    dict set heights $name $height
    return $height
}

proc bound_of {inst} {
    global leaf_slew branch_slew
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[$iterm getInst] getMaster]
        if {[$master getType] eq "BLOCK" || ![regexp {^sg13g2_(buf|inv|dlygate|slgcp|mux2)} [$master getName]]} {
            return $leaf_slew
        }
    }
    return $branch_slew
}

# Leaves first, a height at a time. A swap leaves the wire of the swapped
# buffer's own output net in place, but a swap below a net drops that
# net's estimated wire, so the parasitics are estimated again before each
# height and each buffer is tried at every size on its own output.
proc size_clock_tree {} {
    global clock_sizes clock_net_heights
    set buffers [tree_buffers_in_order]
    set members [dict create]
    foreach inst $buffers {
        dict set members [$inst getName] 1
    }
    set clock_net_heights [dict create]
    set by_height [dict create]
    set before [dict create]
    foreach inst $buffers {
        dict lappend by_height [net_height [[$inst findITerm X] getNet] $members] $inst
        dict incr before [[$inst getMaster] getName]
    }
    foreach height [lsort -integer [dict keys $by_height]] {
        estimate_parasitics -placement
        foreach inst [dict get $by_height $height] {
            set bound [bound_of $inst]
            set chosen [lindex $clock_sizes end]
            foreach size $clock_sizes {
                replace_cell [get_cells [$inst getName]] $size
                if {[output_slew $inst] <= $bound} {
                    set chosen $size
                    break
                }
            }
            replace_cell [get_cells [$inst getName]] $chosen
        }
    }
    # A parent sized down slows its children's inputs: a buffer now over
    # its bound steps up, a round at a time
    set raised 0
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -placement
        set over 0
        foreach inst $buffers {
            set index [lsearch $clock_sizes [[$inst getMaster] getName]]
            if {[output_slew $inst] > [bound_of $inst] && $index < [llength $clock_sizes] - 1} {
                replace_cell [get_cells [$inst getName]] [lindex $clock_sizes [expr {$index + 1}]]
                incr over
            }
        }
        incr raised $over
        if {$over == 0} break
    }
    set after [dict create]
    foreach inst $buffers {
        dict incr after [[$inst getMaster] getName]
    }
    return [list [llength $buffers] $before $after $raised [dict size $by_height]]
}

# Worst output transition at the slow corner of the clock nets' drivers,
# by clock, the pads' board-facing outputs aside
proc worst_clock_slews {} {
    set result {}
    foreach port {clk rx_clk spi_sck} {
        set worst 0.0
        set where ""
        foreach net [clock_nets_below [clock_pad_nets $port]] {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                set slew [get_property [get_pins $name] slew_max]
                if {$slew > $worst} {
                    set worst $slew
                    set where $name
                }
            }
        }
        lappend result $port $worst $where
    }
    return $result
}

# After the balance and lead delays: a clock net whose driver's transition
# at the slow corner exceeds repair_slew gets its buffer a size up, or, behind
# a delay cell, clock gate or multiplexer, a buffer beside the driver
set repair_slew  0.25
set repair_cell  sg13g2_buf_4

proc repair_clock_slews {} {
    global repair_slew repair_cell clock_sizes
    set edits 0
    for {set round 0} {$round < 4} {incr round} {
        estimate_parasitics -placement
        set over {}
        foreach net [clock_nets_below [clock_pad_nets]] {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] getType] ne "CORE"} continue
                if {[get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max] > $repair_slew} {
                    lappend over $iterm
                }
            }
        }
        if {[llength $over] == 0} break
        foreach iterm $over {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set index [lsearch $clock_sizes $master]
            if {$index >= 0 && $index < [llength $clock_sizes] - 1 && ![$inst isDoNotTouch]} {
                replace_cell [get_cells [$inst getName]] [lindex $clock_sizes [expr {$index + 1}]]
            } else {
                set net [$iterm getNet]
                set loads {}
                foreach load [$net getITerms] {
                    if {[$load isInputSignal]} {
                        lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
                    }
                }
                insert_buffer -buffer_cell $repair_cell -net [$net getName] -load_pins $loads \
                    -location [pin_location $iterm] -buffer_name clkbuf_slew_$edits
            }
            incr edits
        }
        legalize
    }
    return $edits
}

# ----------------------------------------------------------------------------
# Tree buffers sized again on sign-off's extraction (ECO stage)
# ----------------------------------------------------------------------------

# The tree stage sizes the tree on the placement estimate, which sees no
# detour of the router. On pallene-21, clknet_1_0__leaf_core_clk ran about
# 1,770 um west round the tap memory u_tap0 for 555 um between its pins,
# and read 390 fF at sign-off against some 110 fF at the tree stage; its
# buf_4, clkbuf_1_0__f_core_clk, drove it at 0.617 ns at the slow corner
# against the constraints' 0.3 ns on clock paths. The ECO stage's shift
# session reads sign-off's parasitics of the routed database, and there
# each tree buffer whose output transition at the slow corner exceeds
# eco_clock_slew takes the smallest larger size that brings it within
# eco_clock_target, or the largest. The nets keep their routes, so their
# extracted wire stays with them through the swap. A clock gate or pad
# output over the bound has no other size and is listed.
set eco_clock_slew   0.22
set eco_clock_target 0.18

# Returns the swaps as {size INST CELL}, in the order made
proc size_slow_clock_drivers {} {
    global clock_sizes eco_clock_slew eco_clock_target
    set swaps {}
    set listed [dict create]
    # A larger buffer loads its parent more: a later pass takes a parent
    # that an earlier one put over the bound
    for {set pass 0} {$pass < 3} {incr pass} {
        set made 0
        foreach net [clock_nets_below [clock_pad_nets]] {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set name [$inst getName]
                set pin "$name/[[$iterm getMTerm] getName]"
                set slew [get_property [get_pins $pin] slew_max]
                if {$slew <= $eco_clock_slew} continue
                set master [[$inst getMaster] getName]
                set index [lsearch $clock_sizes $master]
                if {$index < 0 || $index == [llength $clock_sizes] - 1 || [$inst isDoNotTouch]} {
                    if {![dict exists $listed $pin]} {
                        puts [format "clock driver %s (%s) at %.3f ns: not sized" $pin $master $slew]
                        dict set listed $pin 1
                    }
                    continue
                }
                set chosen [lindex $clock_sizes end]
                foreach size [lrange $clock_sizes [expr {$index + 1}] end] {
                    replace_cell [get_cells $name] $size
                    if {[get_property [get_pins $pin] slew_max] <= $eco_clock_target} {
                        set chosen $size
                        break
                    }
                }
                replace_cell [get_cells $name] $chosen
                puts [format "clock driver %s %s to %s: %.3f to %.3f ns" $pin $master $chosen \
                    $slew [get_property [get_pins $pin] slew_max]]
                lappend swaps [list size $name $chosen]
                incr made
            }
        }
        if {$made == 0} break
    }
    return $swaps
}
