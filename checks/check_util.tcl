# ==============================================================================
# check_util.tcl
# Core utilization, outline size and aspect ratio
# ==============================================================================

read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set stage $::env(CHECK_STAGE)

# ------------------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------------------
set utilization_low  0.52
set utilization_high 0.55
set aspect           1.5
set aspect_margin    0.03

set failures {}

proc microns {value} {
    global units
    expr {double($value) / $units}
}

# ------------------------------------------------------------------------------
# Areas
# ------------------------------------------------------------------------------
# Taps and fillers are standard cells and count, but they are shown apart
# because the outline was sized before they were added.
set logic_area    0.0
set physical_area 0.0
set macro_area    0.0
set logic_count   0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        set physical_area [expr {$physical_area + $area}]
    } else {
        set logic_area [expr {$logic_area + $area}]
        incr logic_count
    }
}
if {!$logic_count || $macro_area == 0.0} {
    puts "CHECK FAILED: $::env(CHECK_DB) holds no standard cells or no macros"
    exit 1
}

set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set die_width   [microns [$die dx]]
set die_height  [microns [$die dy]]
set core_area   [expr {$core_width * $core_height}]
set die_area    [expr {$die_width * $die_height}]

set used         [expr {($logic_area + $physical_area + $macro_area) / $core_area}]
set used_logic   [expr {($logic_area + $macro_area) / $core_area}]

puts "Database: $::env(CHECK_DB) ($stage)"
puts [format "%-34s %10s" "Item" "Value"]
puts [format "%-34s %10d" "Logic cells" $logic_count]
puts [format "%-34s %10.1f um2" "Logic cell area" $logic_area]
puts [format "%-34s %10.1f um2" "Tap and filler area" $physical_area]
puts [format "%-34s %10.1f um2" "Macro area" $macro_area]
puts [format "%-34s %10s um" "Core, width x height" [format "%.2f x %.2f" $core_width $core_height]]
puts [format "%-34s %10.1f um2" "Core area" $core_area]
puts [format "%-34s %10s um" "Die, width x height" [format "%.2f x %.2f" $die_width $die_height]]
puts [format "%-34s %10.1f um2" "Die area" $die_area]
puts [format "%-34s %10.1f%%" "Utilization" [expr {100 * $used}]]
puts [format "%-34s %10.1f%%" "Utilization without taps, fillers" [expr {100 * $used_logic}]]

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------
# The band is judged on the floorplan, where the outline was fixed. After
# placement the figure only shows what repair and buffering have added.
if {$stage eq "floorplan"} {
    if {$used < $utilization_low || $used > $utilization_high} {
        lappend failures [format "floorplan utilization %.1f%% is outside %.0f%% to %.0f%%" \
            [expr {100 * $used}] [expr {100 * $utilization_low}] [expr {100 * $utilization_high}]]
    }
}

# ------------------------------------------------------------------------------
# Aspect ratio
# ------------------------------------------------------------------------------
# Height over width, so that the long sides are west and east.
foreach {name width height} [list core $core_width $core_height die $die_width $die_height] {
    set ratio [expr {$height / $width}]
    puts [format "%-34s %10.3f" "Aspect ratio, $name (height/width)" $ratio]
    if {abs($ratio - $aspect) > $aspect_margin * $aspect} {
        lappend failures [format "%s aspect ratio %.3f is not within %.0f%% of %.1f with the long sides west and east" \
            $name $ratio [expr {100 * $aspect_margin}] $aspect]
    }
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------
if {[llength $failures]} {
    puts "CHECK FAILED"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "CHECK PASSED: utilization and outline ($stage)"
