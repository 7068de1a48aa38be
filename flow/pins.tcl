# ==============================================================================
# pins.tcl
# Port placement by interface and edge
# ==============================================================================

set tech  [ord::get_db_tech]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set die_right [expr {double([$die xMax]) / $units}]
set die_top   [expr {double([$die yMax]) / $units}]

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
proc ports_matching {patterns} {
    global block
    set names {}
    foreach term [$block getBTerms] {
        set name [$term getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    if {![llength $names]} {
        error "no port matches $patterns"
    }
    lsort -dictionary $names
}

# Spreads the ports evenly over one stretch of an edge, in order, and lets
# the pin placer move each onto the nearest free track of the layer.
proc place_ports {names edge layer from to} {
    global die_right die_top
    set count [llength $names]
    set step  [expr {($to - $from) / $count}]
    set at    [expr {$from + $step / 2}]
    foreach name $names {
        switch $edge {
            west  { set location [list 0 $at] }
            east  { set location [list $die_right $at] }
            south { set location [list $at 0] }
            north { set location [list $at $die_top] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set at [expr {$at + $step}]
    }
}

proc macro_boxes {master} {
    global block units
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            set box [$inst getBBox]
            lappend boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                expr {double($value) / $units}
            }]
        }
    }
    return $boxes
}

# ------------------------------------------------------------------------------
# Activation stream, west edge
# ------------------------------------------------------------------------------
# The banks block M1 to M4 and M5 runs north and south, so these pins come in
# on M6, two tracks apart, in a band at the middle of the edge that the power
# grid keeps free of M6 straps. The handshake pins sit in the middle of the
# data bits, next to the control logic of the scatter.
set activation_data   [ports_matching {act_data*}]
set activation_half   [expr {[llength $activation_data] / 2}]
set activation_ports  [concat \
    [lrange $activation_data 0 [expr {$activation_half - 1}]] \
    [ports_matching {act_valid act_ready}] \
    [lrange $activation_data $activation_half end]]
set m6_pitch          [expr {double([[$tech findLayer M6] getPitch]) / $units}]
set activation_centre [expr {($core_bottom + $core_top) / 2}]
set activation_band   [expr {[llength $activation_ports] * 2 * $m6_pitch}]
set activation_low    [expr {$activation_centre - $activation_band / 2}]
set activation_high   [expr {$activation_centre + $activation_band / 2}]

place_ports $activation_ports west M6 $activation_low $activation_high

# ------------------------------------------------------------------------------
# Result stream, east edge
# ------------------------------------------------------------------------------
# Between the two accumulator pairs, next to the requantizers and the output
# register.
set result_ports [ports_matching {res_*}]
set m4_pitch     [expr {double([[$tech findLayer M4] getPitch]) / $units}]
set north_pair   $core_top
set south_pair   $core_bottom
foreach box [macro_boxes fakeregfile_128x64] {
    lassign $box left bottom right top
    if {$bottom > $activation_centre} {
        set north_pair [expr {min($north_pair, $bottom)}]
    } else {
        set south_pair [expr {max($south_pair, $top)}]
    }
}
set result_centre [expr {($north_pair + $south_pair) / 2}]
set result_band   [expr {[llength $result_ports] * 4 * $m4_pitch}]

place_ports $result_ports east M4 \
    [expr {$result_centre - $result_band / 2}] [expr {$result_centre + $result_band / 2}]

# ------------------------------------------------------------------------------
# Weights, AXI, clocks, resets and scan, south edge
# ------------------------------------------------------------------------------
# The block's plan gives the two stretches of the edge.
lassign [south_pin_stretches] port_stretch scan_stretch

set south_ports [concat \
    [ports_matching {axi_*}] \
    [ports_matching {ctl_rst_n ctl_clk}] \
    [ports_matching {wgt_*}] \
    [ports_matching {rst_n clk}]]
place_ports $south_ports south M5 {*}$port_stretch

place_ports [ports_matching {scan_*}] south M5 {*}$scan_stretch
