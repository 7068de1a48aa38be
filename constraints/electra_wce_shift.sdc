# ==============================================================================
# electra_wce_shift.sdc
# Scan shift mode constraints
# ==============================================================================
# Times in ps, loads in fF.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name ctl_clk -period 10000 [get_ports ctl_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold   8 [all_clocks]

# The clk and ctl_clk pins may arrive up to 20 ps apart at the block, so paths
# between the two clocks carry that skew on top of the uncertainty.
set_clock_uncertainty -from clk     -to ctl_clk -setup 50
set_clock_uncertainty -from ctl_clk -to clk     -setup 50
set_clock_uncertainty -from clk     -to ctl_clk -hold  28
set_clock_uncertainty -from ctl_clk -to clk     -hold  28

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Shift mode holds the scan enable high. Every flop then loads its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# Derates
# ------------------------------------------------------------------------------
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late  1.05
set_timing_derate -net_delay  -early 0.95
set_timing_derate -net_delay  -late  1.05

# The SRAMs have a typical view only, so their delay arcs carry twice the
# margin, and their setup (late) and hold (early) check arcs 10% more.
foreach memory {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$memory]
    set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$memory]
    set_timing_derate -cell_check -early 1.10 [get_lib_cells */$memory]
    set_timing_derate -cell_check -late  1.10 [get_lib_cells */$memory]
}

# ------------------------------------------------------------------------------
# Ports on clk
# ------------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]

set core_inputs  [get_ports {act_data* act_valid wgt_data* wgt_valid res_ready rst_n scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {act_ready wgt_ready res_data* res_valid scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay  {*}$core_edge -max 5000 $core_inputs
set_input_delay  {*}$core_edge -min    0 $core_inputs
set_output_delay {*}$core_edge -max 5000 $core_outputs
set_output_delay {*}$core_edge -min    0 $core_outputs

# ------------------------------------------------------------------------------
# Ports on ctl_clk
# ------------------------------------------------------------------------------
set control_edge [at_mean_arrival ctl_clk]

set control_inputs  [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready ctl_rst_n scan_in[0]}]
set control_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid scan_out[0]}]
set_input_delay  {*}$control_edge -max 5000 $control_inputs
set_input_delay  {*}$control_edge -min    0 $control_inputs
set_output_delay {*}$control_edge -max 5000 $control_outputs
set_output_delay {*}$control_edge -min    0 $control_outputs
