# ============================================================================
# droute.tcl
# Detailed routing, a last antenna round and fill cells
# ============================================================================

source [file dirname [info script]]/load.tcl
set_thread_count 8

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set diode_cell     sg13g2_antennanp
set fill_cells     {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set antenna_rounds 1

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

read_db $build/6_1_groute.odb
read_timing_views
read_wire_model
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set block [ord::get_db_block]
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# The same layers as for global routing
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ----------------------------------------------------------------------------
# Detailed routing
# ----------------------------------------------------------------------------

set route_arguments [list \
    -output_drc $build/6_route_drc.rpt \
    -verbose    1]

detailed_route {*}$route_arguments
write_db $build/6_2_droute.odb

# The diodes went in from the global routes. What the routed wires still
# break gets one more round, since each round reruns the router's first
# passes (26 minutes in run pallene-3b); what is left after it is reported.
# Nets that the tree stage keeps from repair are opened for the rounds and
# closed again, as in route.tcl
set kept_nets {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 0
        lappend kept_nets $net
    }
}
for {set round 0} {$round < $antenna_rounds} {incr round} {
    if {[check_antennas] == 0} break
    repair_antennas $diode_cell -iterations 5 -ratio_margin 30
    detailed_route {*}$route_arguments
}
foreach net $kept_nets {
    $net setDoNotTouch 1
}
set antenna_nets [check_antennas -report_file $build/6_route_antennas.rpt]

# ----------------------------------------------------------------------------
# Fill cells
# ----------------------------------------------------------------------------

# Plain fill only: decap placed after routing breaks Metal1 spacing
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Report and checkpoint
# ----------------------------------------------------------------------------

proc count_lines {file pattern} {
    if {![file exists $file]} {
        return -1
    }
    set count 0
    set channel [open $file]
    while {[gets $channel text] >= 0} {
        if {[regexp $pattern $text]} {
            incr count
        }
    }
    close $channel
    return $count
}

estimate_parasitics -global_routing
file copy -force $build/6_1_groute.rpt $build/6_route.rpt
set report [open $build/6_route.rpt a]
foreach {label value} [list \
    "congested global cells"       [count_lines $build/6_route_congestion.rpt {^violation type}] \
    "router violations"            [count_lines $build/6_route_drc.rpt {^violation type}] \
    "antenna nets"                 $antenna_nets \
    "routed setup worst slack ns"  [format %.3f [sta::worst_slack -max]] \
    "routed hold worst slack ns"   [format %.3f [sta::worst_slack -min]] \
] {
    set text [format "%-32s %12s" $label $value]
    puts $text
    puts $report $text
}
close $report

write_db $build/6_route.odb
