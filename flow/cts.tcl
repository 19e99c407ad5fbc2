# ============================================================================
# cts.tcl
# Clock trees, early SRAM clocks and repair after the tree
# ============================================================================

source [file dirname [info script]]/load.tcl
set_thread_count 4

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set tree_buffers    {sg13g2_buf_4 sg13g2_buf_8}
set root_buffer     sg13g2_buf_8
set leaf_buffer     sg13g2_buf_4
set branch_buffer   sg13g2_buf_8
set delay_cells     {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd3_1}
set pad_delay_cell  sg13g2_dlygate4sd3_1
set cluster_size    8
set cluster_span    60
set buffer_distance 300
set sram_lead       0.6
set lead_tolerance  0.08
set pad_delay       0.6
set forwarded_lead  1.5
set port_window     0.5
# The transmit registers stand this far ahead of clk's mean, not half the
# window: on run pallene-17 one of them ended 0.502 ns ahead of the mean
# that sign-off reads (0.10 ns later than the tree stage's), against the
# 0.5 ns window, while the transmit outputs had 1.1 ns of setup to spare
set tx_port_lead    0.1
set hold_margin     0.1
set clock_pin_names {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}

source [file dirname [info script]]/scan_order.tcl
source [file dirname [info script]]/clock_sizing.tcl

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

read_db $build/4_place.odb
read_timing_views
read_wire_model
read_fitted_wire_rc
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc clock_pins_of {inst} {
    global clock_pin_names
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $clock_pin_names && [$iterm getNet] ne "NULL"} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Late arrival at the slow corner and early arrival at the fast corner
proc late_arrival {name} {
    return [get_property [get_pins $name] arrival_max_rise]
}

proc early_arrival {name} {
    return [get_property [get_pins $name] arrival_min_rise]
}

# Clock pins of the registers that a clock reaches, macros and gates aside
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [get_pins -quiet [all_registers -clock $clock -edge_triggered -clock_pins]] {
        if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend pins [get_full_name $pin]
        }
    }
    return $pins
}

proc mean {values} {
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [expr {$sum / max(1, [llength $values])}]
}

# Register lists are taken once after the tree is built, before the test
# clock branch joins clk to the receive and SPI registers.
proc mean_latency {clock {arrival late_arrival}} {
    global registers
    set values {}
    foreach pin [dict get $registers $clock] {
        lappend values [$arrival $pin]
    }
    return [mean $values]
}

proc dbu_location {x y} {
    return [list [microns $x] [microns $y]]
}

# ----------------------------------------------------------------------------
# Clock branches
# ----------------------------------------------------------------------------

# In shift mode every register runs on clk, but the receive and SPI
# registers hang behind the test clock multiplexers. A register's branch is
# the multiplexer or pad that its clock comes through. Chains are ordered
# by clock leaf once the tree is built (scan_order.tcl), and a lockup latch
# stands wherever a chain passes from one branch to another.
proc clock_branch {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_mux2* $master] || [string match PAD* [[$inst getMaster] getType]]} {
            return [$inst getName]
        }
        set input {}
        foreach pin {A CLK} {
            if {[$inst findITerm $pin] ne "NULL"} {
                set input [$inst findITerm $pin]
                break
            }
        }
        if {$input eq ""} {
            return [$inst getName]
        }
        set net [$input getNet]
    }
    return "unknown"
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would balance the macros with the registers, and it
# ignores set_clock_latency. Their clock pins are therefore taken off the
# root before the tree is built and hung on an earlier point of the tree
# afterwards, about 0.6 ns ahead of the registers, which covers the macros'
# address hold time.
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set pins [clock_pins_of $inst]
        if {[llength $pins] == 0} {
            error "macro [$inst getName] has no connected clock pin"
        }
        foreach iterm $pins {
            $iterm disconnect
        }
        lappend srams [list $inst $pins]
    }
}
puts "macros taken off the clock root: [llength $srams]"

# ----------------------------------------------------------------------------
# Pads and multiplexers off the clock root
# ----------------------------------------------------------------------------

