# ============================================================================
# spares.tcl
# Spare cell groups, for the routing stage and the ECO stage
# ============================================================================

# A group of each spare cell, its inputs tied low by tie cells of at most
# eight loads. The routing stage puts one group in each square of 200 um
# that holds cells; the ECO stage adds one beside a new cell that lies
# beyond the reach of every group.
set spare_cells    {sg13g2_inv_2 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_a21oi_1
                    sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_4
                    sg13g2_dfrbpq_1}
set spare_reach    150.0
set tie_fanout     8

proc new_instance {name master_name x y} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "cell $master_name not in the libraries"
    }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc add_spare_group {prefix x y} {
    global spare_cells tie_fanout
    set inputs {}
    set members {}
    foreach cell $spare_cells {
        set inst [new_instance ${prefix}_$cell $cell $x $y]
        lappend members $inst
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] eq "INPUT"} {
                lappend inputs $iterm
            }
        }
    }

    # Inputs tied low, at most eight to a tie cell
    set tie_index 0
    for {set first 0} {$first < [llength $inputs]} {incr first $tie_fanout} {
        set tie [new_instance ${prefix}_tie$tie_index sg13g2_tielo $x $y]
        set net [odb::dbNet_create [ord::get_db_block] ${prefix}_low$tie_index]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $tie_fanout - 1}]] {
            $iterm connect $net
        }
        lappend members $tie
        incr tie_index
    }
    return $members
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
