// Reset from an unknown start

`timescale 1ns / 1ps

package reset_xcheck_pkg;
  localparam real PERIOD_NS = 1.111;

  bit gate_window;
  bit checking;
  int unknowns;
  int gate_faults;
  int timeouts;
  int gates_watched;
endpackage

// Watch a clock gate cell
// The root gates' outputs reach no port, so the watch is bound to the kit
// cell model and sees only its pins. From the cycle in which the synchronised
// core reset must have opened the gates to the end of the resets, a gate must
// stay known and pass clock pulses (the divider's every second cycle or so).
// After the resets every gate must stay known.
module reset_xcheck_gate_watch (
  input logic CLK,
  input logic ENA,
  input logic SE,
  input logic GCLK
);
  localparam int  REPORT_LIMIT = 5;
  localparam int  MIN_PULSES   = 2;

  int pulses;

  initial reset_xcheck_pkg::gates_watched++;

  always @(CLK) begin
    #(reset_xcheck_pkg::PERIOD_NS / 4);
    if ((reset_xcheck_pkg::gate_window || reset_xcheck_pkg::checking) && $isunknown({GCLK, ENA, SE})) begin
      reset_xcheck_pkg::gate_faults++;
      if (reset_xcheck_pkg::gate_faults <= REPORT_LIMIT)
        $display("%t ERROR clock gate %m: GCLK %b ENA %b SE %b", $realtime, GCLK, ENA, SE);
    end
    if (reset_xcheck_pkg::gate_window && CLK === 1'b1 && GCLK === 1'b1) pulses++;
  end

  always @(negedge reset_xcheck_pkg::gate_window) begin
    if (pulses < MIN_PULSES) begin
      reset_xcheck_pkg::gate_faults++;
      $display("%t ERROR clock gate %m passed %0d pulses while the core reset was applied", $realtime, pulses);
    end
  end
endmodule

bind ICGx2_ASAP7_75t_L reset_xcheck_gate_watch gate_watch (.CLK, .ENA, .SE, .GCLK);

// Both resets have a minimum of 8 core cycles (4 register-port cycles)
module reset_xcheck_tb #(
  parameter int RESET_CYCLES = 8
);

  localparam real PERIOD_NS        = reset_xcheck_pkg::PERIOD_NS;
  localparam int  GATE_OPEN_CYCLES = 3;
  localparam int  IDLE_CYCLES      = 64;
  localparam int  ACCESS_TIMEOUT   = 64;
  localparam int  MASK_TIMEOUT     = 20000;
  localparam logic [7:0] ADDR_ITER   = 8'h40;
  localparam logic [7:0] ADDR_STATUS = 8'h48;

  // Ports
  logic         core_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         syn_valid = 1'b0;
  logic         syn_ready;
  logic [63:0]  syn_data = '0;
  logic         corr_valid;
  logic         corr_ready = 1'b0;
  logic [127:0] corr_mask;
  logic         corr_last;
  logic         axi_clk_out;
  logic         s_axi_aresetn = 1'b0;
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

  // Count core cycles from power-up
  int cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  // Check the control outputs in the middle of every half period
  // Data outputs count only while their valid is high.
  localparam int OUTPUTS = 12;
  string output_name[OUTPUTS] = '{"syn_ready", "corr_valid", "corr_last", "axi_clk_out",
    "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid",
    "corr_mask", "s_axi_bresp", "s_axi_rdata, s_axi_rresp"};
  int unknown_count[OUTPUTS];
  int first_cycle[OUTPUTS];
  int last_cycle[OUTPUTS];
  logic [OUTPUTS-1:0] unknown_now;

  always @(core_clk) begin
    #(PERIOD_NS / 4);
    unknown_now = {
      s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata}),
      s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp),
      corr_valid === 1'b1 && $isunknown(corr_mask),
      $isunknown(s_axi_rvalid), $isunknown(s_axi_arready), $isunknown(s_axi_bvalid),
      $isunknown(s_axi_wready), $isunknown(s_axi_awready), $isunknown(axi_clk_out),
      $isunknown(corr_last), $isunknown(corr_valid), $isunknown(syn_ready)};
    if (reset_xcheck_pkg::checking) begin
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown_now[index]) begin
          if (unknown_count[index] == 0) begin
            first_cycle[index] = cycle;
            $display("%t ERROR cycle %0d: %s unknown", $realtime, cycle, output_name[index]);
          end
          unknown_count[index]++;
          last_cycle[index] = cycle;
          reset_xcheck_pkg::unknowns++;
        end
      end
    end
  end

  // Register-port accesses
  // Readies and valids are sampled in the low phase of axi_clk_out, where
  // they are settled for the next rising edge.
  task automatic axi_read(input logic [7:0] address, output logic [31:0] data);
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
    if (waited >= ACCESS_TIMEOUT) begin
      $display("%t ERROR read of %h got no response", $realtime, address);
      reset_xcheck_pkg::timeouts++;
    end
    @(posedge axi_clk_out);
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data);
    int waited = 0;
    logic address_taken;
    logic data_taken;
    @(posedge axi_clk_out) #0.1;
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hf;
    s_axi_wvalid  = 1'b1;
    while ((s_axi_awvalid || s_axi_wvalid) && waited < ACCESS_TIMEOUT) begin
      @(negedge axi_clk_out);
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      @(posedge axi_clk_out) #0.1;
      if (address_taken) s_axi_awvalid = 1'b0;
      if (data_taken) s_axi_wvalid = 1'b0;
      waited++;
    end
    @(negedge axi_clk_out);
    while (s_axi_bvalid !== 1'b1 && waited < ACCESS_TIMEOUT) begin
      @(negedge axi_clk_out);
      waited++;
    end
    if (waited >= ACCESS_TIMEOUT) begin
      $display("%t ERROR write of %h got no response", $realtime, address);
      reset_xcheck_pkg::timeouts++;
    end
    @(posedge axi_clk_out);
  endtask

  // Offer one round and wait until it is taken
  task automatic send_round(input logic [63:0] data);
    int waited = 0;
    logic taken = 1'b0;
    @(posedge core_clk) #0.1;
    syn_data  = data;
    syn_valid = 1'b1;
    while (!taken && waited < ACCESS_TIMEOUT) begin
      @(negedge core_clk);
      taken = syn_ready === 1'b1;
      @(posedge core_clk) #0.1;
      waited++;
    end
    syn_valid = 1'b0;
    if (!taken) begin
      $display("%t ERROR round not taken", $realtime);
      reset_xcheck_pkg::timeouts++;
    end
  endtask

  logic [31:0] read_data;
  int masks;
  int waited;

  initial begin
    // Hold back assertions until the resets end
    // Macro enables and the units' own checks see unknowns until the
    // synchronised resets arrive, which is expected at power-up.
    $assertoff;
    $display("reset_xcheck: every flop and memory starts unknown");

    // Hold both resets for their minimum lengths
    // The gates must be open once the synchroniser and the gate latency
    // have passed.
    repeat (GATE_OPEN_CYCLES) @(posedge core_clk);
    reset_xcheck_pkg::gate_window = 1'b1;
    repeat (RESET_CYCLES - GATE_OPEN_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    rst_n = 1'b1;
    s_axi_aresetn = 1'b1;
    reset_xcheck_pkg::gate_window = 1'b0;
    reset_xcheck_pkg::checking = 1'b1;
    $asserton;
    $display("reset_xcheck: %0d clock gates watched", reset_xcheck_pkg::gates_watched);
    $display("reset_xcheck: both resets released after %0d core cycles, cycle %0d", RESET_CYCLES, cycle);

    // Stay idle with every ready low
    // A ready held high could clear a valid that missed its reset.
    repeat (IDLE_CYCLES) @(posedge core_clk);
    $display("reset_xcheck: %0d idle cycles checked, %0d unknown output samples, %0d clock gate faults",
             IDLE_CYCLES, reset_xcheck_pkg::unknowns, reset_xcheck_pkg::gate_faults);

    // Take responses from here on
    corr_ready = 1'b1;
    s_axi_bready = 1'b1;
    s_axi_rready = 1'b1;

    // Access the register port
    axi_read(ADDR_STATUS, read_data);
    $display("reset_xcheck: STATUS reads %h at cycle %0d", read_data, cycle);
    axi_write(ADDR_ITER, 32'd2);
    axi_read(ADDR_ITER, read_data);
    $display("reset_xcheck: ITER reads %h after writing 2", read_data);

    // Decode a shot of two rounds over the unknown memories
    send_round({2'b00, 2'b01, 60'h0000_0000_0000_400});
    send_round({2'b00, 2'b10, 60'h0000_0000_0000_c00});
    $display("reset_xcheck: two rounds taken by cycle %0d", cycle);
    masks = 0;
    waited = 0;
    while (masks < 2 && waited < MASK_TIMEOUT) begin
      @(negedge core_clk);
      waited++;
      if (corr_valid === 1'b1) begin
        masks++;
        $display("reset_xcheck: mask %0d %h last %b at cycle %0d", masks, corr_mask, corr_last, cycle);
      end
    end
    if (masks < 2) begin
      $display("%t ERROR %0d of 2 masks in %0d cycles", $realtime, masks, MASK_TIMEOUT);
      reset_xcheck_pkg::timeouts++;
    end
    repeat (IDLE_CYCLES) @(posedge core_clk);

    // Summarise and give the verdict
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_count[index] > 0)
        $display("reset_xcheck: %s unknown in %0d samples, cycles %0d to %0d",
                 output_name[index], unknown_count[index], first_cycle[index], last_cycle[index]);
    end
    $display("reset_xcheck: %0d unknown output samples, %0d clock gate faults, %0d timeouts, %0d cycles",
             reset_xcheck_pkg::unknowns, reset_xcheck_pkg::gate_faults, reset_xcheck_pkg::timeouts, cycle);
    if (reset_xcheck_pkg::gates_watched == 0) begin
      $error("RESET XCHECK FAIL: no clock gate was watched");
    end else if (reset_xcheck_pkg::unknowns == 0 && reset_xcheck_pkg::gate_faults == 0
                 && reset_xcheck_pkg::timeouts == 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $error("RESET XCHECK FAIL");
    end
    $finish;
  end

endmodule
