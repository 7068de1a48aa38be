# ==============================================================================
# miter.tcl
# Original and mutant electra_wce joined for a formal run
# ==============================================================================
# Run by prove.py as yosys -c, with its settings in MITER_ variables. With a
# mutant, the result is the module miter, whose output trigger rises in a
# cycle where a compared signal differs. Without one, it is the module
# check, the original with its bound checkers.

proc setting {name} {
    if {[info exists ::env($name)]} {
        return $::env($name)
    }
    return ""
}

# Settings
# MITER_GOLD is the root of the rtl/ read as the original, MITER_MUTANT that
# of the patched copy, and MITER_EXTRA holds more read_slang arguments for the
# original alone. MITER_CUT names modules whose outputs become free inputs
# shared by both copies.
set root    [setting MITER_ROOT]
set gold    [setting MITER_GOLD]
set mutant  [setting MITER_MUTANT]
set compare [setting MITER_COMPARE]
set cut     [setting MITER_CUT]
set extra   [setting MITER_EXTRA]
set out     [setting MITER_OUT]
set here    [file dirname [file normalize [info script]]]
if {$gold eq ""} {
    set gold $root
}
set stubs   [file rootname $out]_boxes.v

set channel [open $root/design.json r]
set description [read $channel]
close $channel
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $description -> listing]} {
    error "no file list in $root/design.json"
}
set files [regexp -all -inline {rtl/[A-Za-z0-9_]+\.sv} $listing]
set cells [glob $root/macros/ICGx1_*.v $root/macros/TIEHIx1_*.v $root/macros/TIELOx1_*.v]
set memories {fakeram_256x64 fakeram_256x128 fakeregfile_128x64}

# A cut module is read from its box alone, one module to a file.
proc sources {base {skip {}}} {
    set result {}
    foreach name $::files {
        if {[file rootname [file tail $name]] ni $skip} {
            lappend result $base/$name
        }
    }
    return $result
}

# ---- Boxes ---------------------------------------------------------------------
# The SRAM macros and the cut modules become black boxes with the ports of
# the original, written out once.
set boxed [concat $memories $cut]
set tops {}
foreach name $boxed {
    lappend tops --top $name
}
yosys read_slang {*}$tops {*}[sources $root] {*}$cells {*}[glob $root/macros/fake*.v]
foreach name $boxed {
    yosys blackbox $name
}
yosys write_verilog -blackboxes $stubs
yosys design -reset

# ---- Copies --------------------------------------------------------------------
# Each copy is flattened, its clock gates become clock enables, and every
# black box is turned inside out: its outputs become inputs of the copy and
# its inputs are dropped. Every register starts at 0.
proc build {base name extra} {
    yosys read_slang -Wno-undefined-param-override --top wce_formal_top {*}[sources $base $::cut] \
        {*}$::cells $::stubs \
        $::here/wce_formal_top.sv {*}$extra
    yosys hierarchy -top wce_formal_top
    yosys proc
    yosys flatten
    foreach signal $::compare {
        yosys select -assert-any wce_formal_top/w:u_design.$signal
        yosys expose wce_formal_top/w:u_design.$signal
    }
    yosys memory
    yosys formalff -declockgate
    yosys opt_clean
    foreach box $::boxed {
        yosys expose -evert wce_formal_top/t:$box
    }
    yosys select -set dropped wce_formal_top/o:*
    foreach signal $::compare {
        yosys select -set dropped @dropped wce_formal_top/w:u_design.$signal %d
    }
    yosys delete -output @dropped
    yosys setundef -zero -init
    yosys opt_clean
    yosys rename wce_formal_top $name
    yosys design -stash $name
}

build $gold gold $extra
if {$mutant eq ""} {
    yosys design -copy-from gold -as check gold
    yosys hierarchy -top check
} else {
    build $mutant gate {}
    yosys design -copy-from gold -as gold gold
    yosys design -copy-from gate -as gate gate
    yosys miter -equiv -flatten -make_assert gold gate miter
    yosys hierarchy -top miter
}
yosys stat
yosys write_rtlil $out
