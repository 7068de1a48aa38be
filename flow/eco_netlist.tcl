# ==============================================================================
# eco_netlist.tcl
# Netlist change of an ECO on a database
# ==============================================================================

# The change list names frozen registers and pins, never frozen nets, so it
# applies alike to the placed database and to the routed one. New cells are
# created unplaced. Nothing frozen is removed: a D pin that the change drives
# leaves its old net, which keeps its driver and feeds the new logic.
set eco_block [ord::get_db_block]
set eco_db    [ord::get_db]
set eco_nets  [dict create]
set eco_cells {}
set eco_flops {}
set eco_taps  {}
set eco_old_nets {}
set eco_driven {}
set eco_clock_pins {}

proc eco_frozen_iterm {register pin} {
    global eco_block
    set inst [$eco_block findInst $register]
    if {$inst eq "NULL"} {
        error "ECO: frozen register $register is not in the database"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO: $register has no pin $pin"
    }
    return $iterm
}

proc eco_net {name} {
    global eco_block eco_nets
    if {[dict exists $eco_nets $name]} {
        return [dict get $eco_nets $name]
    }
    set net [odb::dbNet_create $eco_block $name]
    if {$net eq "NULL"} {
        error "ECO: net $name exists already"
    }
    dict set eco_nets $name $net
    return $net
}

# A tap binds the change's net to the frozen net on a register pin.
proc eco_tap {name register pin} {
    global eco_nets eco_taps
    set net [[eco_frozen_iterm $register $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO: $register/$pin has no net to tap"
    }
    dict set eco_nets $name $net
    lappend eco_taps $net
    if {$pin eq "D"} {
        lappend eco_old_nets $net
    }
}

proc eco_clock {name register pin} {
    eco_tap $name $register $pin
}

proc eco_cell {master name connections} {
    global eco_db eco_block eco_cells eco_flops eco_clock_pins
    set cell [$eco_db findMaster $master]
    if {$cell eq "NULL"} {
        error "ECO: no master $master"
    }
    # Brackets are escaped as in the frozen register names.
    set name [string map {[ \\[ ] \\]} $name]
    set inst [odb::dbInst_create $eco_block $cell $name]
    if {$inst eq "NULL"} {
        error "ECO: instance $name exists already"
    }
    foreach {pin net} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "ECO: $master has no pin $pin"
        }
        $iterm connect [eco_net $net]
    }
    lappend eco_cells $inst
    if {[$cell isSequential]} {
        lappend eco_flops $inst
    }
}

# The D pin leaves its frozen net for the change's output.
proc eco_drive {name register pin} {
    global eco_driven
    set iterm [eco_frozen_iterm $register $pin]
    $iterm disconnect
    $iterm connect [eco_net $name]
    lappend eco_driven $iterm
}

source $::env(ECO_CHANGE)

# Every net of the change must have a driver and a load.
dict for {name net} $eco_nets {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    incr drivers [llength [$net getBTerms]]
    if {$drivers != 1 || $loads == 0} {
        error "ECO: net [$net getName] has $drivers drivers and $loads loads"
    }
}

puts [format "ECO netlist change: %d cells (%d flops), %d taps, %d D pins driven" \
          [llength $eco_cells] [llength $eco_flops] [llength $eco_taps] [llength $eco_driven]]
