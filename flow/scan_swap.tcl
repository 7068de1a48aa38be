# ==============================================================================
# scan_swap.tcl
# Every flop replaced by its scan twin
# ==============================================================================

set db    [ord::get_db]
set block [ord::get_db_block]

# The twin of DFFHQNxN is SDFHxN, with scan enable and scan input pins added.
# Its only output is also QN, so the chains invert from one flop to the next.
# The twins have more pins than the flops, which rules out a plain master
# swap: each flop is rebuilt under its own name with its nets, and the scan
# enable is joined at once. Scan inputs are left for the stitching after
# placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {^DFF([HL])QN(x[0-9]+)_} $name {SDF\1\2_} twin]} {
        continue
    }
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
        error "no scan twin $twin for [$inst getName]"
    }

    set flop [$inst getName]
    set scan [odb::dbInst_create $block $master "${flop}_scan"]
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable

    odb::dbInst_destroy $inst
    $scan rename $flop
    incr swapped
}

global_connect
puts "Scan swap: $swapped flops replaced"
