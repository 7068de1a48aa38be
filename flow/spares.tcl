# ==============================================================================
# spares.tcl
# Spare-cell clusters and revision tie pairs
# ==============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc um {value} {
    global units
    return [expr {double($value) / $units}]
}

proc dbu {value} {
    global units
    return [expr {round($value * $units)}]
}

# ------------------------------------------------------------------------------
# Mix of one cluster
# ------------------------------------------------------------------------------
# The mix stands with the spare checks, which hold every cluster to it.
source [file dirname [info script]]/check_spares.tcl
set spare_mix [cluster_mix]

# The block's settings give the grid pitch (spare_grid_pitch). The four
# clusters nearest the control registers carry two more flops on ctl_clk.
source $::env(BLOCK_SETTINGS)
set grid_pitch   $spare_grid_pitch
set move_limit   7.0
set control_flop_clusters 4
set control_flops_each    2

# ------------------------------------------------------------------------------
# Free row intervals
# ------------------------------------------------------------------------------
set site_width 0
set row_height 0
set row_orient [dict create]
set free [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [$box yMin]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    dict set row_orient $y [$row getOrient]
    dict lappend free $y [list [$box xMin] [$box xMax]]
}

proc cut_interval {intervals low high} {
    set result {}
    foreach interval $intervals {
        lassign $interval a b
        if {$high <= $a || $low >= $b} {
            lappend result $interval
            continue
        }
        if {$low > $a} { lappend result [list $a $low] }
        if {$high < $b} { lappend result [list $high $b] }
    }
    return $result
}

proc block_box {x0 y0 x1 y1} {
    global free row_height
    dict for {y intervals} $free {
        if {$y + $row_height <= $y0 || $y >= $y1} continue
        dict set free $y [cut_interval $intervals $x0 $x1]
    }
}

