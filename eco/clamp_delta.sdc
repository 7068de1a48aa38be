# ==============================================================================
# clamp_delta.sdc
# Synthesis constraints of the clamp netlist change
# ==============================================================================
# Times in ps, loads in fF. The delays stand for the frozen logic around the
# taps. The frozen result and read data arrive late, as release 1.0 leaves
# them (+142 ps of slack into res_data), and the select must be ready before
# the result. The sums are therefore given a late arrival of their own, so
# that the compare is built for speed and never joins the critical path.

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
create_clock -name clk     -period 1000 [get_ports capture_clk]
create_clock -name ctl_clk -period 2000 [get_ports ctl_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -from ctl_clk -to clk -setup 50

# ------------------------------------------------------------------------------
# Core side
# ------------------------------------------------------------------------------
set_input_delay  -clock clk 100 [get_ports {core_rst_n}]
set_input_delay  -clock clk 500 [get_ports {sum_n[*]}]
set_input_delay  -clock clk 800 [get_ports {result_old[*]}]
set_output_delay -clock clk  60 [get_ports {result_new[*]}]

# ------------------------------------------------------------------------------
# Control side
# ------------------------------------------------------------------------------
set control_inputs [get_ports {reset_n aw_full_n w_full_n ar_full_n bvalid_n rvalid_n
                               aw_addr_n[*] ar_addr_n[*] w_strb_n[*] w_data_n[*]
                               cfg_relu_n cfg_shift_n[*]}]
set_input_delay  -clock ctl_clk  100 $control_inputs
set_input_delay  -clock ctl_clk 1200 [get_ports {rdata_old[*]}]
set_output_delay -clock ctl_clk   60 [get_ports {rdata_new[*]}]

set_load 2.0 [all_outputs]
