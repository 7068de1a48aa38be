# ==============================================================================
# check_spares.tcl
# Spare and revision cells as placed
# ==============================================================================

# ------------------------------------------------------------------------------
# Mix of one cluster
# ------------------------------------------------------------------------------
# Type, cell and the tie that holds its inputs. NAND and AOI inputs sit high,
# the rest low, so that every spare holds a static state.
#
# Two cells of each delay size stand in every cluster, so that an ECO's first
# hold repair in a cluster leaves the other one in place. The second cell of
# a size takes a suffix, so that the ECO's search by type (delay1, delay3)
# still finds the first.
proc cluster_mix {} {
    return {
        inv1     INVx1_ASAP7_75t_L    low
        inv2     INVx2_ASAP7_75t_L    low
        buf2a    BUFx2_ASAP7_75t_L    low
        buf2b    BUFx2_ASAP7_75t_L    low
        buf4     BUFx4_ASAP7_75t_L    low
        delay1   HB1xp67_ASAP7_75t_L  low
        delay1b  HB1xp67_ASAP7_75t_L  low
        delay3   HB3xp67_ASAP7_75t_L  low
        delay3b  HB3xp67_ASAP7_75t_L  low
        nand2    NAND2x1_ASAP7_75t_L  high
        nand3    NAND3x1_ASAP7_75t_L  high
        nor2     NOR2x1_ASAP7_75t_L   low
        nor3     NOR3x1_ASAP7_75t_L   low
        aoi22    AOI22x1_ASAP7_75t_L  high
        oai22    OAI22x1_ASAP7_75t_L  low
        xor2     XOR2x1_ASAP7_75t_L   low
        xnor2    XNOR2x1_ASAP7_75t_L  low
        flop     SDFHx1_ASAP7_75t_L   low
        tie_high TIEHIx1_ASAP7_75t_L  {}
        tie_low  TIELOx1_ASAP7_75t_L  {}
    }
}

# ------------------------------------------------------------------------------
# Lists
# ------------------------------------------------------------------------------
# One line a cell: name, cell, lower left corner in um, orientation, cluster
# and the nets on its input pins. The checks after each stage compare with it.
proc write_cells {file_name insts_with_cluster} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set out [open $file_name w]
    puts $out "# instance cell x_um y_um orientation cluster pin=net"
    foreach entry $insts_with_cluster {
        lassign $entry inst cluster
        lassign [$inst getLocation] x y
        set pins {}
        foreach term [$inst getITerms] {
            if {![$term isInputSignal] && ![$term isOutputSignal]} continue
            set net [expr {[$term getNet] eq "NULL" ? "open" : [[$term getNet] getName]}]
            if {[string match spare_* $net] || [string match *u_revision* [$inst getName]]} {
                lappend pins "[[$term getMTerm] getName]=$net"
            }
        }
        puts $out [format "%-28s %-22s %10.3f %10.3f %-3s %-10s %s" [$inst getName] \
            [[$inst getMaster] getName] [expr {double($x) / $units}] [expr {double($y) / $units}] [$inst getOrient] $cluster [join $pins " "]]
    }
    close $out
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# Every cluster of the spare list must hold the cells of its mix, counted by
# cell in the database, used spares included. A cluster's extra cells (the
# control flops) are allowed.
proc spare_mix_faults {list_dir} {
    set block [ord::get_db_block]
    set needed [dict create]
    foreach {type master tie} [cluster_mix] {
        dict incr needed $master
    }

    set path $list_dir/spares.txt
    if {![file exists $path]} {
        error "spare check: no list $path"
    }
    set held [dict create]
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        lassign $line name master x y orient cluster
        if {![regexp {^spare_c[0-9]+$} $cluster]} {
            error "spare check: unparsed line of $path: $line"
        }
        if {![dict exists $held $cluster]} {
            dict set held $cluster {}
        }
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            dict update held $cluster counts {
                dict incr counts [[$inst getMaster] getName]
            }
        }
    }
    close $file
    if {![dict size $held]} {
        error "spare check: $path lists no cluster"
    }

    set faults {}
    dict for {cluster counts} $held {
        dict for {master count} $needed {
            set have [expr {[dict exists $counts $master] ? [dict get $counts $master] : 0}]
            if {$have < $count} {
                lappend faults "$cluster holds $have of the $count $master of its mix"
            }
        }
    }
    return $faults
}

