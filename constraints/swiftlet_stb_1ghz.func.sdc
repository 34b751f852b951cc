source /opt/signoff/sdc.tcl

# Constraints of the 1 GHz speed grade in functional mode. They are the 900 MHz grade's but for the core
# period and the load and store port budgets, which keep their share of the period.

# CLOCKS
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan enable is held low in functional mode, so scan flops load their D pins and clock gates follow ENA.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they take 10% either way.
set memories [get_lib_cells {*/fakeram_256x128 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memories
set_timing_derate -late 1.10 -cell_delay $memories

# STORE RETIRE (WEST)
set core [at_mean_arrival clk]
set store_in [get_ports {st_valid st_addr* st_way* st_mask* st_data* st_fence}]
set store_out [get_ports {st_ready st_inv_valid st_inv_addr*}]
set_input_delay {*}$core -max 401 $store_in
set_input_delay {*}$core -min 0 $store_in
set_output_delay {*}$core -max 401 $store_out
set_output_delay {*}$core -min 0 $store_out

# LOAD PORTS (WEST)
set load_in [get_ports {ld0_req_valid ld0_req_addr* ld0_req_way* ld0_req_acq ld0_req_id*
                        ld1_req_valid ld1_req_addr* ld1_req_way* ld1_req_acq ld1_req_id*}]
set load_out [get_ports {ld0_req_ready ld1_req_ready ld_replay_valid ld_replay_id* ld_acq_free_valid ld_acq_free_id*}]
set load_data [get_ports {ld0_rsp_* ld1_rsp_*}]
set_input_delay {*}$core -max 401 $load_in
set_input_delay {*}$core -min 0 $load_in
set_output_delay {*}$core -max 401 $load_out
set_output_delay {*}$core -min 0 $load_out
set_output_delay {*}$core -max 500 $load_data
set_output_delay {*}$core -min 0 $load_data

# L2 CHANNEL (EAST)
set l2_in [get_ports {l2_snp_valid l2_snp_addr* l2_snp_way* l2_snp_type* l2_snp_id*
                      l2_fill_valid l2_fill_set* l2_fill_way* l2_fill_word* l2_fill_data* l2_evd_credit}]
set l2_out [get_ports {l2_link_up l2_snp_credit l2_rsp_* l2_fill_credit l2_evd_valid l2_evd_id* l2_evd_word* l2_evd_data*}]
set_input_delay {*}$core -max 500 $l2_in
set_input_delay {*}$core -min 0 $l2_in
set_output_delay {*}$core -max 500 $l2_out
set_output_delay {*}$core -min 0 $l2_out

# FETCH FILL BUS (NORTH TO SOUTH)
set fill_in [get_ports {fb_in_valid fb_in_data*}]
set fill_out [get_ports {fb_out_valid fb_out_data*}]
set_input_delay {*}$core -max 610 $fill_in
set_input_delay {*}$core -min 0 $fill_in
set_output_delay {*}$core -max 610 $fill_out
set_output_delay {*}$core -min 0 $fill_out

# REGISTER PORT (EAST, REG_CLK)
set front [at_mean_arrival reg_clk]
set register_in [get_ports {rp_req rp_write rp_addr* rp_wdata*}]
set register_out [get_ports {rp_ack rp_rdata*}]
set_input_delay {*}$front -max 4000 $register_in
set_input_delay {*}$front -min 0 $register_in
set_output_delay {*}$front -max 4000 $register_out
set_output_delay {*}$front -min 0 $register_out

# SCAN (EAST)
# Scan enable is low, so the chains carry no functional data. Their ports keep 40% of the period of their
# chain's clock, as in shift mode, so that the stitched paths stay timed.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                          scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                              scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 400 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$front -max 4000 [get_ports {scan_in[16]}]
set_input_delay {*}$front -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$front -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$front -min 0 [get_ports {scan_out[16]}]

# RESETS
# Both resets are asynchronous and reach only two-flop reset synchronizers, the core reset on both clocks.
# Their input delay only anchors the bound, which keeps the wire to each first stage within one core period,
# and hold is not checked.
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$front 0 [get_ports reg_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}] 1000
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# CLOCK CROSSINGS
# Request and acknowledge cross by two-flop synchronizers, and address, data and read data are held until the
# synchronized handshake has seen them. The bound from reg_clk covers the register port's 4000 ps outside the
# block and one core period inside it, so that held data lands before the synchronized request is used.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk] 5000
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# The acknowledge and the held read data reach the front end within one core period, well inside the two
# reg_clk periods of the acknowledge synchronizer.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk] 1000
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
