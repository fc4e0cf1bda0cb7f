// ID register read on a layout's netlist

`timescale 1ns / 1ps

module metal_rev_tb;

  localparam real PERIOD_NS      = 1.0;
  localparam int  IDLE_CYCLES    = 4;
  localparam int  RESET_CYCLES   = 32;
  localparam int  IDLE_AFTER     = 32;
  localparam int  ACCESS_TIMEOUT = 64;
  localparam int  MAX_CYCLES     = 4000;
  localparam logic [7:0] ADDR_ID = 8'h80;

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
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  ufd_tile dut (.*);

  always #(PERIOD_NS / 2) core_clk = !core_clk;

  int cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  // Stop a run that hangs
  initial begin
    repeat (MAX_CYCLES) @(posedge core_clk);
    $error("metal_rev: no result after %0d core cycles", MAX_CYCLES);
    $finish;
  end

  // Read one register
  // Inputs change just after a rising edge of axi_clk_out and the handshakes
  // are sampled in its low phase, so zero-delay cells see settled values.
  task automatic axi_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                          output bit answered);
    int waited = 0;
    logic taken = 1'b0;
    @(posedge axi_clk_out) #0.1;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    while (!taken && waited < ACCESS_TIMEOUT) begin
      @(negedge axi_clk_out);
      taken = s_axi_arready === 1'b1;
      @(posedge axi_clk_out) #0.1;
      waited++;
    end
    s_axi_arvalid = 1'b0;
    @(negedge axi_clk_out);
    while (s_axi_rvalid !== 1'b1 && waited < ACCESS_TIMEOUT) begin
      @(negedge axi_clk_out);
      waited++;
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    answered = taken && s_axi_rvalid === 1'b1;
    @(posedge axi_clk_out);
  endtask

  string expected_text;
  logic [31:0] expected;
  logic [31:0] read_data;
  logic [1:0] read_response;
  bit answered;

  initial begin
    if (!$value$plusargs("expected=%s", expected_text) || $sscanf(expected_text, "%h", expected) != 1) begin
      $error("metal_rev: give +expected=HEX, the value the ID register must read");
      $finish;
    end

    // Keep the macro models quiet
    // The memories are idle in this run, and their controls stay unknown
    // until the core reset has reached them.
    $assertoff;

    // Run a few cycles out of reset, then apply both resets
    // The clock divider clears its phase only where a reset starts after a
    // known cycle out of reset. From an unknown start the gate-level divider
    // would otherwise stay unknown, although the RTL takes the clearing branch.
    repeat (IDLE_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    $display("metal_rev: both resets released after %0d core cycles, cycle %0d", RESET_CYCLES, cycle);
    repeat (IDLE_AFTER) @(posedge core_clk);
    if ($isunknown(axi_clk_out)) $display("metal_rev: axi_clk_out is unknown at cycle %0d", cycle);

    // Read the ID register
    s_axi_rready = 1'b1;
    axi_read(ADDR_ID, read_data, read_response, answered);
    if (!answered) begin
      $error("metal_rev: read of %h got no response", ADDR_ID);
    end else begin
      $display("metal_rev: read %h data %h response %b at cycle %0d", ADDR_ID, read_data, read_response, cycle);
      if (read_data !== expected || read_response !== 2'b00)
        $error("metal_rev: ID reads %h with response %b, expected %h with OKAY", read_data, read_response, expected);
    end
    $display("metal_rev: done at cycle %0d", cycle);
    $finish;
  end

endmodule