# Every cell of the lists written at placement must stand with its cell, place,
# orientation and tie pins unchanged, logic spares and revision cells held by
# dont_touch, logic spare outputs open, and spare flops clocked and stitched.
# No other cell may take the spare prefix.
proc check_spares {list_dir} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set faults {}
    set listed [dict create]
    set counts [dict create spare 0 revision 0 flop 0]

    foreach list_name {spares.txt revision_cells.txt} {
        set path $list_dir/$list_name
        if {![file exists $path]} {
            error "spare check: no list $path"
        }
        set file [open $path]
        set lines [lsearch -all -inline -not [split [string trim [read $file]] "\n"] #*]
        close $file
        if {![llength $lines]} {
            error "spare check: $path is empty"
        }

        foreach line $lines {
            set pins [lassign $line name master x y orient cluster]
            dict set listed $name 1
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                lappend faults "$name is gone"
                continue
            }
            if {[[$inst getMaster] getName] ne $master} {
                lappend faults "$name is now [[$inst getMaster] getName], not $master"
            }
            lassign [$inst getLocation] now_x now_y
            if {$now_x != round($x * $units) || $now_y != round($y * $units) || [$inst getOrient] ne $orient} {
                lappend faults [format "%s moved from (%.3f, %.3f) %s to (%.3f, %.3f) %s" $name $x $y $orient \
                    [expr {double($now_x) / $units}] [expr {double($now_y) / $units}] [$inst getOrient]]
            }
            if {[$inst getPlacementStatus] ne "FIRM"} {
                lappend faults "$name is [$inst getPlacementStatus], not FIRM"
            }
            foreach pin $pins {
                lassign [split $pin =] term_name net_name
                set term [$inst findITerm $term_name]
                set net [expr {$term eq "NULL" || [$term getNet] eq "NULL" ? "open" : [[$term getNet] getName]}]
                if {$net ne $net_name} {
                    lappend faults "$name/$term_name is on $net, not $net_name"
                }
            }

            set flop [[$inst getMaster] isSequential]
            if {$flop} {
                dict incr counts flop
                foreach term_name {CLK SE SI QN} {
                    if {[[$inst findITerm $term_name] getNet] eq "NULL"} {
                        lappend faults "spare flop $name has no net on $term_name"
                    }
                }
            } else {
                if {![$inst isDoNotTouch]} {
                    lappend faults "$name is not dont_touch"
                }
            }
            if {$cluster eq "revision"} {
                dict incr counts revision
            } else {
                dict incr counts spare
                if {!$flop} {
                    foreach term [$inst getITerms] {
                        if {[$term isOutputSignal] && [$term getNet] ne "NULL"
                            && ![string match spare_* [[$term getNet] getName]]} {
                            lappend faults "spare $name drives [[$term getNet] getName]"
                        }
                    }
                }
            }
        }
    }

    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && ![dict exists $listed [$inst getName]]} {
            lappend faults "[$inst getName] is not in the spare list"
        }
    }
    lappend faults {*}[spare_mix_faults $list_dir]

    if {[llength $faults]} {
        foreach fault [lrange $faults 0 19] {
            puts "Spare check: $fault"
        }
        error "spare check failed: [llength $faults] faults"
    }
    puts [format "Spare check: %d spare cells (%d flops) and %d revision cells as placed" \
        [dict get $counts spare] [dict get $counts flop] [dict get $counts revision]]
}

# ------------------------------------------------------------------------------
# Hand-off lists
# ------------------------------------------------------------------------------
# The lists again from the database as it stands, in the order of the
# placement's lists, for the hand-off.
proc write_final_lists {list_dir prefix} {
    set block [ord::get_db_block]
    foreach list_name {spares.txt revision_cells.txt} {
        set file [open $list_dir/$list_name]
        set entries {}
        foreach line [split [string trim [read $file]] "\n"] {
            if {[string match #* $line]} continue
            lappend entries [list [$block findInst [lindex $line 0]] [lindex $line 5]]
        }
        close $file
        write_cells $list_dir/$prefix$list_name $entries
    }
}
