# CLOCKS
set clk_period 1255
set dbg_clk_period 695

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name dbg_clk -period $dbg_clk_period [get_ports dbg_clk]
set_clock_uncertainty -setup 25 [get_clocks {clk dbg_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk dbg_clk}]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fakeram views are a single typical table used at both corners, so they
# carry twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set dbg_edge [at_mean_arrival dbg_clk]

# MEMORY BUS
set mem_inputs [get_ports {mem_req_ready mem_resp_valid mem_resp_data[*]}]
set mem_outputs [get_ports {mem_req_valid mem_req_write mem_req_addr[*] mem_req_wdata[*] mem_resp_ready halted}]
set_input_delay {*}$clk_edge -max [expr {0.40 * $clk_period}] $mem_inputs
set_input_delay {*}$clk_edge -min [expr {0.05 * $clk_period}] $mem_inputs
set_output_delay {*}$clk_edge -max [expr {0.40 * $clk_period}] $mem_outputs
set_output_delay {*}$clk_edge -min 0 $mem_outputs

# DEBUG PORT
set dbg_inputs [get_ports {dbg_req_valid dbg_req_write dbg_req_addr[*] dbg_req_wdata[*] dbg_resp_ready}]
set dbg_outputs [get_ports {dbg_req_ready dbg_resp_valid dbg_resp_data[*] dbg_resp_error}]
set_input_delay {*}$dbg_edge -max [expr {0.40 * $dbg_clk_period}] $dbg_inputs
set_input_delay {*}$dbg_edge -min [expr {0.05 * $dbg_clk_period}] $dbg_inputs
set_output_delay {*}$dbg_edge -max [expr {0.40 * $dbg_clk_period}] $dbg_outputs
set_output_delay {*}$dbg_edge -min 0 $dbg_outputs

# RESETS
# Both resets are asserted asynchronously and released through a reset
# synchronizer, so each input is bounded to one period of its own clock.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $dbg_clk_period -ignore_clock_latency -from [get_ports dbg_rst_n]
set_false_path -hold -from [get_ports dbg_rst_n]

# CLOCK CROSSINGS
# Every path between clk and dbg_clk is bounded by the capturing clock's
# period, with no hold check. The halt request and the halted status cross
# through two-flop synchronizers. The arrays' paths to logic on the other clock
# carry nothing in either mode, because that logic captures no array data there.
set_max_delay -ignore_clock_latency $dbg_clk_period -from [get_clocks clk] -to [get_clocks dbg_clk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks dbg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks dbg_clk]
set_false_path -hold -from [get_clocks dbg_clk] -to [get_clocks clk]
