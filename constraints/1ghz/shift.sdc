# Scan shift mode of the 1 GHz grade, times in ps, loads in fF

source /opt/signoff/sdc.tcl

# shift clock
# Every clock gate, the divider's included, is held open by scan_en, so
# core_clk reaches all scan flops and no divided clock is created.
create_clock -name core_clk -period 10000 [get_ports core_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the scan enable and the test bypass high, because the chains shift
# and the resets come straight from their ports.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
set shift_reference [at_mean_arrival core_clk]

# scan chains, east edge
set scan_inputs [get_ports scan_in[*]]
set scan_outputs [get_ports scan_out[*]]
set_input_delay {*}$shift_reference -max 3000 $scan_inputs
set_input_delay {*}$shift_reference -min 0 $scan_inputs
set_output_delay {*}$shift_reference -max 3000 $scan_outputs
set_output_delay {*}$shift_reference -min 0 $scan_outputs

# other ports, which the tester holds or samples at the shift clock
set other_inputs [get_ports {rst_n scan_en test_mode syn_valid syn_data[*] corr_ready
  s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*]
  s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready
  s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set other_outputs [get_ports {syn_ready corr_valid corr_mask[*] corr_last axi_clk_out
  s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
  s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_input_delay {*}$shift_reference -max 3000 $other_inputs
set_input_delay {*}$shift_reference -min 0 $other_inputs
set_output_delay {*}$shift_reference -max 3000 $other_outputs
set_output_delay {*}$shift_reference -min 0 $other_outputs
