// Scan shift through the stitched netlist

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real PERIOD_NS  = 10.0;
  localparam int  MAX_CYCLES = 65536;

  // Ports
  logic         core_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         syn_valid = 1'b0;
  logic         syn_ready;
  logic [63:0]  syn_data = '0;
  logic         corr_valid;
  logic         corr_ready = 1'b0;
  logic [127:0] corr_mask;
  logic         corr_last;
  logic         axi_clk_out;
  logic         s_axi_aresetn = 1'b1;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [7:0]   s_axi_awaddr = '0;
  logic [2:0]   s_axi_awprot = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [7:0]   s_axi_araddr = '0;
  logic [2:0]   s_axi_arprot = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  ufd_tile dut (.*);

  logic [15:0] pattern [MAX_CYCLES];
  string pattern_file;
  string observed_file;
  int cycles;
  int observed;

  initial begin
    // Turn off the macro models' checks
    // In shift the macros' controls come from whatever the chains hold.
    $assertoff;

    if (!$value$plusargs("pattern=%s", pattern_file) || !$value$plusargs("observed=%s", observed_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles < 1 || cycles > MAX_CYCLES) begin
      $error("scan_shift: give +pattern=FILE +observed=FILE +cycles=N (at most %0d)", MAX_CYCLES);
      $finish;
    end
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    observed = $fopen(observed_file, "w");
    if (observed == 0) begin
      $error("scan_shift: cannot write %s", observed_file);
      $finish;
    end
    $display("scan_shift: shifting %0d cycles at %0.1f ns with scan_en and test_mode high", cycles, PERIOD_NS);

    // Record scan_out and drive the next bits in the low phase
    // Each rising edge moves every chain on by one flop.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD_NS / 4);
      $fdisplay(observed, "%b", scan_out);
      scan_in = pattern[cycle];
      #(PERIOD_NS / 4);
      core_clk = 1'b1;
      #(PERIOD_NS / 2);
      core_clk = 1'b0;
      if (cycle % 500 == 0) $display("scan_shift: cycle %0d of %0d", cycle, cycles);
    end
    $fclose(observed);
    $display("scan_shift: done, %0d cycles recorded in %s", cycles, observed_file);
    $finish;
  end

endmodule