# The tree builder takes the forwarded tx_clk pad and the test inputs of the
# clock multiplexers as sinks and balances them with the clock gates. Both
# get a branch of their own at the root instead, so that tx_clk leaves well
# ahead of the transmit registers and the pad drives short wires only.
proc root_net_of {port} {
    return [[[ord::get_db_block] findITerm "u_pad_$port/p2c"] getNet]
}

set clock_root [root_net_of clk]
set forwarded {}
set test_inputs {}
foreach iterm [$clock_root getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal]} continue
    if {[string match PAD* [$master getType]]} {
        lappend forwarded $iterm
    } elseif {[string match sg13g2_mux2* [$master getName]]} {
        lappend test_inputs $iterm
    }
}
foreach iterm [concat $forwarded $test_inputs] {
    $iterm disconnect
}
puts "forwarded clock pads: [llength $forwarded], test clock inputs: [llength $test_inputs]"

# ----------------------------------------------------------------------------
# Clock tree synthesis
# ----------------------------------------------------------------------------

# The Liberty fanout limit of 8 holds for clock nets as well, so leaf
# clusters take at most 8 sinks. Trunk buffers stand 300 um apart: the
# extracted clock wire has about 0.44 ohm/um and 0.15 fF/um, so 300 um adds
# under 20 ps against about 70 ps for a buffer stage, and closer steps only
# add insertion delay.
# The tree builder's latency balancer times each sink from the net that it
# builds, but the clocks' paths start at the ports, behind the pad cells,
# so it found only the bond pad and balanced nothing (record of the tree
# trials, section 2). For the build the clocks are defined at the pads'
# core-side pins, with the constraints' periods; the constraints are read
# again after it. The balancer then puts delay buffers at the top of the
# early gated groups, and the groups' spread at the slow corner halves.
foreach clock {clk rx_clk spi_sck} {
    set period [get_property [get_clocks $clock] period]
    create_clock -name $clock -period $period [get_pins u_pad_$clock/p2c]
}

clock_tree_synthesis \
    -buf_list                     $tree_buffers \
    -root_buf                     $root_buffer \
    -sink_clustering_buffer       $leaf_buffer \
    -sink_clustering_enable \
    -sink_clustering_size         $cluster_size \
    -sink_clustering_max_diameter $cluster_span \
    -distance_between_buffers     $buffer_distance \
    -apply_ndr                    none \
    -dont_use_dummy_load \
    -repair_clock_nets

# Leaf buffers far from their registers get a buffer beside them
source [file dirname [info script]]/clock_edits.tcl
set far_buffers [buffer_far_clock_sinks]
puts "far clock sink buffers: $far_buffers"
legalize
foreach clock {clk rx_clk spi_sck} {
    dict set registers $clock [register_clock_pins $clock]
}

# ----------------------------------------------------------------------------
# Forwarded and test clock branches
# ----------------------------------------------------------------------------

