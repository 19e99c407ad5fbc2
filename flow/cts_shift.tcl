# ============================================================================
# cts_shift.tcl
# Hold repair in scan shift mode after the clock tree
# ============================================================================

# OpenSTA times one mode a session, so shift mode gets its own session on
# the tree that cts.tcl built and repaired in functional mode. In shift
# mode every register runs on clk and the scan data and enable pins are
# live, so the chain links and the scan enable carry hold paths that the
# functional mode does not time.

source [file dirname [info script]]/load.tcl
set_thread_count 4

set hold_margin 0.05
set shift_sdc   [file dirname $::env(SDC_FILE)]/shift.sdc

read_db $build/5_1_cts.odb
read_timing_views
read_wire_model
read_fitted_wire_rc
set ::clock_tree_built 1
read_sdc $shift_sdc
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
estimate_parasitics -placement

proc shift_slack {} {
    return [list [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast] \
                 [sta::worst_slack -min -corner slow] [sta::total_negative_slack -min -corner slow] \
                 [sta::worst_slack -max -corner slow]]
}

set before [shift_slack]

# ----------------------------------------------------------------------------
# Delay ahead of the scan enable's distribution
# ----------------------------------------------------------------------------

# scan_en may change at the clk edge in shift mode (input delay 0), while
# each register's clock arrives a tree's insertion later, so its SCE pin
# holds only if the scan enable's path is longer than that insertion at the
# fast corner. Repaired pin by pin, that took a delay cell on each of 499
# SCE pins in the ECO stage's shift session of a trial of the sized tree
# (561 on run pallene-16). The path has 30 ns to spare for setup in shift
# mode (input delay 10 ns, period 40 ns), so delay cells go once ahead of
# the whole distribution, at the pad, until every SCE pin holds by the
# margin below at both corners.
set scan_enable_cell   sg13g2_dlygate4sd3_1
set scan_enable_margin 0.15
set scan_enable_cells  0

proc scan_enable_hold {} {
    return [tcl::mathfunc::min {*}[lmap pin [get_pins */SCE] {get_property $pin slack_min}]]
}

set scan_enable_before [scan_enable_hold]
for {set round 0} {$round < 8} {incr round} {
    if {[scan_enable_hold] >= $scan_enable_margin} break
    set iterm [[ord::get_db_block] findITerm u_pad_scan_en/p2c]
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
            lappend loads "[[$load getInst] getName]/[[$load getMTerm] getName]"
        }
    }
    set box [$iterm getBBox]
    insert_buffer -buffer_cell $scan_enable_cell -net [[$iterm getNet] getName] -load_pins $loads \
        -location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
        -buffer_name scan_enable_delay$round
    incr scan_enable_cells
    legalize
    estimate_parasitics -placement
}
set scan_enable_after [scan_enable_hold]
puts [format "scan enable: %d delay cells at the pad, SCE hold %.3f ns before, %.3f ns after" \
    $scan_enable_cells $scan_enable_before $scan_enable_after]
report_checks -path_delay min -group_path_count 5 -format end
repair_timing -hold -hold_margin $hold_margin -verbose
legalize
global_connect
check_placement -verbose
estimate_parasitics -placement
set after [shift_slack]

# The lines join the report of the tree stage
set report [open $build/5_cts.rpt a]
puts $report [format "%-34s %10d cells, SCE hold %.3f ns before, %.3f ns after" "scan enable delay" \
    $scan_enable_cells $scan_enable_before $scan_enable_after]
foreach {label values} [list "shift before repair" $before "shift after repair" $after] {
    lassign $values hold_fast hold_fast_total hold_slow hold_slow_total setup_slow
    set text [format "%-34s hold fast %.3f (TNS %.3f), slow %.3f (TNS %.3f), setup slow %.3f ns" \
        $label $hold_fast $hold_fast_total $hold_slow $hold_slow_total $setup_slow]
    puts $text
    puts $report $text
}
close $report

report_checks -path_delay min -group_path_count 5 -format end
write_db $build/5_cts.odb
