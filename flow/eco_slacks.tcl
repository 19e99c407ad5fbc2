# ============================================================================
# eco_slacks.tcl
# Endpoint slacks of one mode and corner, for an ECO comparison
# ============================================================================

# One corner per session, as for the views, with sign-off's extraction of
# the same database

source [file dirname [info script]]/load.tcl
set_thread_count 4

set mode   $::env(SLACK_MODE)
set corner $::env(SLACK_CORNER)
set names  {slow slow_1p08V_125C fast fast_1p32V_m40C}
set scene  [dict get $names $corner]

read_timing_views $corner
read_db $build/6_final.odb

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_spef $::env(SLACK_SPEF)/$scene.spef

# ----------------------------------------------------------------------------
# Endpoints
# ----------------------------------------------------------------------------

set channel [open $::env(SLACK_OUT) w]
puts $channel "# $mode $scene setup [sta::worst_slack -max] hold [sta::worst_slack -min]"
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13*"]
set endpoints [concat [all_registers -data_pins] [all_registers -async_pins] \
                      [get_pins -of_objects $macros -filter "direction == input"] [all_outputs]]
foreach pin $endpoints {
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    puts $channel "[get_full_name $pin] $setup $hold"
}
close $channel

# ----------------------------------------------------------------------------
# Paths through the named cells
# ----------------------------------------------------------------------------

if {[info exists ::env(SLACK_THROUGH)] && $::env(SLACK_THROUGH) ne ""} {
    sta::redirect_file_begin $::env(SLACK_OUT).paths
    foreach name $::env(SLACK_THROUGH) {
        foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
            foreach delay {max min} {
                puts "### [get_full_name $pin] $delay"
                report_checks -through $pin -path_delay $delay -fields {slew cap} -digits 3
                puts "### endpoints"
                report_checks -through $pin -path_delay $delay -group_path_count 200 -endpoint_path_count 1 \
                    -format end -digits 4
            }
        }
    }

    # Endpoints behind the nets that the change taps or reroutes
    if {[info exists ::env(SLACK_NETS)]} {
        foreach name [split [string trim [read [open $::env(SLACK_NETS)]]] "\n"] {
            set net [get_nets -quiet [lindex $name 0]]
            if {$net eq ""} continue
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
                foreach delay {max min} {
                    puts "### tapped [get_full_name $pin] $delay"
                    report_checks -through $pin -path_delay $delay -group_path_count 400 \
                        -endpoint_path_count 1 -format end -digits 4
                }
            }
        }
    }
    sta::redirect_file_end
}
