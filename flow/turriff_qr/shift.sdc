# tester clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Both clocks come from the tester at 100 MHz. The window of 100 ps between
# their pins is kept on the paths between them, as in func.
create_clock -name axi_aclk -period 10000 [get_ports axi_aclk]
set_clock_uncertainty -setup 35 [get_clocks axi_aclk]
set_clock_uncertainty -hold 8 [get_clocks axi_aclk]
set_clock_uncertainty -setup 135 -from [get_clocks clk] -to [get_clocks axi_aclk]
set_clock_uncertainty -setup 135 -from [get_clocks axi_aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 108 -from [get_clocks clk] -to [get_clocks axi_aclk]
set_clock_uncertainty -hold 108 -from [get_clocks axi_aclk] -to [get_clocks clk]

# scan shift held on
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# AXI4-Lite, its reset, the interrupt and the AXI chain
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready axi_aresetn scan_in[18]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid irq scan_out[18]}]
set outside [at_mean_arrival axi_aclk]
set_input_delay {*}$outside -max 3000 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 3000 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# streams, core reset and the core chains
set core_inputs [get_ports {mat_in_data* mat_in_valid res_out_ready rst_n scan_en}]
set core_outputs [get_ports {mat_in_ready res_out_data* res_out_valid}]
for {set chain 0} {$chain < 21} {incr chain} {
  if {$chain == 18} continue
  lappend core_inputs {*}[get_ports [format {scan_in[%d]} $chain]]
  lappend core_outputs {*}[get_ports [format {scan_out[%d]} $chain]]
}
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 3000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 3000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
