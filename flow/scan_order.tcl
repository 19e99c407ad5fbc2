# ============================================================================
# scan_order.tcl
# Scan chains ordered by clock leaf after the tree, with lockup latches
# ============================================================================

# Placement stitches the chains by location (scan.tcl), before any clock
# tree exists, so consecutive scan registers sat on different leaves,
# gated groups and test-clock branches. On run pallene-16 their arrivals
# in shift mode spread 0.70 ns around clk's mean at the slow corner, and
# the shift session padded the links with 975 delay cells. cts.tcl sources
# this file once the tree and its balance cells are in place. Each chain is
# walked from its head latch to find its registers, and the registers of
# all four chains are then laid out in the order of a depth-first walk of
# the tree from the clk pad in shift mode, where every register runs on clk
# and the test-clock branches hang behind the multiplexers: the registers
# of one leaf net follow one another, nearest first, and the walk passes to
# the next leaf along the tree. The order is cut into four chains whose
# lengths differ by at most one register. Each chain keeps its scan input,
# head latch and tail register, so its pads stay as they are.
#
# A lockup latch, open while the launching clock is low, stands on each
# link that crosses to another clock branch, and on each link whose
# capturing register takes its clock more than lockup_skew after the
# launching one at the fast corner, which the launching register's
# clock-to-output would not cover with the hold margin. A synchronizer's
# first stage is followed by its second stage, with no latch between them,
# as at placement. The latch's clock is the launching register's leaf net,
# or the first net above it with room under the fanout limit; a net higher
# in the tree closes the latch earlier, which only adds to its hold margin.

# The chain count, the synchronizers' first-stage names and output_net
# come from the placement stage's scan.tcl
source [file dirname [info script]]/scan.tcl

set lockup_skew     0.05
set lockup_cell     sg13g2_dllrq_1
set leaf_fanout     8

# Scan inputs on a net, also behind the buffers that repair put on it
proc scan_input_loads {net {depth 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$pin eq "SCD" || ($pin eq "D" && [string match lockup_* [$inst getName]])} {
            lappend loads $iterm
        } elseif {$depth < 16 && $pin eq "A" && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set out [$inst findITerm X]
            if {[$out getNet] ne "NULL"} {
                lappend loads {*}[scan_input_loads [$out getNet] [expr {$depth + 1}]]
            }
        }
    }
    return $loads
}

# Buffers left driving nothing once the scan inputs moved, with their nets
proc remove_idle_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
            set out [$inst findITerm X]
            set net [$out getNet]
            if {$net ne "NULL"} {
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} continue
            }
            $out disconnect
            [$inst findITerm A] disconnect
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
            incr removed
            set again 1
        }
    }
    return $removed
}

# The registers of chain i in shift order, from its head latch to the
# register that drives no scan input, and the lockup latches on the way
proc walk_chain {i} {
    set block [ord::get_db_block]
    set latch [$block findInst scan_head_latch_$i]
    if {$latch eq "NULL"} {
        error "scan_head_latch_$i is missing"
    }
    set net [[$latch findITerm Q] getNet]
    set flops {}
    set lockups {}
    while {1} {
        set loads [scan_input_loads $net]
        if {[llength $loads] == 0} break
        if {[llength $loads] > 1} {
            error "chain $i forks at net [$net getName]"
        }
        set inst [[lindex $loads 0] getInst]
        if {[string match lockup_* [$inst getName]]} {
            lappend lockups $inst
            set net [[$inst findITerm Q] getNet]
            continue
        }
        lappend flops $inst
        set net [output_net $inst]
        if {[llength $flops] > 100000} {
            error "chain $i does not end"
        }
    }
    return [list $flops $lockups]
}

proc inst_location {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

proc distance {a b} {
    lassign $a ax ay
    lassign $b bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Items {location payload} in nearest-first order from a start location
proc nearest_order {items start} {
    set ordered {}
    set here $start
    while {[llength $items] > 0} {
        set best 0
        set best_distance 1e18
        set index 0
        foreach item $items {
            set d [distance [lindex $item 0] $here]
            if {$d < $best_distance} {
                set best $index
                set best_distance $d
            }
            incr index
        }
        set item [lindex $items $best]
        lappend ordered [lindex $item 1]
        set here [lindex $item 0]
        set items [lreplace $items $best $best]
    }
    return $ordered
}

# Clock nets below a net in shift mode: through buffers, delay cells,
# inverters, clock gates (from CLK) and multiplexers (from a data input)
proc clock_children {net} {
    set children {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        set name [$master getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match sg13g2_slgcp* $name]} {
            if {$pin ne "CLK"} continue
        } elseif {[string match sg13g2_mux2* $name]} {
            if {$pin eq "S"} continue
        } elseif {![regexp {^sg13g2_(buf|inv|dlygate|clkbuf)} $name]} {
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend children [list [inst_location $inst] [$out getNet]]
            }
        }
    }
    return $children
}