# Fixed cells, macros with their halos, and placement blockages
set macro_halo [dbu 2.0]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    set halo [expr {[[$inst getMaster] isBlock] ? $macro_halo : 0}]
    block_box [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
              [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ------------------------------------------------------------------------------
# Port-register bands
# ------------------------------------------------------------------------------
# The activation registers' region, and the rows beside the result and south
# port pins, 8 um deep and 2 um beyond the pin span.
set bands {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend bands [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc pin_span {pattern} {
    global block
    set low  {}
    set high {}
    foreach term [$block getBTerms] {
        if {![string match $pattern [$term getName]]} continue
        set box [$term getBBox]
        set low  [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
        set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
    }
    return [list $low $high]
}

set band_depth [dbu 8.0]
set band_side  [dbu 2.0]
lassign [pin_span res_*] result_low result_high
lappend bands [list [expr {[$core xMax] - $band_depth}] [expr {$result_low - $band_side}] \
                    [$core xMax] [expr {$result_high + $band_side}]]

set south_low  [$core xMax]
set south_high [$core xMin]
foreach term [$block getBTerms] {
    if {![regexp {^(axi_|wgt_|ctl_|clk|rst_n)} [$term getName]]} continue
    set box [$term getBBox]
    set south_low  [expr {min($south_low,  [$box xMin])}]
    set south_high [expr {max($south_high, [$box xMax])}]
}
lappend bands [list [expr {$south_low - $band_side}] [$core yMin] \
                    [expr {$south_high + $band_side}] [expr {[$core yMin] + $band_depth}]]

foreach band $bands {
    block_box {*}$band
}

# ------------------------------------------------------------------------------
# Spot finder
# ------------------------------------------------------------------------------
# Lower left corner of the legal spot, rows high and width wide, whose centre
# is nearest to the target, or an empty list beyond the limit.
proc find_spot {target_x target_y rows width limit} {
    global free row_height site_width
    set best {}
    set best_distance {}
    foreach y [lsort -integer [dict keys $free]] {
        set centre_y [expr {$y + $rows * $row_height / 2.0}]
        if {$limit ne "" && abs($centre_y - $target_y) > $limit} continue
        set intervals [dict get $free $y]
        for {set above 1} {$above < $rows} {incr above} {
            set upper [expr {$y + $above * $row_height}]
            if {![dict exists $free $upper]} {
                set intervals {}
                break
            }
            set merged {}
            foreach a_interval $intervals {
                lassign $a_interval a0 a1
                foreach b_interval [dict get $free $upper] {
                    lassign $b_interval b0 b1
                    set low [expr {max($a0, $b0)}]
                    set high [expr {min($a1, $b1)}]
                    if {$high > $low} { lappend merged [list $low $high] }
                }
            }
            set intervals $merged
        }
        foreach interval $intervals {
            lassign $interval low high
            set low  [expr {($low + $site_width - 1) / $site_width * $site_width}]
            set high [expr {$high / $site_width * $site_width}]
            if {$high - $low < $width} continue
            set x [expr {round(($target_x - $width / 2.0) / $site_width) * $site_width}]
            set x [expr {max($low, min($x, $high - $width))}]
            set distance [expr {abs($x + $width / 2.0 - $target_x) + abs($centre_y - $target_y)}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best [list $x $y]
                set best_distance $distance
            }
        }
    }
    if {$best eq "" || ($limit ne "" && $best_distance > $limit)} {
        return {}
    }
    return $best
}

proc orient_of {y} {
    global row_orient
    return [expr {[dict get $row_orient $y] eq "R0" ? "R0" : "MX"}]
}

# Cells of one row, left to right, from a spot, each FIRM in the row's
# orientation.
proc place_row {insts x y} {
    foreach inst $insts {
        $inst setOrient [orient_of $y]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [[$inst getMaster] getWidth]
    }
}

# ------------------------------------------------------------------------------
# Clock and scan nets
# ------------------------------------------------------------------------------
set clock_nets [dict create]
foreach port {clk ctl_clk} {
    dict set clock_nets $port [[$block findBTerm $port] getNet]
}
set scan_enable [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------
proc make_cell {name master_name} {
    global block db
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spare cells: no master $master_name"
    }
    return [odb::dbInst_create $block $master $name]
}

proc tie_inputs {inst net} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] eq "NULL"} {
            $term connect $net
        }
    }
}

# The grid is anchored just east of the activation band and on the centre
# line of the activation pins, so that one cluster serves the band.
set anchor_x [expr {[lindex [lindex $bands 0] 2] + [dbu 4.0]}]
set anchor_y [expr {([lindex [lindex $bands 0] 1] + [lindex [lindex $bands 0] 3]) / 2}]
set pitch [dbu $grid_pitch]
set first_x [expr {$anchor_x - (($anchor_x - [$core xMin]) / $pitch) * $pitch}]
set first_y [expr {$anchor_y - (($anchor_y - [$core yMin]) / $pitch) * $pitch}]

set clusters {}
set spares {}
set tie_nets {}
set dropped {}
set index 0

# Two rows of like width, widest cells first
set cluster_rows [dict create 0 {} 1 {}]
set widths [dict create 0 0 1 0]
set sized {}
foreach {type master_name tie} $spare_mix {
    lappend sized [list [[$db findMaster $master_name] getWidth] $type $master_name $tie]
}
foreach cell [lsort -integer -decreasing -index 0 $sized] {
    set row [expr {[dict get $widths 0] <= [dict get $widths 1] ? 0 : 1}]
    dict lappend cluster_rows $row [lrange $cell 1 end]
    dict incr widths $row [lindex $cell 0]
}
set cluster_width [expr {max([dict get $widths 0], [dict get $widths 1])}]

proc place_cluster {x y} {
    global block clock_nets scan_enable cluster_rows cluster_width row_height
    global index spares tie_nets clusters
    set prefix [format spare_c%02d $index]

    set ties [dict create high [odb::dbNet_create $block ${prefix}_high] \
                          low  [odb::dbNet_create $block ${prefix}_low]]
    foreach row {0 1} {
        set insts {}
        foreach cell [dict get $cluster_rows $row] {
            lassign $cell type master_name tie
            set inst [make_cell ${prefix}_$type $master_name]
            switch $type {
                tie_high { [$inst findITerm H] connect [dict get $ties high] }
                tie_low  { [$inst findITerm L] connect [dict get $ties low] }
                flop {
                    [$inst findITerm CLK] connect [dict get $clock_nets clk]
                    [$inst findITerm SE] connect $scan_enable
                    [$inst findITerm D] connect [dict get $ties low]
                }
                default { tie_inputs $inst [dict get $ties $tie] }
            }
            if {$type ne "flop"} {
                $inst setDoNotTouch 1
            }
            lappend insts $inst
            lappend spares [list $inst $prefix $type]
        }
        place_row $insts $x [expr {$y + $row * $row_height}]
    }
    lappend tie_nets {*}[dict values $ties]
    block_box $x $y [expr {$x + $cluster_width}] [expr {$y + 2 * $row_height}]
    lappend clusters [list $prefix [expr {$x + $cluster_width / 2}] [expr {$y + $row_height}] [dict get $ties low]]
    incr index
}

for {set grid_y $first_y} {$grid_y < [$core yMax]} {incr grid_y $pitch} {
    for {set grid_x $first_x} {$grid_x < [$core xMax]} {incr grid_x $pitch} {
        set spot [find_spot $grid_x $grid_y 2 $cluster_width [dbu $move_limit]]
        if {$spot eq ""} {
            lappend dropped [list $grid_x $grid_y]
            continue
        }
        place_cluster {*}$spot
    }
}

# Grid points on a macro or a band
# Where the block's settings ask for it, such a point's cluster goes to the
# nearest free rows instead, so that the cells in the gaps beside the macros
# keep a cluster within reach. A spot within a quarter pitch of a placed
# cluster serves the same cells and is left out.
set moved 0
if {$spare_move_dropped} {
    foreach point $dropped {
        lassign $point grid_x grid_y
        set spot [find_spot $grid_x $grid_y 2 $cluster_width {}]
        if {$spot eq ""} continue
        lassign $spot x y
        set centre_x [expr {$x + $cluster_width / 2}]
        set centre_y [expr {$y + $row_height}]
        set nearest {}
        foreach cluster $clusters {
            set distance [expr {abs([lindex $cluster 1] - $centre_x) + abs([lindex $cluster 2] - $centre_y)}]
            if {$nearest eq "" || $distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest ne "" && $nearest < $pitch / 4} continue
        puts [format "Spare cluster spare_c%02d for grid point (%.1f, %.1f) at (%.1f, %.1f)" \
            $index [um $grid_x] [um $grid_y] [um $centre_x] [um $centre_y]]
        place_cluster $x $y
        incr moved
    }
}
puts [format "Spare grid: %d points dropped, %d of them placed at the nearest free rows" \
    [llength $dropped] $moved]

# ------------------------------------------------------------------------------
# Control-clock flops
# ------------------------------------------------------------------------------
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
    if {![string match $::env(INST_PREFIX)u_control.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
}
if {$count == 0} {
    error "spare cells: no control registers found"
}
set control_x [expr {$sum_x / $count}]
set control_y [expr {$sum_y / $count}]

set ranked {}
foreach cluster $clusters {
    lassign $cluster prefix x y
    lappend ranked [list [expr {abs($x - $control_x) + abs($y - $control_y)}] {*}$cluster]
}
set flop_master [$db findMaster SDFHx1_ASAP7_75t_L]
foreach cluster [lrange [lsort -real -index 0 $ranked] 0 [expr {$control_flop_clusters - 1}]] {
    lassign $cluster distance prefix x y low
    set width [expr {$control_flops_each * [$flop_master getWidth]}]
    set spot [find_spot $x $y 1 $width {}]
    if {$spot eq ""} {
        error "spare cells: no room for the control flops of $prefix"
    }
    set insts {}
    for {set flop 0} {$flop < $control_flops_each} {incr flop} {
        set inst [make_cell ${prefix}_ctl_flop$flop SDFHx1_ASAP7_75t_L]
        [$inst findITerm CLK] connect [dict get $clock_nets ctl_clk]
        [$inst findITerm SE] connect $scan_enable
        [$inst findITerm D] connect $low
        lappend insts $inst
        lappend spares [list $inst $prefix ctl_flop$flop]
    }
    lassign $spot spot_x spot_y
    place_row $insts $spot_x $spot_y
    block_box $spot_x $spot_y [expr {$spot_x + $width}] [expr {$spot_y + $row_height}]
}

# The tie nets are held only now, since a held net takes no new pin.
foreach net $tie_nets {
    $net setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Revision tie pairs
# ------------------------------------------------------------------------------
# Each pair stands beside the read-path gate that its bit feeds, the high
# cell first.
set revision {}
for {set bit 0} {$bit < 8} {incr bit} {
    set pair {}
    foreach side {high low} {
        set inst [$block findInst "$::env(INST_PREFIX)u_control.u_revision.g_bit\\\[$bit\\\].u_$side"]
        if {$inst eq "NULL"} {
            set inst [$block findInst "$::env(INST_PREFIX)u_control.u_revision.g_bit\[$bit\].u_$side"]
        }
        if {$inst eq "NULL"} {
            error "revision bit $bit: no $side tie cell"
        }
        lappend pair $inst
    }
    set target {}
    foreach inst $pair {
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
            foreach load [[$term getNet] getITerms] {
                if {[$load isInputSignal]} {
                    set target [[$load getInst] getLocation]
                }
            }
        }
    }
    if {$target eq ""} {
        error "revision bit $bit: neither tie cell drives the read path"
    }
    set width 0
    foreach inst $pair {
        incr width [[$inst getMaster] getWidth]
    }
    set spot [find_spot {*}$target 1 $width {}]
    place_row $pair {*}$spot
    lassign $spot x y
    block_box $x $y [expr {$x + $width}] [expr {$y + $row_height}]
    foreach inst $pair {
        $inst setDoNotTouch 1
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                [$term getNet] setDoNotTouch 1
            }
        }
        lappend revision $inst
    }
}

# The new cells take their supply pins from the global connection rules.
global_connect

# ------------------------------------------------------------------------------
# Lists
# ------------------------------------------------------------------------------
write_cells $::env(PNR_DIR)/spares.txt [lmap entry $spares { lrange $entry 0 1 }]
write_cells $::env(PNR_DIR)/revision_cells.txt [lmap inst $revision { list $inst revision }]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------
set placed 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        incr placed
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set spare_area 0.0
foreach entry $spares {
    set master [[lindex $entry 0] getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set mix_counts [dict create]
set mix_area 0.0
foreach {type master_name tie} $spare_mix {
    dict incr mix_counts [regsub {_ASAP7_75t_\w+$} $master_name {}]
    set master [$db findMaster $master_name]
    set mix_area [expr {$mix_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set mix_text [lmap {name count} $mix_counts { format "%d %s" $count $name }]

set flops [llength [lsearch -all -regexp [lmap entry $spares { lindex $entry 2 }] {flop}]]
puts [format "Spare mix: %d cells of %.2f um2 a cluster (%s)" \
    [expr {[llength $spare_mix] / 3}] $mix_area [join $mix_text ", "]]
puts [format "Spare cells: %d clusters, %d cells (%d flops, %d on ctl_clk), %.2f%% of %d standard cells" \
    [llength $clusters] [llength $spares] $flops [expr {$control_flop_clusters * $control_flops_each}] \
    [expr {100.0 * [llength $spares] / $placed}] $placed]
puts [format "Spare area: %.1f um2, %.2f%% of %.1f um2 of standard cells" \
    $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
