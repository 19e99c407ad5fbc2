# ============================================================================
# place.tcl
# Scan insertion, placement and repair at both corners
# ============================================================================

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/scan.tcl

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set place_density 0.55
set ideal_latency 2.0
set tie_fanout    8
set dont_use      {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_IOPad*}
set setup_margin  0.0

read_physical_views
read_timing_views
read_db $build/3_pdn.odb
read_wire_model
set_dont_use $dont_use

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan flops and ties
# ----------------------------------------------------------------------------

set replaced [replace_scan_flops]
puts "scan flops: $replaced"
puts "chain head latches: [add_scan_head_latches]"

# The constraints name scan pins, so they are read on the scan netlist
read_sdc $::env(SDC_FILE)

# Synthesis leaves one tie cell of each kind. Registers without a reset
# tie their RESET_B high, so the high tie has thousands of loads. Each tie
# is split into cells of eight loads, taken in name order so that the bits
# of one register share a cell. Macro pins are tied in groups of up to four
# neighbours within 20 um along the macro's edge: nine transform bank data
# pins on one tie read 0.84 ns of slew at the typical corner against the
# SRAM's 0.476 ns (pallene-5), and a tie for each pin took 882 cells.
proc split_ties {cell port fanout {macro_fanout 4} {macro_span 20.0}} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master} continue
        set net [[$inst findITerm $port] getNet]
        if {$net eq "NULL"} continue
        set cell_loads {}
        set macro_loads {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
                set x [microns [[$iterm getBBox] xMin]]
                lappend macro_loads [list [[$iterm getInst] getName] $x $iterm]
            } else {
                lappend cell_loads [list [[$iterm getInst] getName] $iterm]
            }
        }
        set groups {}
        set cell_loads [lsort -dictionary -index 0 $cell_loads]
        for {set first 0} {$first < [llength $cell_loads]} {incr first $fanout} {
            lappend groups [lrange $cell_loads $first [expr {$first + $fanout - 1}]]
        }
        set group {}
        foreach load [lsort -dictionary -index 0 [lsort -real -index 1 $macro_loads]] {
            lassign $load macro x iterm
            if {[llength $group] > 0} {
                lassign [lindex $group 0] first_macro first_x
                if {$macro ne $first_macro || $x - $first_x > $macro_span ||
                    [llength $group] >= $macro_fanout} {
                    lappend groups [lmap member $group {list [lindex $member 0] [lindex $member 2]}]
                    set group {}
                }
            }
            lappend group $load
        }
        if {[llength $group] > 0} {
            lappend groups [lmap member $group {list [lindex $member 0] [lindex $member 2]}]
        }
        # The first group stays on the tie that synthesis left
        for {set index 1} {$index < [llength $groups]} {incr index} {
            set tie  [odb::dbInst_create $block $master "[$inst getName]_$index"]
            set part [odb::dbNet_create $block "[$net getName]_$index"]
            [$tie findITerm $port] connect $part
            foreach load [lindex $groups $index] {
                [lindex $load 1] connect $part
            }
        }
    }
}

split_ties sg13g2_tielo L_LO $tie_fanout
split_ties sg13g2_tiehi L_HI $tie_fanout
global_connect

# ----------------------------------------------------------------------------
# Clock insertion before the tree
# ----------------------------------------------------------------------------

# Before the tree the clocks are ideal, so the receive and SPI registers
# would take their port data with no clock insertion at all, while the data
# pays its pad delay. Their clock pins get the insertion that the clock pad
# and the tree will add. Core registers stay ideal, since the forwarded
# tx_clk is timed from the same pad.
foreach clock {rx_clk spi_sck} {
    set_clock_latency $ideal_latency [all_registers -clock $clock -clock_pins]
}

# ----------------------------------------------------------------------------
# Global placement and scan chains
# ----------------------------------------------------------------------------

global_placement -timing_driven -density $place_density