proc branch_off {net loads name} {
    global branch_buffer
    if {[llength $loads] == 0} {
        return
    }
    foreach iterm $loads {
        connect_pin [$net getName] [iterm_name $iterm]
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    lassign [iterm_location $driver] x y
    insert_buffer -buffer_cell $branch_buffer -net [$net getName] \
        -load_pins [lmap iterm $loads {iterm_name $iterm}] \
        -location [dbu_location $x $y] -buffer_name ${name}_buffer -net_name $name
}

branch_off $clock_root $forwarded   forwarded_clock
branch_off $clock_root $test_inputs test_clock

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# A buffer beside each clock gate and clock pad, and the tree sized for
# its loads (clock_sizing.tcl)
set source_buffers [buffer_clock_sources]
puts "clock source buffers: $source_buffers"
estimate_parasitics -placement
lassign [size_clock_tree] sized sizes_before sizes_after raised heights
puts "tree buffers sized: $sized over $heights heights, from $sizes_before to $sizes_after, $raised steps up after"
legalize
estimate_parasitics -placement

foreach clock {clk rx_clk spi_sck} {
    puts [format "%-8s registers %5d mean latency %.3f ns" $clock \
        [llength [dict get $registers $clock]] [mean_latency $clock]]
}

# ----------------------------------------------------------------------------
# Balance of the gated branches
# ----------------------------------------------------------------------------

proc pins_arrival {pins} {
    return [mean [lmap iterm $pins {late_arrival [iterm_name $iterm]}]]
}

# Delay cells at a group of clock pins close the gap to its target, a
# round at a time with one legalization per round. A cell's delay is first
# taken from this table and then from what its last insertion gave. Each
# group is a name, its pins and its target arrival.
set delay_of [dict create sg13g2_buf_2 0.12 sg13g2_dlygate4sd1_1 0.35 sg13g2_dlygate4sd3_1 0.8]

proc delay_to_targets {groups} {
    global delay_cells delay_of lead_tolerance
    for {set round 0} {$round < 8} {incr round} {
        set inserted {}
        foreach group $groups {
            lassign $group name pins target sense
            if {$sense eq ""} {
                set sense $pins
            }
            set before [pins_arrival $sense]
            set gap [expr {$target - $before}]
            if {$gap < $lead_tolerance} continue
            set cell [lindex $delay_cells 0]
            foreach candidate $delay_cells {
                if {[dict get $delay_of $candidate] <= $gap + $lead_tolerance / 2} {
                    set cell $candidate
                }
            }
            set net [[lindex $pins 0] getNet]
            lassign [iterm_location [lindex $pins 0]] x y
            insert_buffer -buffer_cell $cell -net [$net getName] \
                -load_pins [lmap iterm $pins {iterm_name $iterm}] \
                -location [dbu_location $x $y] -buffer_name ${name}_delay$round \
                -net_name ${name}_delay${round}_clock
            lappend inserted [list $sense $cell $before]
        }
        if {[llength $inserted] == 0} break
        legalize
        estimate_parasitics -placement
        foreach entry $inserted {
            lassign $entry pins cell before
            dict set delay_of $cell [expr {[pins_arrival $pins] - $before}]
        }
    }
}

set balance_share 0.9
set balance_share_groups 0.9
# Gated groups first: the tree is sized after the builder balanced it, so
# each clock gate's group of registers is brought, as a whole, to the
# arrival that the share of the clock's registers reach, by delay cells at
# the gate's clock input, one chain for the group. The leaves are then
# trimmed below. On a sized trial tree without this step, the leaf balance
# put two or three delay cells on each of some 800 leaf nets.
proc gate_of {iterm} {
    global gate_cache
    set net [$iterm getNet]
    set visited {}
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[dict exists $gate_cache [$net getName]]} {
            set gate [dict get $gate_cache [$net getName]]
            foreach name $visited { dict set gate_cache $name $gate }
            return $gate
        }
        lappend visited [$net getName]
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
            foreach name $visited { dict set gate_cache $name $inst }
            return $inst
        }
        if {![regexp {^sg13g2_(buf|dlygate|inv)} $master]} break
        set net [[$inst findITerm A] getNet]
    }
    foreach name $visited { dict set gate_cache $name "" }
    return ""
}

set gate_cache [dict create]
set gate_groups {}
foreach clock {clk rx_clk spi_sck} {
    set by_gate [dict create]
    foreach pin [dict get $registers $clock] {
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        set gate [gate_of $iterm]
        dict lappend by_gate [expr {$gate eq "" ? "" : [$gate getName]}] $iterm
    }
    # The share of the clock's registers, counted by group means
    set means {}
    dict for {gate pins} $by_gate {
        set mean [pins_arrival $pins]
        foreach pin $pins {
            lappend means $mean
        }
    }
    dict for {gate pins} $by_gate {
        puts [format "  group %-48s %5d registers, mean %.3f ns" [expr {$gate eq "" ? "(no gate)" : $gate}] \
            [llength $pins] [pins_arrival $pins]]
    }
    set means [lsort -real $means]
    set group_target [lindex $means [expr {int($balance_share_groups * ([llength $means] - 1))}]]
    dict for {gate pins} $by_gate {
        if {$gate eq ""} continue
        set inst [$block findInst $gate]
        lappend gate_groups [list [string map {. _} $gate]_group_balance [list [$inst findITerm CLK]] \
            $group_target $pins]
    }
    puts [format "%-8s gated groups %d, group target %.3f ns" $clock [expr {[dict size $by_gate] - 1}] $group_target]
}
delay_to_targets $gate_groups

