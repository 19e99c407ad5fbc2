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
# the rest. Nothing here is written back to the database. The clock
# network takes no cell after routing, so a tree buffer's size is its only
# edit there, and a hold endpoint on a clock net stops the session.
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
# Each round adds a delay cell to a short pin or steps its last one up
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
# Sign-off's parasitics time every routed net, and the nets that this
# session makes or changes (delay cells, electrical buffers) take the
# placement estimate, so that they are timed with their wire. The estimate
# is named as the source, not made for the whole design: a full estimate
# attaches the estimator to the database, and a tree buffer swap ahead of
# the session's first buffer then stops insert_buffer with EST-0104 (a
# trial on pallene-28's routed database). Without sign-off's parasitics (a
# trial on a placed database) the estimate stands alone, and the same stop
# can follow a swap.
if {$spef_dir ne ""} {
    est::set_parasitics_src placement
    foreach {corner file} {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} {
        read_spef -corner $corner $spef_dir/$file.spef
    }
} else {
    estimate_parasitics -placement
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

source [file dirname [info script]]/scan_order.tcl
source [file dirname [info script]]/clock_sizing.tcl
source [file dirname [info script]]/clock_edits.tcl
source [file dirname [info script]]/electrical.tcl

# Tree buffers over the clock-net bound on sign-off's parasitics take a
# larger size (clock_sizing.tcl), here before any hold is judged, since
# they move the arrivals of every register below them. The swaps are
# written first, and the ECO stage makes them ahead of its own repairs.
set clock_swaps [size_slow_clock_drivers]
puts "clock drivers sized up on sign-off's parasitics: [llength $clock_swaps]"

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
if {[on_clock_net $scan_enable_net]} {
    error "scan enable net [$scan_enable_net getName] lies on the clock network"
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

# Functional setup slack at the slow corner of the register pins within
# reach (flow/setup_budget.tcl). A pin's delay cells may spend it down to
# the plan's setup margin. Each cell is counted at its largest slow-corner
# delay with its wire, as fresh insertions on pallene-33's routed database
# read it on sign-off's parasitics, plus a tenth: this session's timing
# read a stepped-up cell at half its delay, since replace_cell leaves the
# extracted nets as they were.
set setup_keep  0.2
set cell_delay  {sg13g2_buf_1 0.45 sg13g2_dlygate4sd1_1 0.62 sg13g2_dlygate4sd2_1 0.62 sg13g2_dlygate4sd3_1 0.92}
set budget_file [expr {[info exists ::env(ECO_SETUP)] ? $::env(ECO_SETUP) : "$build/7_eco_setup.txt"}]
if {![file exists $budget_file]} {
    error "no functional setup budget at $budget_file"
}
set setup_slack [dict create]
set channel [open $budget_file]
foreach line [split [read $channel] \n] {
    if {[regexp {^([^#\s]\S*)\s+(-?[0-9.]+)$} $line -> name slack]} {
        dict set setup_slack $name $slack
    }
}
close $channel

# Whether the pin's cells of this session, with one master swapped for
# another, stay within its budget
proc within_budget {name chain old new} {
    global setup_slack setup_keep cell_delay
    if {![dict exists $setup_slack $name]} {
        return 1
    }
    set masters [lmap instance $chain {get_property [get_cells $instance] ref_name}]
    if {$old ne ""} {
        set masters [lreplace $masters end end]
    }
    lappend masters $new
    set added 0.0
    foreach master $masters {
        set added [expr {$added + [dict get $cell_delay $master]}]
    }
    return [expr {$added <= [dict get $setup_slack $name] - $setup_keep}]
}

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
                if {![within_budget $name [dict get $chains $name] $master [lindex $delay_cells $next]]} {
                    dict set skipped $name [list $slack "functional setup budget spent at $master"]
                    continue
                }
                replace_cell $last [lindex $delay_cells $next]
                incr changed
                continue
            }
        }
        # A hold endpoint on a clock net stops the session: its delay cell
        # would stand in the clock network
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {[on_clock_net $net]} {
            error [format "%s holds by %.3f ns on clock net %s: not repaired after routing" \
                $name $slack [$net getName]]
        }
        # The buffer's name gets a number appended: keep the one returned.
        # A pin that takes no buffer is listed.
        set chain [expr {[dict exists $chains $name] ? [dict get $chains $name] : {}}]
        if {![within_budget $name $chain "" [lindex $delay_cells 0]]} {
            dict set skipped $name [list $slack "functional setup budget below another delay cell"]
            continue
        }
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
# The clock swaps come first, then the electrical edits and the scan
# enable's delay cells, in the order of this session
foreach edit $clock_swaps {
    if {[dict exists $routed_names "size [lindex $edit 1]"]} {
        puts $channel [join $edit " "]
    } else {
        puts $channel "# [join $edit " "]: made on an object of this session, left to the ECO stage's own repair"
    }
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
