# Functional mode of the 1 GHz grade for the timing models, read after func.sdc

# register port against core_clk
# The model writer makes arcs only to clocks that are defined on ports, so
# the divided clock and its forwarded copy are removed. The register port's
# flops are then clocked by core_clk through the divider's gate, and their
# arcs count from the core_clk edge at which axi_clk_out rises, which is
# every second edge. Removing the clocks also removes the port delays that
# referred to them.
delete_generated_clock [get_clocks axi_clk_out]
delete_generated_clock [get_clocks axi_clk]

# register port budgets from the axi_clk_out pin, two core cycles apart
set register_inputs [get_ports {s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*]
  s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready
  s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set register_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*]
  s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set forwarded_pin [get_ports axi_clk_out]
set_input_delay -clock core_clk -reference_pin $forwarded_pin -max 1000 $register_inputs
set_input_delay -clock core_clk -reference_pin $forwarded_pin -min 0 $register_inputs
set_output_delay -clock core_clk -reference_pin $forwarded_pin -max 1000 $register_outputs
set_output_delay -clock core_clk -reference_pin $forwarded_pin -min 0 $register_outputs

# The register port launches and captures only on the core_clk edges at
# which axi_clk_out rises, so its paths get two core cycles and hold at the
# launching edge.
set_multicycle_path -setup 2 -from $register_inputs
set_multicycle_path -hold 1 -from $register_inputs
set_multicycle_path -setup 2 -start -to $register_outputs
set_multicycle_path -hold 1 -start -to $register_outputs

# Release the functional hold on scan_en, so that the models also carry
# the arcs of scan_en, scan_in and scan_out. test_mode stays at 0, because
# it is static and would otherwise route the raw resets past their
# synchronisers.
unset_case_analysis [get_ports scan_en]