# The tree builder balances each gated branch on its own, so the register
# groups behind the clock gates arrive anywhere from 1.6 to 3.8 ns. Every
# leaf net whose registers arrive early gets delay cells up to a common
# target, the arrival that most registers of the clock reach.
foreach clock {clk rx_clk spi_sck} {
    set pins [dict get $registers $clock]
    set late [lsort -real [lmap pin $pins {late_arrival $pin}]]
    set balance_target [lindex $late [expr {int($balance_share * ([llength $late] - 1))}]]
    set by_net [dict create]
    foreach pin $pins {
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        dict lappend by_net [[$iterm getNet] getName] $iterm
    }
    set leaf_groups {}
    set index 0
    dict for {net leaf_pins} $by_net {
        set leaf_net [[lindex $leaf_pins 0] getNet]
        set driver [driver_of $leaf_net]
        set loads [llength [lmap iterm [$leaf_net getITerms] {
            if {![$iterm isInputSignal]} continue
            set iterm
        }]]
        set input ""
        if {$driver ne "" && $loads == [llength $leaf_pins]} {
            foreach pin_name {A CLK} {
                if {[[$driver getInst] findITerm $pin_name] ne "NULL"} {
                    set input [[$driver getInst] findITerm $pin_name]
                    break
                }
            }
        }
        if {$input ne ""} {
            lappend leaf_groups [list ${clock}_balance$index [list $input] $balance_target $leaf_pins]
        } else {
            lappend leaf_groups [list ${clock}_balance$index $leaf_pins $balance_target]
        }
        incr index
    }
    puts [format "%-8s balance target %.3f ns over %d leaf nets" $clock $balance_target [llength $leaf_groups]]
    delay_to_targets $leaf_groups
}

# The forwarded clock and the test inputs of the clock multiplexers hang on
# the root ahead of the tree. The forwarded clock leaves for its pad a
# fixed lead ahead of the clk mean, so that the transmit outputs keep
# their margin whichever part of the tree's delay the builder's balancer
# or the hand balance adds. It used to get the delay that the hand balance
# added to the mean; with the builder's balancer working (17 buf_16 at the
# root of the register tree on run pallene-12), that was 0.065 ns, the pin
# stood 2.27 ns ahead of the mean, and the transmit outputs missed setup
# by 0.035 ns at the slow corner with 1.05 ns of hold to spare at the fast
# one (trial of pallene-12's routed database). Hold at the fast corner
# moves by about 0.45 times the slow corner's step, so a lead of 1.5 ns
# leaves both about 0.7 ns (pallene-11's lead was 1.10 ns, and both met).
# Each test input is brought to the point at which its
# registers reach the clk mean in shift mode, found from the arrival at the
# multiplexer's functional input.
set forwarded_pin [[ord::get_db_block] findITerm u_pad_tx_clk/c2p]
set forwarded_target [expr {max([pins_arrival [list $forwarded_pin]], [mean_latency clk] - $forwarded_lead)}]
set clock_delay [expr {$forwarded_target - [pins_arrival [list $forwarded_pin]]}]
set branch_groups [list [list forwarded_clock_balance [list $forwarded_pin] $forwarded_target]]
foreach iterm $test_inputs {
    set mux [$iterm getInst]
    set other [$mux findITerm [expr {[[$iterm getMTerm] getName] eq "A1" ? "A0" : "A1"}]]
    set own_clock [expr {[string match *spi* [$mux getName]] ? "spi_sck" : "rx_clk"}]
    set behind [expr {[mean_latency $own_clock] - [pins_arrival [list $other]]}]
    lappend branch_groups [list [string map {. _} [$mux getName]]_test_balance [list $iterm] \
        [expr {[mean_latency clk] - $behind}]]
    puts [format "%-44s test input %.3f ns, target %.3f ns" [$mux getName] \
        [pins_arrival [list $iterm]] [expr {[mean_latency clk] - $behind}]]
}
delay_to_targets $branch_groups
puts [format "forwarded clock pin %.3f ns after %.3f ns of balance, %.3f ns ahead of the clk mean" \
    [pins_arrival [list $forwarded_pin]] $clock_delay \
    [expr {[mean_latency clk] - [pins_arrival [list $forwarded_pin]]}]]

