# ==============================================================================
# scenes.tcl
# Both modes at the slow and fast corners
# ==============================================================================

set kit  $::env(KIT_DIR)
set nldm $kit/lib/NLDM

set_thread_count $::env(PNR_THREADS)

# Setup and hold targets of the stages
source [file dirname [info script]]/targets.tcl

# ------------------------------------------------------------------------------
# Liberty by corner
# ------------------------------------------------------------------------------
# SS is read first, so that it gives the pins and units. The SRAMs have one
# typical view, which serves both corners under the doubled derate of the
# constraints.
set corner_files [dict create]
foreach {corner tag} {slow SS fast FF} {
    set files {}
    foreach flavour {LVT SLVT} {
        lappend files \
            $nldm/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz \
            $nldm/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
            $nldm/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz \
            $nldm/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz \
            $nldm/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib
    }
    lappend files $nldm/asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz
    foreach file $files {
        read_liberty $file
    }
    foreach memory {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
        lappend files $nldm/$memory.lib
    }
    dict set corner_files $corner $files
}
foreach memory {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    read_liberty $nldm/$memory.lib
}

# ------------------------------------------------------------------------------
# Cells that repair may not use
# ------------------------------------------------------------------------------
set repair_dont_use {
    *_ASAP7_75t_R
    *x1p*_ASAP7_75t_*
    *xp*_ASAP7_75t_*
    DFFHQx4_*  DFFLQx4_*  DFFASRHQN*
    DHL*  DLL*  ICG*
}
set_dont_use $repair_dont_use

# ------------------------------------------------------------------------------
# Modes and scenes
# ------------------------------------------------------------------------------
# Each mode is timed at both corners, so that setup and hold repair see the
# shift paths as well as the functional ones. The constraints are read again
# once the tree stands, to move the port budgets onto its mean arrival.
proc read_modes {} {
    read_sdc -mode func  $::env(FUNC_SDC)
    read_sdc -mode shift $::env(SHIFT_SDC)
    read_sdc -mode func  $::sram_setup_sdc
}

# ------------------------------------------------------------------------------
# SRAM setup as in the derate study
# ------------------------------------------------------------------------------
# The SRAMs' typical view with the constraints' 10% reads their setup side
# about 35 ps looser at SS than the derate study, which scales the view by
# the kit's own corner ratios. The layout stages therefore take the study's
# late delay (with the design's 5% OCV) and setup ratios on the SRAMs, so
# that repair, the SRAM clock taps and the hold stage's setup guard work
# toward the study. The early side, which decides hold, stays as written.
source $::env(SRAM_DERATES)
set sram_setup_sdc [file join $::env(PNR_DIR) sram_setup_derates.sdc]
set sram_setup_file [open $sram_setup_sdc w]
foreach memory {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    puts $sram_setup_file [format "set_timing_derate -cell_delay -late %.4f \[get_lib_cells */$memory\]" \
        [expr {$sram_ratio(slow,delay_late) * 1.05}]]
    puts $sram_setup_file [format "set_timing_derate -cell_check -late %.4f \[get_lib_cells */$memory\]" \
        $sram_ratio(slow,setup)]
}
close $sram_setup_file

read_modes
foreach mode {func shift} {
    foreach corner {slow fast} {
        define_scene ${mode}_$corner -mode $mode -liberty [dict get $corner_files $corner]
    }
}
set scenes {func_slow func_fast shift_slow shift_fast}

# ------------------------------------------------------------------------------
# Wires
# ------------------------------------------------------------------------------
# Clock wires are priced as M5, where the trunks run, rather than at the
# platform's average of the thin layers.
source $kit/setRC.tcl
set_wire_rc -clock -layer M5

# ------------------------------------------------------------------------------
# Slack by scene
# ------------------------------------------------------------------------------
proc report_scenes {} {
    global scenes
    puts [format "%-12s %10s %12s %10s %12s" scene setup_wns setup_tns hold_wns hold_tns]
    foreach scene $scenes {
        set row [list $scene]
        foreach side {max min} {
            set worst inf
            set total 0.0
            foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
                              -endpoint_path_count 1 -slack_max 0.0] {
                set slack [get_property $path slack]
                set total [expr {$total + $slack}]
                set worst [expr {min($worst, $slack)}]
            }
            if {$worst == inf} {
                foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
                    set worst [expr {min($worst, [get_property $path slack])}]
                }
            }
            lappend row $worst $total
        }
        puts [format "%-12s %10.1f %12.1f %10.1f %12.1f" {*}$row]
    }
}
