# Functional mode of the 1 GHz grade, times in ps, loads in fF

source /opt/signoff/sdc.tcl

# core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]

# register-port clock
# The divider's clock gate passes every second core_clk pulse, so axi_clk is
# high for the first quarter of its 2000 ps period.
set divider_gate [get_cells -hierarchical -filter "ref_name =~ ICG* && full_name =~ clkrst?axi_gate?*" *]
set divider_output [get_pins -of_objects $divider_gate -filter "direction == output"]
create_generated_clock -name axi_clk -source [get_ports core_clk] -edges {1 2 5} $divider_output

# forwarded copy of the register-port clock
create_generated_clock -name axi_clk_out -source $divider_output -master_clock axi_clk \
  -divide_by 1 [get_ports axi_clk_out]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the scan enable and the test bypass low, because functional mode
# never shifts and the reset synchronisers are in use.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their delays get twice the
# derate of the standard cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]

# port budgets from the mean register clock arrival
set core_reference [at_mean_arrival core_clk]
set register_reference [at_mean_arrival axi_clk_out]

# syndrome stream, north edge
set syndrome_inputs [get_ports {syn_valid syn_data[*]}]
set syndrome_outputs [get_ports syn_ready]
set_input_delay {*}$core_reference -max 610 $syndrome_inputs
set_input_delay {*}$core_reference -min 0 $syndrome_inputs
set_output_delay {*}$core_reference -max 610 $syndrome_outputs
set_output_delay {*}$core_reference -min 0 $syndrome_outputs

# correction stream, south edge
set correction_inputs [get_ports corr_ready]
set correction_outputs [get_ports {corr_valid corr_mask[*] corr_last}]
set_input_delay {*}$core_reference -max 445 $correction_inputs
set_input_delay {*}$core_reference -min 0 $correction_inputs
set_output_delay {*}$core_reference -max 445 $correction_outputs
set_output_delay {*}$core_reference -min 0 $correction_outputs

# register port, west edge, timed from the forwarded clock
set register_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*]
  s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready
  s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set register_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
  s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$register_reference -max 1000 $register_inputs
set_input_delay {*}$register_reference -min 0 $register_inputs
set_output_delay {*}$register_reference -max 1000 $register_outputs
set_output_delay {*}$register_reference -min 0 $register_outputs

# asynchronous resets
# rst_n and s_axi_aresetn are asserted at any time and enter two-flop
# synchronisers. Bound each to one period of the clock that samples it, so
# that every synchroniser flop sees the edge in the same cycle, and drop
# their hold checks, which have no meaning for an asynchronous edge.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports s_axi_aresetn]
set_false_path -hold -from [get_ports s_axi_aresetn]

# scan ports, east edge
# With scan_en low the scan flops never capture scan_in, and the tester
# reads scan_out only while shifting. The ports still get a budget of half
# the core period, so that every port is timed in both modes.
set scan_inputs [get_ports scan_in[*]]
set scan_outputs [get_ports scan_out[*]]
set_input_delay {*}$core_reference -max 500 $scan_inputs
set_input_delay {*}$core_reference -min 0 $scan_inputs
set_output_delay {*}$core_reference -max 500 $scan_outputs
set_output_delay {*}$core_reference -min 0 $scan_outputs