# The SPI inputs arrive 18 ns after the falling edge of spi_sck, which
# leaves 2 ns and the branch's latency for setup. In shift mode the same
# pads need a data path longer than the clk mean for hold, since the SPI
# registers then run on clk, and the delay cells that give it at the fast
# corner take about 3.9 ns at the slow one. The functional input of the SPI
# clock multiplexer is therefore delayed until spi_sck reaches its
# registers 2.4 ns after the clk mean. Only spi_miso launches from this
# branch, and it has 22 ns to the host. The lag was 1.2 ns with pallene-16's
# tree; with the sized tree the clk mean at the fast corner came 0.34 ns
# later, the shift-mode delay chains on the SPI inputs grew with it, and
# run pallene-17's ECO stage read spi_mosi to the SPI command register at
# -0.61 ns of setup.
set spi_lag 2.4
foreach iterm $test_inputs {
    set mux [$iterm getInst]
    if {![string match *spi* [$mux getName]]} continue
    set function [$mux findITerm [expr {[[$iterm getMTerm] getName] eq "A1" ? "A0" : "A1"}]]
    set sense [lmap pin [dict get $registers spi_sck] {sta::sta_to_db_pin [get_pins $pin]}]
    delay_to_targets [list [list spi_function_balance [list $function] \
        [expr {[mean_latency clk] + $spi_lag}] $sense]]
    puts [format "spi_sck registers at %.3f ns against the clk mean %.3f ns" \
        [mean_latency spi_sck] [mean_latency clk]]
}

# ----------------------------------------------------------------------------
# Early SRAM clocks
# ----------------------------------------------------------------------------

# Candidate taps are the outputs of the buffers of the core clock's tree
proc tree_taps {root} {
    set taps {}
    set nets [list $root]
    while {[llength $nets] > 0} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} continue
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend taps $out
                        lappend next [$out getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $taps
}

set register_latency [mean_latency clk]
set target [expr {$register_latency - $sram_lead}]
set taps {}
foreach tap [tree_taps $clock_root] {
    if {[string match *_inv_* [[[$tap getInst] getMaster] getName]]} continue
    lappend taps [list $tap [late_arrival [iterm_name $tap]]]
}
puts [format "register latency %.3f ns, SRAM clock target %.3f ns, %d taps" \
    $register_latency $target [llength $taps]]

# The nearest tap early enough for a branch buffer and its wire
proc nearest_tap {location latest} {
    global taps
    lassign $location x y
    set best {}
    set best_distance 1e12
    foreach entry $taps {
        lassign $entry tap arrival
        if {$arrival > $latest} continue
        lassign [iterm_location $tap] tx ty
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$distance < $best_distance} {
            set best $tap
            set best_distance $distance
        }
    }
    return $best
}

# Each macro's clock pins go behind a buffer placed at the tap. The pins
# are joined to their taps first and the buffers inserted once the
# parasitics are estimated again, since the estimator does not follow
# a pin that joins a net after it ran.
set branch_allowance 0.35
set sram_taps {}
foreach entry $srams {
    lassign $entry inst pins
    set tap [nearest_tap [iterm_location [lindex $pins 0]] [expr {$target - $branch_allowance}]]
    if {$tap eq ""} {
        error "no clock tap early enough for [$inst getName]"
    }
    foreach iterm $pins {
        connect_pin [[$tap getNet] getName] [iterm_name $iterm]
    }
    lappend sram_taps $tap
}
estimate_parasitics -placement

