# trfe_lane port budgets, shared by both modes

# boundary drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Each transfer across the lane boundary is flop to flop in one core cycle.
# The lane keeps 300 ps of it at each port, the rest belongs to the wire and
# the register outside (see constraints/README.rst).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set outside_in 700
set outside_out 700

# reset and configuration
set_input_delay {*}$outside -max $outside_in [get_ports {rst_n cfg_lane_id*}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n cfg_lane_id*}]

# sample bus
set_input_delay {*}$outside -max $outside_in [get_ports smp_*]
set_input_delay {*}$outside -min 0 [get_ports smp_*]

# phase loop: phases in, interpolated samples out, error signs back
set_input_delay {*}$outside -max $outside_in [get_ports {ph_* err_*}]
set_input_delay {*}$outside -min 0 [get_ports {ph_* err_*}]
set_output_delay {*}$outside -max $outside_out [get_ports ip_*]
set_output_delay {*}$outside -min 0 [get_ports ip_*]

# tap copies and accumulator reads
set_input_delay {*}$outside -max $outside_in [get_ports {eqw_* acc_rd acc_tap*}]
set_input_delay {*}$outside -min 0 [get_ports {eqw_* acc_rd acc_tap*}]
set_output_delay {*}$outside -max $outside_out [get_ports {acc_a_data* acc_b_data*}]
set_output_delay {*}$outside -min 0 [get_ports {acc_a_data* acc_b_data*}]

# coefficient bank access
set_input_delay {*}$outside -max $outside_in [get_ports {ib_en ib_write ib_reader ib_addr* ib_wdata*}]
set_input_delay {*}$outside -min 0 [get_ports {ib_en ib_write ib_reader ib_addr* ib_wdata*}]
set_output_delay {*}$outside -max $outside_out [get_ports ib_rdata*]
set_output_delay {*}$outside -min 0 [get_ports ib_rdata*]

# neighbour ring
set_input_delay {*}$outside -max $outside_in [get_ports {ring_l_in* ring_r_in1* ring_r_in2*}]
set_input_delay {*}$outside -min 0 [get_ports {ring_l_in* ring_r_in1* ring_r_in2*}]
set_output_delay {*}$outside -max $outside_out [get_ports {ring_l_out* ring_r_out*}]
set_output_delay {*}$outside -min 0 [get_ports {ring_l_out* ring_r_out*}]

# asymmetry correction of the final drop
set_input_delay {*}$outside -max $outside_in [get_ports {asym_a_gain* asym_b_gain* asym_a_dc* asym_b_dc*}]
set_input_delay {*}$outside -min 0 [get_ports {asym_a_gain* asym_b_gain* asym_a_dc* asym_b_dc*}]
set_output_delay {*}$outside -max $outside_out [get_ports {asym_a_term* asym_b_term*}]
set_output_delay {*}$outside -min 0 [get_ports {asym_a_term* asym_b_term*}]

# test controls and chains
set_input_delay {*}$outside -max $outside_in [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max $outside_out [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
