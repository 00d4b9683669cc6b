# trfe port budgets, shared by both modes

# boundary drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus [at_mean_arrival pclk]

# ADC samples on the west edge
set_input_delay {*}$core -max 400 [get_ports {adc_valid adc_a_data* adc_b_data*}]
set_input_delay {*}$core -min 0 [get_ports {adc_valid adc_a_data* adc_b_data*}]

# detector outputs on the east edge
set_output_delay {*}$core -max 500 [get_ports {det_a_valid* det_b_valid* det_a_data* det_b_data*}]
set_output_delay {*}$core -min 0 [get_ports {det_a_valid* det_b_valid* det_a_data* det_b_data*}]

# APB3 slave
set_input_delay {*}$bus -max 4000 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$bus -min 0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$bus -max 4500 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$bus -min 0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Test controls and chains, driven by the tester on the core clock. Chain 15
# holds the APB side's flops and runs on pclk. The budgets are 300 ps, so
# that the chains through the far lanes also meet the 1000 ps core cycle.
set_input_delay {*}$core -max 300 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set_output_delay {*}$core -max 300 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$bus -max 300 [get_ports {scan_in[15]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$bus -max 300 [get_ports {scan_out[15]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[15]}]
