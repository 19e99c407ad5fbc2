# ============================================================================
# scan.tcl
# Scan flop replacement and chain stitching by location
# ============================================================================

set scan_twins {
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_chains    4
set scan_band      60.0
set first_stage_re {\.u_[a-z_]*sync\.stage(\\?\[[0-9]+\\?\])?_reg$}

proc pad_net {pad pin} {
    set net [[[pad_named $pad] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$pad/$pin is not connected"
    }
    return $net
}

proc is_scan_flop {inst} {
    return [string match sg13g2_sdf* [[$inst getMaster] getName]]
}

# The register behind a net, through any buffers that repair put there
proc register_behind {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
}

# The net on a flop's Q, made if only Q_N was in use
proc output_net {flop} {
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
        $q connect $net
    }
    return [$q getNet]
}

# ----------------------------------------------------------------------------
# Replacement
# ----------------------------------------------------------------------------

# The kit's scan flops have extra pins, so the database cannot swap masters
# in place. Each flop is rebuilt under its own name with the same nets.
proc replace_scan_flops {} {
    global scan_twins
    set block       [ord::get_db_block]
    set scan_enable [pad_net u_pad_scan_en p2c]
    set count 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![dict exists $scan_twins $master_name]} continue
        set twin [[ord::get_db] findMaster [dict get $scan_twins $master_name]]
        set name [$inst getName]
        set connections {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set flop [odb::dbInst_create $block $twin $name]
        foreach {pin net} $connections {
            [$flop findITerm $pin] connect $net
        }
        [$flop findITerm SCE] connect $scan_enable
        incr count
    }
    return $count
}

# ----------------------------------------------------------------------------
# Chain head latches
# ----------------------------------------------------------------------------

# The tester may change a scan input at the clk edge (input delay 0 in
# shift mode), while the chain head's clock arrives a tree's insertion
# later. Fed straight from the pad, the head flop needed delay cells of
# about 4.5 ns at the slow corner to hold at the fast one, which the 10 ns
# bound on scan data in functional mode, counting the 4.5 ns input delay,
# could not take as well (pallene-5: setup -0.013 ns, shift hold -0.127 ns
# on rx_data[1] to the head of chain 1). A latch open while clk is high
# closes at the falling edge, half a period after the input changes, and
# gives the head flop a new bit only after the rising edge that captures
# the old one. The latches are made with the scan flops, so that the
# constraints can name them, and joined to their chains by the stitching.
set head_latch_cell sg13g2_dlhq_1

proc add_scan_head_latches {} {
    global scan_chains head_latch_cell
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $head_latch_cell]
    for {set i 0} {$i < $scan_chains} {incr i} {
        set latch [odb::dbInst_create $block $master scan_head_latch_$i]
        [$latch findITerm D] connect [pad_net u_pad_rx_data_$i p2c]
        [$latch findITerm Q] connect [odb::dbNet_create $block scan_head_$i]
    }
    return $scan_chains
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

# Chain i runs from the rx_data[i] pad to the register that drives the
# tx_data[i] pad. Chains are bands of the core by height, balanced by count,
# and each is walked as a serpentine from west to east. A synchronizer's
# first stage is always followed by its second stage, so its output never
# feeds anything else.
proc stitch_scan_chains {report_file} {
    global scan_chains scan_band first_stage_re
    set block [ord::get_db_block]

    # Chain tails
    set tails {}
    for {set i 0} {$i < $scan_chains} {incr i} {
        set tail [register_behind [pad_net u_pad_tx_data_$i c2p]]
        if {$tail eq "" || ![is_scan_flop $tail]} {
            error "tx_data\[$i\] is not driven straight from a register"
        }
        lappend tails $tail
    }

    # Synchronizer pairs
    set follower {}
    set paired {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst] || ![regexp $first_stage_re [$inst getName]]} continue
        set loads {}
        foreach iterm [[output_net $inst] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set next [[lindex $loads 0] getInst]
        if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D" || ![is_scan_flop $next]} {
            error "synchronizer stage [$inst getName] does not feed one register alone"
        }
        dict set follower [$inst getName] $next
        lappend paired [$next getName]
    }

    # Units of one flop, or of a first stage and its follower
    set units {}
    set total 0
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst] || $inst in $tails || [$inst getName] in $paired} continue
        set members [list $inst]
        if {[dict exists $follower [$inst getName]]} {
            lappend members [dict get $follower [$inst getName]]
        }
        lassign [$inst getLocation] x y
        lappend units [list [microns $x] [microns $y] $members]
        incr total [llength $members]
    }
    set units [lsort -real -index 1 $units]

    set report [open $report_file w]
    set start 0
    set taken 0
    for {set i 0} {$i < $scan_chains} {incr i} {
        # Bands by height, balanced by flop count
        set goal [expr {round(double($total) * ($i + 1) / $scan_chains)}]
        set end $start
        while {$end < [llength $units] && $taken < $goal} {
            incr taken [llength [lindex $units $end 2]]
            incr end
        }
        set group [lrange $units $start [expr {$end - 1}]]
        set start $end

        # Serpentine over an odd number of sub-bands, so the walk ends east
        set low  [lindex $group 0 1]
        set high [lindex $group end 1]
        set bands [expr {max(1, int(($high - $low) / $scan_band))}]
        if {$bands % 2 == 0} {
            incr bands
        }
        set height [expr {max(1.0, ($high - $low) / $bands)}]
        set keyed {}
        foreach unit $group {
            lassign $unit x y
            set band [expr {min($bands - 1, int(($y - $low) / $height))}]
            set along [expr {$band % 2 ? -$x : $x}]
            lappend keyed [list $band $along $unit]
        }
        set keyed [lsort -real -index 1 $keyed]
        set keyed [lsort -integer -index 0 $keyed]

        # Connect, from the head latch beside the first flop and on its
        # clock net
        set head [lindex $keyed 0 2 2 0]
        set latch [$block findInst scan_head_latch_$i]
        if {$latch eq "NULL"} {
            error "scan_head_latch_$i is missing"
        }
        [$latch findITerm GATE] connect [[$head findITerm CLK] getNet]
        $latch setLocation {*}[$head getLocation]
        $latch setPlacementStatus PLACED
        set previous [[$latch findITerm Q] getNet]
        set length 0
        set first ""
        foreach entry $keyed {
            foreach flop [lindex $entry 2 2] {
                [$flop findITerm SCD] connect $previous
                set previous [output_net $flop]
                if {$first eq ""} {
                    set first [$flop getName]
                }
                incr length
            }
        }
        set tail [lindex $tails $i]
        [$tail findITerm SCD] connect $previous
        incr length
        puts $report [format "chain %d  %6d flops  from rx_data\[%d\] through %s via %s to %s" \
            $i $length $i [$latch getName] $first [$tail getName]]
    }
    close $report
}