foreach entry $srams tap $sram_taps {
    lassign $entry inst pins
    set name [string map {. _} [$inst getName]]_clock
    lassign [iterm_location $tap] x y
    insert_buffer -buffer_cell $branch_buffer -net [[$tap getNet] getName] \
        -load_pins [lmap iterm $pins {iterm_name $iterm}] \
        -location [dbu_location $x $y] -buffer_name ${name}_buffer -net_name $name
}

# Long branch wires are buffered before the arrivals are tuned
repair_clock_nets
legalize
estimate_parasitics -placement

set sram_groups {}
foreach entry $srams {
    lassign $entry inst pins
    lappend sram_groups [list [string map {. _} [$inst getName]]_clock $pins $target]
}
delay_to_targets $sram_groups

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

set lockups [order_scan_chains $build/5_scan_order.rpt]
puts "lockup latches: $lockups"
legalize
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port registers at their clock's mean
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival, so the registers at the
# ports must sit near it. The receive registers stand next to the rx_clk
# pad and would take their clock about 0.8 ns early. Registers that the
# tree clocks early get delay cells at their clock pins, one group for each
# leaf net, until they lie within half the window of the mean. The
# transmit registers go no later than that, since every delay on their
# clock comes off the setup margin of the transmit outputs.
set port_groups {
    rx_inputs  rx_clk  {rx_data* rx_valid rx_sym} in
    spi_inputs spi_sck {spi_cs_n spi_mosi}        in
    spi_output spi_sck {spi_miso}                 out
    tx_outputs clk     {tx_data* tx_valid tx_sym} out
}

# Registers of the group's own clock whose data pins a port reaches, or
# which drive a port. Scan data pins are left out, since their paths are
# bounded like crossings.
proc port_register_pins {clock ports direction} {
    global registers
    if {$direction eq "in"} {
        set ends [get_fanout -from [get_ports $ports] -endpoints_only -flat]
        set cells [lmap pin $ends {
            if {[get_property $pin lib_pin_name] eq "SCD"} continue
            get_cells -of_objects $pin
        }]
    } else {
        set cells [get_fanin -to [get_ports $ports] -startpoints_only -only_cells -flat]
    }
    set clock_pins [dict get $registers $clock]
    set pins {}
    foreach cell [lsort -unique [lmap cell $cells {get_full_name $cell}]] {
        if {"$cell/CLK" in $clock_pins} {
            lappend pins $cell/CLK
        }
    }
    return $pins
}

# The chain heads' latches take rx_data like port registers, and sign-off
# holds them to the window too. They stood on the tree nets where the
# placer put them, ahead of the balance delays of their head flops:
# pallene-6 read scan_head_latch_3/GATE 1.16 ns ahead of the clk port
# registers' mean at the slow corner, and scan_head_latch_1/GATE at 311 ps
# of slew at the end of a 370 um wire. Each latch moves to its head flop's
# clock net, and then joins the alignment with its head flop's clock.
proc head_latch_gates {} {
    global registers
    set gates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match scan_head_latch_* [$inst getName]]} continue
        set flop_clock ""
        foreach load [[[$inst findITerm Q] getNet] getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getName] eq "SCD"} {
                set flop_clock [[$load getInst] findITerm CLK]
            }
        }
        if {$flop_clock eq "" || [$flop_clock getNet] eq "NULL"} {
            error "no head flop's clock for [$inst getName]"
        }
        # Names compared without the escapes that one side may carry
        set flop_pin [string map {\\ {}} [iterm_name $flop_clock]]
        set clock ""
        dict for {name pins} $registers {
            if {$flop_pin in [lmap pin $pins {string map {\\ {}} $pin}]} {
                set clock $name
            }
        }
        if {$clock eq ""} {
            error "the head flop of [$inst getName] is on no clock's register list"
        }
        lappend gates [list [$inst findITerm GATE] [$flop_clock getNet] $clock]
    }
    return $gates
}

