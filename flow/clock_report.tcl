# ============================================================================
# clock_report.tcl
# Clock-net transitions and insertion delays of the final database, one
# mode at the slow corner, on sign-off's extraction
# ============================================================================

# Run by make tree-report, once for each mode, in a session of its own with
# only the slow corner loaded. Every clock net is walked from its pad
# through buffers, delay cells, clock gates and multiplexers, and the
# output transition of each driver is read, gate and pad outputs included;
# the pads' outputs that face the board are not clock nets of the core.
# The lines go to CLOCK_REPORT.

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/scan_order.tcl
set_thread_count 4

set mode $::env(VIEW_MODE)
set spef $::env(SIGNOFF_SPEF)
set out  [open $::env(CLOCK_REPORT) w]

read_timing_views slow
read_db $build/6_final.odb
set ::clock_tree_built 1
read_sdc [file dirname $::env(SDC_FILE)]/$mode.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
read_spef $spef

set drivers 0
foreach port {clk rx_clk spi_sck} {
    set worst 0.0
    set where ""
    set count 0
    set over 0
    foreach net [clock_nets_below [clock_pad_nets $port]] {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set slew [get_property [get_pins $name] slew_max]
            incr count
            if {$slew > 0.3} {
                incr over
            }
            if {$slew > $worst} {
                set worst $slew
                set where $name
            }
        }
    }
    if {$count == 0} {
        error "no clock net driver found below the $port pad"
    }
    incr drivers $count
    puts $out [format "slew %-6s %-8s worst %.3f ns at %s, %d drivers, %d over 0.3 ns" \
        $mode $port $worst $where $count $over]
}

# Insertion delay of the registers of each clock, macros aside
foreach clock [lsort [lmap c [all_clocks] {get_name $c}]] {
    set values {}
    foreach pin [get_pins -quiet [all_registers -clock $clock -edge_triggered -clock_pins]] {
        if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend values [get_property $pin arrival_max_rise]
    }
    if {[llength $values] == 0} continue
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    puts $out [format "insertion %-6s %-8s registers %5d mean %.3f ns min %.3f max %.3f span %.3f" \
        $mode $clock [llength $values] [expr {$sum / [llength $values]}] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
close $out
puts "clock_report: $mode, $drivers clock net drivers read"