# Each metal revision bit's low tie lies by its one load, the read
# multiplexer. Its high tie drives nothing, so the placer leaves it
# anywhere. The low tie is put on the nearest free row sites and the high
# tie against it, both firm, since legalization had split one pair across
# two rows. A metal-only change then swaps the two outputs on Metal1 and
# Metal2.
set revision_ties {}
set taken {}
foreach bit {0 1 2 3} {
    set low  [$block findInst u_core.u_reg_file.u_metal_revision_lo_$bit]
    set high [$block findInst u_core.u_reg_file.u_metal_revision_hi_$bit]
    if {$low eq "NULL" || $high eq "NULL"} {
        error "metal revision tie cells of bit $bit are missing"
    }
    lassign [$low getLocation] x y
    set pair_width [expr {[[$low getMaster] getWidth] + [[$high getMaster] getWidth]}]
    set best {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        set site_width [[$row getSite] getWidth]
        set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
        set site_x [expr {$row_x + round(double($x - $row_x) / $site_width) * $site_width}]
        set site_x [expr {max($row_x, min($site_x, $row_end - $pair_width))}]
        set overlap 0
        foreach span $taken {
            lassign $span taken_y taken_x
            if {$taken_y == $row_y && abs($taken_x - $site_x) < $pair_width} {
                set overlap 1
            }
        }
        if {$overlap} continue
        set distance [expr {abs($site_x - $x) + abs($row_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $site_x $row_y [$row getOrient]]
        }
    }
    lassign $best distance site_x row_y orient
    lappend taken [list $row_y $site_x]
    foreach {inst inst_x} [list $low $site_x $high [expr {$site_x + [[$low getMaster] getWidth]}]] {
        $inst setOrient $orient
        $inst setLocation $inst_x $row_y
        $inst setPlacementStatus FIRM
    }
    lappend revision_ties [list $bit $low $high]
}
set_dont_touch [get_cells u_core.u_reg_file.u_metal_revision_*]
write_db $build/4_1_global_place.odb
stitch_scan_chains $build/4_scan.rpt

# ----------------------------------------------------------------------------
# Repair and legalization
# ----------------------------------------------------------------------------

# The functional constraints hold scan_en at 0, and repair skips a net
# under case analysis, so the scan enable with its 4,900 loads would stay
# unbuffered. The case is lifted while repair builds its buffer tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Revision tie pairs stay in one row, at most 5 um apart
set revision_report {}
foreach tie $revision_ties {
    lassign $tie bit low high
    set low_box  [$low getBBox]
    set high_box [$high getBBox]
    set gap [microns [expr {max([$high_box xMin] - [$low_box xMax], [$low_box xMin] - [$high_box xMax])}]]
    foreach iterm [[[$low findITerm L_LO] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set load $iterm
        }
    }
    set reach [microns [expr {abs([lindex [$low getLocation] 0] - [lindex [[$load getInst] getLocation] 0])
                              + abs([lindex [$low getLocation] 1] - [lindex [[$load getInst] getLocation] 1])}]]
    if {[$low_box yMin] != [$high_box yMin] || $gap > 5.0} {
        error "metal revision ties of bit $bit are apart: gap $gap um"
    }
    lappend revision_report [format "%-28s %12s %8.2f %8.2f gap %5.2f um, load %s at %.1f um" \
        "metal revision bit $bit" [[$low getMaster] getName] \
        [microns [$low_box xMin]] [microns [$low_box yMin]] $gap [[$load getInst] getName] $reach]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement

set cells 0
set area 0.0
set flops 0
set buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore]} continue
    incr cells
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[is_scan_flop $inst]} {
        incr flops
    }
    if {[string match sg13g2_buf_* [$master getName]]} {
        incr buffers
    }
}

set report [open $build/4_place.rpt w]
puts $report [format "%-28s %12d" "placed cells" $cells]
puts $report [format "%-28s %12d" "scan flops" $flops]
puts $report [format "%-28s %12d" "buffers" $buffers]
puts $report [format "%-28s %12.0f um2" "cell area" $area]
puts $report [format "%-28s %12.3f ns" "setup WNS slow" [sta::worst_slack -max -corner slow]]
puts $report [format "%-28s %12.3f ns" "setup TNS slow" [sta::total_negative_slack -max -corner slow]]
puts $report [format "%-28s %12.3f ns" "setup WNS fast" [sta::worst_slack -max -corner fast]]
puts $report [format "%-28s %12.3f ns" "hold WNS fast" [sta::worst_slack -min -corner fast]]
puts $report [format "%-28s %12.3f ns" "hold TNS fast" [sta::total_negative_slack -min -corner fast]]
puts $report [format "%-28s %12.3f ns" "hold WNS slow" [sta::worst_slack -min -corner slow]]
foreach line $revision_report {
    puts $report $line
}
close $report

report_checks -path_delay max -corner slow -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout} -format full_clock_expanded > $build/4_place_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -endpoint_path_count 1 \
    > $build/4_place_hold.rpt

write_db  $build/4_place.odb
write_def $build/4_place.def