set head_latches [head_latch_gates]
foreach entry $head_latches {
    lassign $entry gate net clock
    $gate disconnect
    $gate connect $net
}
puts "chain head latches moved to their head flops' clock nets: [llength $head_latches]"
estimate_parasitics -placement

set aligned {}
set index 0
foreach entry $head_latches {
    lassign $entry gate net clock
    lappend aligned [list head_latch_clock$index [list $gate] [expr {[mean_latency $clock] - $port_window / 2}]]
    incr index
}
foreach {group clock ports direction} $port_groups {
    set by_net [dict create]
    foreach pin [port_register_pins $clock $ports $direction] {
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        dict lappend by_net [[$iterm getNet] getName] $iterm
    }
    set port_target [expr {[mean_latency $clock] - $port_window / 2}]
    if {$group eq "tx_outputs"} {
        set port_target [expr {[mean_latency $clock] - $tx_port_lead}]
    }
    set index 0
    dict for {net pins} $by_net {
        lappend aligned [list ${group}_clock$index $pins $port_target]
        incr index
    }
}
delay_to_targets $aligned

# ----------------------------------------------------------------------------
# Fixed delay ahead of the transmit data pads
# ----------------------------------------------------------------------------

# The pads fall faster than they rise, so with opposite derates a bit can
# change at the pins before tx_clk does. A chain of delay cells ahead of
# each data pad gives every bit at least 0.6 ns at the fast corner.
proc chain_delay {pad} {
    set iterm [[ord::get_db_block] findITerm "$pad/c2p"]
    set pin_name [iterm_name $iterm]
    set net [$iterm getNet]
    set start $iterm
    while {1} {
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        set inst [$driver getInst]
        if {![string match *_pad_delay* [$inst getName]]} break
        set net [[$inst findITerm A] getNet]
        set start [$inst findITerm A]
    }
    if {$start eq $iterm} {
        return 0.0
    }
    return [expr {[early_arrival $pin_name] - [early_arrival [iterm_name $start]]}]
}

set tx_pads {}
foreach inst [$block getInsts] {
    if {[regexp {^u_pad_tx_(data_\d+|valid|sym)$} [$inst getName]]} {
        lappend tx_pads [$inst getName]
    }
}

set pad_cells 0
for {set round 0} {$round < 4} {incr round} {
    set inserted 0
    foreach pad $tx_pads {
        if {[chain_delay $pad] >= $pad_delay} continue
        set iterm [$block findITerm "$pad/c2p"]
        lassign [iterm_location $iterm] x y
        insert_buffer -buffer_cell $pad_delay_cell -net [[$iterm getNet] getName] \
            -load_pins [iterm_name $iterm] -location [dbu_location $x $y] \
            -buffer_name ${pad}_pad_delay$round
        incr inserted
    }
    if {$inserted == 0} break
    incr pad_cells $inserted
    legalize
    estimate_parasitics -placement
}
puts "delay cells ahead of the transmit pads: $pad_cells"

set slew_edits [repair_clock_slews]
puts "clock nets repaired for transition: $slew_edits"
global_connect

# With both corners in one session the forwarded clock's latency mixes
# them, so the transmit outputs are judged one corner at a time at sign-off
# and repair leaves their nets and delay chains alone
foreach pad $tx_pads {
    set net [[$block findITerm "$pad/c2p"] getNet]
    while {1} {
        $net setDoNotTouch 1
        set inst [[driver_of $net] getInst]
        if {![string match *_pad_delay* [$inst getName]]} break
        $inst setDoNotTouch 1
        set net [[$inst findITerm A] getNet]
    }
}

# ----------------------------------------------------------------------------
# Scan chains across clock branches
# ----------------------------------------------------------------------------

