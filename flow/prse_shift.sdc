# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 25 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# MODE
# Shift mode holds the scan enable high, so every scan flop captures its SI input.
set_case_analysis 1 [get_ports scan_en]
# Shift mode holds test mode high, so the reset pins drive the reset trees directly.
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# MACRO DERATES
# The flow reads a copy of this file from its results folder, so the path comes from the flow's settings there.
set sdc_folder [expr { [info exists ::env(PRSE_FLOW)] ? $::env(PRSE_FLOW) : [file dirname [info script]] }]
source [file join $sdc_folder prse_macro_derate.sdc]

source /opt/signoff/sdc.tcl

# CLK: INGRESS, ESTIMATE AND TAP STREAMS
set core [at_mean_arrival clk]
set core_in [get_ports {re_tdata[*] re_tvalid re_tlast re_tuser est_tready tap_tdata[*] tap_tvalid tap_tlast tap_tuser}]
set core_out [get_ports {re_tready est_tdata[*] est_tvalid est_tlast tap_tready}]
set_input_delay {*}$core -max 5000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 5000 $core_out
set_output_delay {*}$core -min 0 $core_out

# CLK: TEST
set core_test_in [get_ports {test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_test_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max 5000 $core_test_in
set_input_delay {*}$core -min 0 $core_test_in
set_output_delay {*}$core -max 5000 $core_test_out
set_output_delay {*}$core -min 0 $core_test_out

# PCLK: APB
set apb [at_mean_arrival pclk]
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr irq}]
set_input_delay {*}$apb -max 5000 $apb_in
set_input_delay {*}$apb -min 0 $apb_in
set_output_delay {*}$apb -max 5000 $apb_out
set_output_delay {*}$apb -min 0 $apb_out

# PCLK: TEST
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[15]}]

# RESETS
# The scan protocol holds both resets inactive while it shifts and strobes, so this mode
# holds them high. Reset assertion and release are timed in functional mode.
set_case_analysis 1 [get_ports {rst_n presetn}]

# CROSSINGS BETWEEN CLK AND PCLK
# clk and pclk are asynchronous, and every crossing passes a two-flop synchronizer or is captured under a synchronized enable, so each path is bounded to one core period.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Same bound in the other direction.
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Asynchronous clocks have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# Same in the other direction.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
