# ==============================================================================
# check_spares_eco.tcl
# Spare check that also reads an ECO's used spares
# ==============================================================================

# The layout stages run the check of flow/check_spares.tcl. This one
# replaces it in the own check of a final database, where it serves the base
# and a metal-only ECO alike.
# Every cell of the lists must stand with its cell, place and orientation
# unchanged, FIRM, and with every listed pin on its listed net. Free logic
# spares keep every input on a tie net of their cluster, their outputs open
# and dont_touch, spare flops stay clocked and stitched, and revision cells
# stay dont_touch. No other cell may take the spare prefix.
#
# The folder of a metal-only ECO also holds its list of used spares and its
# edit log. A used spare keeps its cell, place and orientation, has every pin
# on the net of the ECO's list and no other pin connected, and every pin that
# the log moves must stand on the net that the log gives it last.
proc spare_find_inst {block name} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
    }
    return $inst
}

proc check_spares {list_dir} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set faults {}
    set listed [dict create]
    set counts [dict create spare 0 revision 0 flop 0 used 0]

    # Used spares and edit log of an ECO
    set used [dict create]
    set edits [dict create]
    set logged_revision ""
    set eco [file exists $list_dir/spares_used.txt]
    if {!$eco && [file exists $list_dir/eco_edits.txt]} {
        error "spare check: $list_dir holds an edit log but no list of used spares"
    }
    if {$eco} {
        set file [open $list_dir/spares_used.txt]
        foreach line [split [read $file] "\n"] {
            if {[string match #* $line] || ![regexp {^(\S+)} $line -> name]} continue
            dict set used $name 1
        }
        close $file

        set path $list_dir/eco_edits.txt
        if {![file exists $path]} {
            error "spare check: $list_dir lists used spares but holds no edit log"
        }
        set file [open $path]
        foreach line [split [read $file] "\n"] {
            if {[regexp {^connect (\S+)/([^/\s]+) to (\S+) \(was (\S+)\)$} $line -> inst_name pin net_name]} {
                dict set edits $inst_name/$pin [list $inst_name $pin $net_name]
            } elseif {[regexp {^REVISION 0x([0-9A-Fa-f]+)$} $line -> value]} {
                set logged_revision [expr {"0x$value" + 0}]
            } elseif {$line ne "" && ![regexp {^(take |new net |hold: |slew: |scan_en: |clock: |result interface: |touched nets |  \S+$)} $line]} {
                error "spare check: unparsed line of $path: $line"
            }
        }
        close $file
        if {![dict size $edits]} {
            error "spare check: $path moves no pin"
        }
    }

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
            set listed_pins [dict create]
            set off_tie 0
            foreach pin $pins {
                lassign [split $pin =] term_name net_name
                dict set listed_pins $term_name $net_name
                if {![regexp {^spare_c[0-9]+_(high|low)$} $net_name]} {
                    set off_tie 1
                }
                set term [$inst findITerm $term_name]
                set net [expr {$term eq "NULL" || [$term getNet] eq "NULL" ? "open" : [[$term getNet] getName]}]
                if {$net ne $net_name} {
                    lappend faults "$name/$term_name is on $net, not $net_name"
                }
            }

            set flop [[$inst getMaster] isSequential]
            set is_used [dict exists $used $name]
            if {$flop} {
                dict incr counts flop
                foreach term_name {CLK SE SI QN} {
                    if {[[$inst findITerm $term_name] getNet] eq "NULL"} {
                        lappend faults "spare flop $name has no net on $term_name"
                    }
                }
            } elseif {!$is_used && ![$inst isDoNotTouch]} {
                lappend faults "$name is not dont_touch"
            }
            if {$cluster eq "revision"} {
                dict incr counts revision
                continue
            }

            dict incr counts spare
            if {$is_used} {
                dict incr counts used
                if {!$off_tie} {
                    lappend faults "$name is listed as used, but its list line holds tie nets only"
                }
            } elseif {$off_tie} {
                lappend faults "$name is not in the used list, but its list line holds a net off the tie nets"
            }
            if {!$flop} {
                foreach term [$inst getITerms] {
                    if {![$term isInputSignal] && ![$term isOutputSignal]} continue
                    set term_name [[$term getMTerm] getName]
                    if {[dict exists $listed_pins $term_name]} continue
                    set net [expr {[$term getNet] eq "NULL" ? "open" : [[$term getNet] getName]}]
                    if {[$term isInputSignal]} {
                        lappend faults "spare $name/$term_name is on $net, not in the list"
                    } elseif {$net ne "open"} {
                        lappend faults "spare $name drives $net"
                    }
                }
            }
        }
    }

    foreach name [dict keys $used] {
        if {![dict exists $listed $name]} {
            lappend faults "used spare $name is not in the spare list"
        }
    }

    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]] && ![dict exists $listed [$inst getName]]} {
            lappend faults "[$inst getName] is not in the spare list"
        }
    }

    # Pins of the edit log
    dict for {key edit} $edits {
        lassign $edit inst_name pin net_name
        set inst [spare_find_inst $block $inst_name]
        set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
        if {$term eq "NULL"} {
            lappend faults "$key of the edit log does not exist"
            continue
        }
        set net [expr {[$term getNet] eq "NULL" ? "open" : [[$term getNet] getName]}]
        if {$net ne $net_name} {
            lappend faults "$key is on $net, not on $net_name as the edit log leaves it"
        }
    }

    # REVISION as the read path takes it: each bit from the one tie cell of
    # its pair whose net has loads. The tie cells sit in the engine, which is
    # the instance INST_PREFIX in a derivative's top.
    set engine [expr {[info exists ::env(INST_PREFIX)] ? $::env(INST_PREFIX) : ""}]
    set revision_value 0
    for {set bit 0} {$bit < 8} {incr bit} {
        set loaded {}
        foreach side {high low} {
            set inst [spare_find_inst $block "${engine}u_control.u_revision.g_bit\\\[$bit\\\].u_$side"]
            if {$inst eq "NULL"} {
                lappend faults "revision bit $bit has no $side cell"
                continue
            }
            foreach term [$inst getITerms] {
                if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
                foreach load [[$term getNet] getITerms] {
                    if {[$load isInputSignal]} {
                        lappend loaded $side
                        break
                    }
                }
            }
        }
        if {[llength $loaded] != 1} {
            lappend faults "revision bit $bit is read from [expr {[llength $loaded] ? {both cells} : {neither cell}}]"
        } elseif {$loaded eq "high"} {
            set revision_value [expr {$revision_value | (1 << $bit)}]
        }
    }
    if {$logged_revision ne "" && $revision_value != $logged_revision} {
        lappend faults [format "the tie cells give REVISION 0x%02X, the edit log 0x%02X" $revision_value $logged_revision]
    }

    if {[llength $faults]} {
        foreach fault [lrange $faults 0 19] {
            puts "Spare check: $fault"
        }
        error "spare check failed: [llength $faults] faults"
    }
    puts [format "Spare check: %d spare cells (%d flops, %d used) and %d revision cells as placed" \
        [dict get $counts spare] [dict get $counts flop] [dict get $counts used] [dict get $counts revision]]
    puts [format "Spare check: REVISION 0x%02X in the tie cells" $revision_value]
    if {$eco} {
        puts "Spare check: [dict size $edits] pins of the edit log on their nets"
    }
}