# After the tree, a register that feeds a scan input on another branch
# straight, with no lockup latch between them, is an error
set chain_hops 0
set missing_lockups {}
foreach inst [$block getInsts] {
    set scan_in [$inst findITerm SCD]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} continue
    set source {}
    foreach candidate [[$scan_in getNet] getITerms] {
        if {[$candidate isOutputSignal]} {
            set source [$candidate getInst]
        }
    }
    if {$source eq "" || [$source findITerm CLK] eq "NULL"} continue
    incr chain_hops
    set from [clock_branch [$source findITerm CLK]]
    set to   [clock_branch [$inst findITerm CLK]]
    if {$from ne $to} {
        lappend missing_lockups "[$source getName] -> [$inst getName] ($from -> $to)"
    }
}
puts "scan hops between registers: $chain_hops, across clock branches without a lockup latch: [llength $missing_lockups]"
foreach hop $missing_lockups {
    puts "  $hop"
}
if {[llength $missing_lockups] > 0} {
    error "scan chains cross clock branches without a lockup latch"
}

# ----------------------------------------------------------------------------
# Repair at the slow and fast corners
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

repair_timing -setup -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
legalize
global_connect
check_placement -verbose
estimate_parasitics -placement

set func_slack [list [sta::worst_slack -max] [sta::total_negative_slack -max] \
                     [sta::worst_slack -min] [sta::total_negative_slack -min]]

# ----------------------------------------------------------------------------
# Report and checkpoint
# ----------------------------------------------------------------------------

set report [open $build/5_cts.rpt w]

proc line {format args} {
    global report
    set text [format $format {*}$args]
    puts $text
    puts $report $text
}

line "%-34s %10s %10s %10s %10s" "clock" "registers" "slow mean" "fast mean" "slow span"
foreach clock {clk rx_clk spi_sck} {
    set pins [dict get $registers $clock]
    set late [lmap pin $pins {late_arrival $pin}]
    line "%-34s %10d %10.3f %10.3f %10.3f" $clock [llength $pins] [mean $late] \
        [mean [lmap pin $pins {early_arrival $pin}]] \
        [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
}

set register_latency [mean_latency clk]
line ""
line "%-34s %10s %10s" "macro clock pins" "slow lead" "fast lead"
foreach entry $srams {
    lassign $entry inst pins
    set names [lmap iterm $pins {iterm_name $iterm}]
    line "%-34s %10.3f %10.3f" [$inst getName] \
        [expr {$register_latency - [mean [lmap pin $names {late_arrival $pin}]]}] \
        [expr {[mean_latency clk early_arrival] - [mean [lmap pin $names {early_arrival $pin}]]}]
}

# Registers on port paths against their clock's mean
line ""
line "%-34s %10s %10s %10s %10s" "port registers" "count" "slow off" "fast off" "window"
foreach {group clock ports direction} $port_groups {
    set pins [port_register_pins $clock $ports $direction]
    set slow_mean [mean_latency $clock]
    set fast_mean [mean_latency $clock early_arrival]
    set slow_off [tcl::mathfunc::max 0.0 {*}[lmap pin $pins {expr {abs([late_arrival $pin] - $slow_mean)}}]]
    set fast_off [tcl::mathfunc::max 0.0 {*}[lmap pin $pins {expr {abs([early_arrival $pin] - $fast_mean)}}]]
    line "%-34s %10d %10.3f %10.3f %10s" $group [llength $pins] $slow_off $fast_off \
        [expr {max($slow_off, $fast_off) <= $port_window ? "inside" : "outside"}]
}

line ""
lassign $func_slack setup setup_total hold hold_total
line "%-34s %10.3f ns" "func setup worst slack" $setup
line "%-34s %10.3f ns" "func setup total negative slack" $setup_total
line "%-34s %10.3f ns" "func hold worst slack" $hold
line "%-34s %10.3f ns" "func hold total negative slack" $hold_total
line "%-34s %10d" "scan hops across branches" [llength $missing_lockups]
line "%-34s %10d" "far clock sink buffers" $far_buffers
line "%-34s %10d" "clock source buffers" $source_buffers
line "%-34s %10d" "lockup latches" $lockups
line "%-34s %10d" "clock transition edits" $slew_edits
foreach {clock slew pin} [worst_clock_slews] {
    line "%-34s %10.3f ns at %s" "worst clock-net slew, $clock" $slew $pin
}
close $report

report_clock_skew
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

write_db $build/5_1_cts.odb