# Clock nets below the given nets, each once, level by level
proc clock_nets_below {roots} {
    set order {}
    set seen [dict create]
    set nets $roots
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            lappend order $net
            foreach child [clock_children $net] {
                lappend next [lindex $child 1]
            }
        }
        set nets $next
    }
    return $order
}

# The core-side nets of the clock pads
proc clock_pad_nets {{ports {clk rx_clk spi_sck}}} {
    set block [ord::get_db_block]
    return [lmap port $ports {[$block findITerm u_pad_$port/p2c] getNet}]
}

# Leaf nets in depth-first order, each before the nets below it; the
# children of a net are visited nearest first from its driver
proc leaf_order {root} {
    set order {}
    set seen [dict create]
    set stack [list [list $root {0 0}]]
    while {[llength $stack] > 0} {
        lassign [lindex $stack end] net here
        set stack [lrange $stack 0 end-1]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        lappend order $net
        set children [clock_children $net]
        set items [lmap child $children {list [lindex $child 0] [list [lindex $child 1] [lindex $child 0]]}]
        set ordered [nearest_order $items $here]
        # The stack takes the nearest child last, so that it is visited first
        foreach entry [lreverse $ordered] {
            lappend stack $entry
        }
    }
    return $order
}

# Net for a lockup latch's clock: the launching register's clock net, or
# the first net above it that takes one more load within the fanout limit
proc lockup_clock_net {flop} {
    global leaf_fanout
    set net [[$flop findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set loads [llength [lmap iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]]
        if {$loads < $leaf_fanout} {
            return $net
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set input ""
        foreach pin {A CLK A0 A1} {
            if {[$driver findITerm $pin] ne "NULL" && [[$driver findITerm $pin] getNet] ne "NULL"} {
                set input [$driver findITerm $pin]
                break
            }
        }
        if {$input eq ""} break
        set net [$input getNet]
    }
    error "no clock net with room for a lockup latch above [$flop getName]"
}

proc order_scan_chains {report_file} {
    global scan_chains lockup_skew lockup_cell first_stage_re
    set block [ord::get_db_block]

    # Chains as placement stitched them
    set tails {}
    set flops {}
    set old_lockups {}
    for {set i 0} {$i < $scan_chains} {incr i} {
        lassign [walk_chain $i] chain lockups
        if {[llength $chain] < 2} {
            error "chain $i has [llength $chain] registers"
        }
        lappend tails [lindex $chain end]
        lappend flops {*}[lrange $chain 0 end-1]
        lappend old_lockups {*}$lockups
    }
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[$inst findITerm SCD] ne "NULL" && [[$inst findITerm SCD] getNet] ne "NULL"} {
            incr scan_flops
        }
    }
    set total [expr {[llength $flops] + [llength $tails]}]
    if {$total != $scan_flops} {
        error "the chains hold $total registers of the design's $scan_flops scan registers"
    }

    # Earlier lockup latches go; every link is made again below
    foreach latch $old_lockups {
        set name [$latch getName]
        set tie [$block findInst ${name}_tie]
        foreach iterm [$latch getITerms] {
            $iterm disconnect
        }
        odb::dbInst_destroy $latch
        if {$tie ne "NULL"} {
            odb::dbInst_destroy $tie
        }
        foreach suffix {_q _high} {
            set net [$block findNet $name$suffix]
            if {$net ne "NULL"} {
                odb::dbNet_destroy $net
            }
        }
    }

    # Units: a register, or a synchronizer's first stage and its follower
    set follower [dict create]
    set followers [dict create]
    foreach flop $flops {
        if {![regexp $first_stage_re [$flop getName]]} continue
        set next ""
        foreach iterm [[output_net $flop] getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
                set next [$iterm getInst]
            }
        }
        if {$next eq "" || [$next findITerm SCD] eq "NULL"} {
            error "synchronizer stage [$flop getName] feeds no scan register's D"
        }
        dict set follower [$flop getName] $next
        dict set followers [$next getName] 1
    }

    # Units by leaf net
    set by_leaf [dict create]
    foreach flop $flops {
        if {[dict exists $followers [$flop getName]]} continue
        set members [list $flop]
        if {[dict exists $follower [$flop getName]]} {
            lappend members [dict get $follower [$flop getName]]
        }
        dict lappend by_leaf [[[$flop findITerm CLK] getNet] getName] $members
    }

    # Units in the order of the tree walk, nearest first within a leaf
    set root [[$block findITerm u_pad_clk/p2c] getNet]
    set sequence {}
    set here {0 0}
    set leaves 0
    foreach net [leaf_order $root] {
        if {![dict exists $by_leaf [$net getName]]} continue
        set units [dict get $by_leaf [$net getName]]
        dict unset by_leaf [$net getName]
        set items [lmap unit $units {list [inst_location [lindex $unit 0]] $unit}]
        foreach unit [nearest_order $items $here] {
            lappend sequence $unit
            set here [inst_location [lindex $unit end]]
        }
        incr leaves
    }
    if {[dict size $by_leaf] > 0} {
        error "scan registers on nets that the walk from the clk pad does not reach: [dict keys $by_leaf]"
    }

    # Four chains of lengths within one register, tails included
    set base [expr {$total / $scan_chains}]
    set extra [expr {$total % $scan_chains}]
    set chains {}
    for {set i 0} {$i < $scan_chains} {incr i} {
        set need [expr {$base + ($i < $extra ? 1 : 0) - 1}]
        set chain {}
        while {$need > 0} {
            if {[llength $sequence] == 0} {
                error "the order ran out of registers in chain $i"
            }
            set index 0
            if {[llength [lindex $sequence 0]] > $need} {
                set index -1
                for {set k 1} {$k < [llength $sequence]} {incr k} {
                    if {[llength [lindex $sequence $k]] <= $need} {
                        set index $k
                        break
                    }
                }
                if {$index < 0} {
                    error "no single register left to close chain $i"
                }
            }
            set unit [lindex $sequence $index]
            set sequence [lreplace $sequence $index $index]
            lappend chain {*}$unit
            incr need -[llength $unit]
        }
        lappend chain [lindex $tails $i]
        lappend chains $chain
    }
    if {[llength $sequence] > 0} {
        error "[llength $sequence] units left over after the four chains"
    }

    # Links, with a lockup latch where the capturing register's clock is
    # on another branch or too late for the launching one
    set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
    set latch_master [[ord::get_db] findMaster $lockup_cell]
    set lockups 0
    set report [open $report_file w]
    puts $report [format "%-6s %8s %8s %12s %8s %8s %s" chain registers leaves "leaf hops" lockups "worst" "head latch, first and last register"]
    set index 0
    foreach chain $chains {
        set latch [$block findInst scan_head_latch_$index]
        $latch setLocation {*}[[lindex $chain 0] getLocation]
        $latch setPlacementStatus PLACED
        set previous [[$latch findITerm Q] getNet]
        set launch ""
        set chain_lockups 0
        set hops 0
        set chain_leaves [dict create]
        set worst -1e9
        foreach flop $chain {
            set clock_pin [$flop findITerm CLK]
            dict set chain_leaves [[$clock_pin getNet] getName] 1
            set scan_in [$flop findITerm SCD]
            $scan_in disconnect
            set lockup 0
            if {$launch ne ""} {
                set launch_pin [$launch findITerm CLK]
                if {[$launch_pin getNet] ne [$clock_pin getNet]} {
                    incr hops
                }
                set skew [expr {[early_arrival [iterm_name $clock_pin]] - [early_arrival [iterm_name $launch_pin]]}]
                set paired [expr {[dict exists $follower [$launch getName]] \
                    && [dict get $follower [$launch getName]] eq $flop}]
                if {!$paired && ([clock_branch $launch_pin] ne [clock_branch $clock_pin] || $skew > $lockup_skew)} {
                    set lockup 1
                } elseif {[clock_branch $launch_pin] eq [clock_branch $clock_pin]} {
                    set worst [expr {max($worst, $skew)}]
                }
            }
            if {$lockup} {
                set name lockup_$lockups
                set location [$launch getLocation]
                set latch_inst [odb::dbInst_create $block $latch_master $name]
                set tie [odb::dbInst_create $block $tie_master ${name}_tie]
                foreach inst [list $latch_inst $tie] {
                    $inst setLocation {*}$location
                    $inst setPlacementStatus PLACED
                }
                set held [odb::dbNet_create $block ${name}_q]
                set high [odb::dbNet_create $block ${name}_high]
                [$latch_inst findITerm D] connect $previous
                [$latch_inst findITerm GATE_N] connect [lockup_clock_net $launch]
                [$tie findITerm L_HI] connect $high
                [$latch_inst findITerm RESET_B] connect $high
                [$latch_inst findITerm Q] connect $held
                set previous $held
                incr lockups
                incr chain_lockups
            }
            $scan_in connect $previous
            set previous [output_net $flop]
            set launch $flop
        }
        puts $report [format "%-6d %8d %8d %12d %8d %8.3f %s, %s, %s" $index [llength $chain] \
            [dict size $chain_leaves] $hops $chain_lockups $worst scan_head_latch_$index \
            [[lindex $chain 0] getName] [[lindex $chain end] getName]]
        incr index
    }
    set idle [remove_idle_buffers]
    puts $report ""
    puts $report "leaf nets walked: $leaves; lockup latches: $lockups (skew bound $lockup_skew ns at the fast corner)"
    puts $report "buffers on the earlier scan links removed, since they drove nothing: $idle"
    puts $report "worst: latest capture after launch on a link without a latch, fast corner, ns"
    close $report
    return $lockups
}
