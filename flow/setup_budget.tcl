# ============================================================================
# setup_budget.tcl
# Functional setup slack of registers for shift-mode delay cells
# ============================================================================

# A delay cell that the shift session puts ahead of a register pin slows
# the pin's functional paths too. On pallene-33 one sg13g2_dlygate4sd3_1
# ahead of u_spi_port.held_wdata[0] took spi_mosi's functional setup there
# from +0.628 to -0.031 ns. This session writes the slow
# corner's functional setup slack of every register pin within reach of
# the delay cells, on sign-off's parasitics of the routed database, and
# the shift session holds its cells to it.

source [file dirname [info script]]/load.tcl
set_thread_count 4

set budget_file $build/7_eco_setup.txt
set spef_dir    $::env(ECO_SPEF)
# Two of the largest delay cells and their wires stay below this
set reach       3.0

read_db $build/6_route.odb
read_timing_views {slow}
define_process_corner -ext_model_index 0 slow
read_spef -corner slow $spef_dir/slow_1p08V_125C.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set slacks [dict create]
foreach path [find_timing_paths -path_delay max -slack_max $reach \
                  -group_path_count 100000 -endpoint_path_count 1] {
    set name [get_full_name [get_property $path endpoint]]
    if {[string first / $name] < 0} continue
    set slack [get_property $path slack]
    if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} {
        dict set slacks $name $slack
    }
}

set channel [open $budget_file w]
puts $channel "# Functional setup slack at the slow corner, flow/setup_budget.tcl"
dict for {name slack} $slacks {
    puts $channel [format "%s %.4f" $name $slack]
}
close $channel
puts "register pins within $reach ns of functional setup: [dict size $slacks]"
