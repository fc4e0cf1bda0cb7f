// Deepest find of the union-find engine

`timescale 1ns / 1ps

module uf_depth_tb;
  import ufd_pkg::*;

  localparam real PERIOD_NS   = 1.111;
  localparam int  LEVELS      = 8;
  localparam int  SET_SIZE    = 1 << LEVELS;
  localparam int  WAIT_LIMIT  = 200;
  localparam int  BOUNDARY    = BOUNDARY_VERTEX;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             deadline_fire = 1'b0;
  logic [7:0]       req_valid = '0;
  logic [7:0]       req_ready;
  logic [7:0][23:0] req_data = '0;
  logic [6:0]       stamp = 7'd1;
  logic             found_valid;
  logic [10:0]      found_vertex;
  logic             found_bounded;
  logic             found_parity;
  logic             append_valid;
  logic [10:0]      append_vertex;
  logic             append_new;
  logic             busy;
  logic [3:0]       vb_ce;
  logic [3:0]       vb_we;
  logic [3:0][7:0]  vb_addr;
  logic [3:0][63:0] vb_wdata;
  logic [3:0][63:0] vb_rdata;

  int cycle;
  int failures;
  int cost_offset;

  always #(PERIOD_NS / 2) clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // Connect by name, because release 1.0's engine has no deadline_fire input
  ufd_uf dut (.*);

  // Record of a vertex as the window snapshot writes it, every vertex its own root of size 1
  function automatic logic [31:0] snapshot_record(input int vertex);
    logic [31:0] record;
    record = '0;
    if (vertex <= BOUNDARY) begin
      record[10:0]  = 11'(vertex);
      record[21:11] = 11'd1;
      record[23]    = (vertex == BOUNDARY);
      record[31:25] = 7'(STAMP_FREE);
    end
    return record;
  endfunction

  // Vertex banks, loaded with the snapshot only
  for (genvar bank = 0; bank < 4; bank++) begin : banks
    fakeram_256x64 ram (
      .clk    (clk),
      .ce_in  (vb_ce[bank]),
      .we_in  (vb_we[bank]),
      .addr_in(vb_addr[bank]),
      .wd_in  (vb_wdata[bank]),
      .rd_out (vb_rdata[bank])
    );

    initial begin
      for (int address = 0; address < 256; address++) begin
        ram.mem[address] = {snapshot_record(8 * address + 2 * bank + 1), snapshot_record(8 * address + 2 * bank)};
      end
    end
  end

  // Read a record from the bank models
  function automatic logic [31:0] read_record(input int vertex);
    logic [63:0] word;
    case ((vertex >> 1) % 4)
      0: word = banks[0].ram.mem[vertex >> 3];
      1: word = banks[1].ram.mem[vertex >> 3];
      2: word = banks[2].ram.mem[vertex >> 3];
      default: word = banks[3].ram.mem[vertex >> 3];
    endcase
    return vertex[0] ? word[63:32] : word[31:0];
  endfunction

  function automatic int parent_of(input int vertex);
    return int'(read_record(vertex) & 32'h7ff);
  endfunction

  // Count the hops from a vertex to its root, -1 for a chain with no root
  function automatic int depth_of(input int vertex, output int root);
    int depth;
    root = vertex;
    for (depth = 0; depth <= 2048; depth++) begin
      if (parent_of(root) == root) return depth;
      root = parent_of(root);
    end
    return -1;
  endfunction

  task automatic fail(input string message);
    failures++;
    $display("uf_depth: ERROR %s", message);
  endtask

  // Offer one request on lane 0 and return the cycle in which the port takes it
  // Sample the handshake and found_valid in mid-cycle, where every signal has settled.
  task automatic send(input logic [1:0] op, input int vertex_a, input int vertex_b, output int taken);
    int waited;
    @(negedge clk);
    req_data[0]  = {op, 11'(vertex_b), 11'(vertex_a)};
    req_valid[0] = 1'b1;
    for (waited = 0; waited < WAIT_LIMIT; waited++) begin
      #(PERIOD_NS / 4);
      if (req_ready[0]) break;
      @(negedge clk);
    end
    taken = cycle;
    @(negedge clk);
    req_valid[0] = 1'b0;
    if (waited == WAIT_LIMIT) fail($sformatf("request %0d %0d %0d not taken in %0d cycles", op, vertex_a, vertex_b, WAIT_LIMIT));
  endtask

  task automatic wait_idle();
    int waited;
    for (waited = 0; waited < WAIT_LIMIT && busy !== 1'b0; waited++) @(negedge clk);
    if (busy !== 1'b0) fail($sformatf("engine still busy after %0d cycles", WAIT_LIMIT));
  endtask

  task automatic unite(input int vertex_a, input int vertex_b);
    int taken;
    send(UF_UNION, vertex_a, vertex_b, taken);
    wait_idle();
  endtask

  // Find a vertex and count the cycles from the port's handshake to found_valid
  task automatic find(input int vertex, output int cycles, output logic bounded);
    int taken;
    int waited;
    send(UF_FIND, vertex, 0, taken);
    for (waited = 0; waited < WAIT_LIMIT && found_valid !== 1'b1; waited++) @(negedge clk);
    cycles = cycle - taken;
    bounded = found_bounded;
    if (!found_valid) fail($sformatf("find of %0d gave no found_valid in %0d cycles", vertex, WAIT_LIMIT));
    else if (found_vertex != 11'(vertex)) fail($sformatf("find of %0d answered for vertex %0d", vertex, found_vertex));
    wait_idle();
  endtask

  // Build a binomial tree by union by size
  // Pairs are linked first, then pairs of pairs, always root to root, so no find of a union walks a
  // path and nothing is compressed. On equal sizes the lower index wins, so member 0 ends as the root
  // and the last member ends at depth LEVELS.
  task automatic build_tree(input int members [SET_SIZE]);
    for (int level = 0; level < LEVELS; level++) begin
      for (int first = 0; first < SET_SIZE; first += 2 << level) begin
        unite(members[first], members[first + (1 << level)]);
      end
    end
  endtask

  // Check every member's root and the set's deepest member
  task automatic measure_set(input string name, input int members [SET_SIZE], input int root_expected,
                             input int size_expected, output int deepest, output int depth_max);
    int depth;
    int root;
    depth_max = -1;
    for (int index = 0; index < SET_SIZE; index++) begin
      depth = depth_of(members[index], root);
      if (root != root_expected) fail($sformatf("%s: vertex %0d has root %0d, not %0d", name, members[index], root, root_expected));
      if (depth > depth_max) begin
        depth_max = depth;
        deepest = members[index];
      end
    end
    if (int'((read_record(root_expected) >> 11) & 32'h7ff) != size_expected)
      fail($sformatf("%s: root %0d holds size %0d, not %0d", name, root_expected, (read_record(root_expected) >> 11) & 32'h7ff, size_expected));
    $display("uf_depth: %s: root %0d, size %0d, deepest vertex %0d at depth %0d", name, root_expected,
             (read_record(root_expected) >> 11) & 32'h7ff, deepest, depth_max);
  endtask

  // Find the deepest vertex twice, checking the cost, the root and the compression
  task automatic probe_find(input string name, input int vertex, input int depth, input int root_expected,
                            input logic bounded_expected, output int cycles);
    int path [$];
    int hop;
    int root;
    int cost;
    int again;
    int again_cycles;
    int compressed;
    logic bounded;

    // Record the path, stopping at a chain longer than the banks hold
    hop = vertex;
    while (parent_of(hop) != hop && path.size() <= 2048) begin
      path.push_back(hop);
      hop = parent_of(hop);
    end

    find(vertex, cycles, bounded);
    cost = 2 + 3 * depth + cost_offset;
    $display("uf_depth: %s: find of %0d at depth %0d took %0d cycles, expected 2 + 3d = %0d", name, vertex, depth, cycles, cost);
    if (cycles != cost) fail($sformatf("%s: find took %0d cycles, not %0d", name, cycles, cost));
    if (bounded !== bounded_expected) fail($sformatf("%s: found_bounded %b, not %b", name, bounded, bounded_expected));
    if (dut.root_now != 11'(root_expected)) fail($sformatf("%s: engine's root %0d, not %0d", name, dut.root_now, root_expected));

    compressed = 0;
    foreach (path[index]) begin
      if (parent_of(path[index]) == root_expected) compressed++;
      else fail($sformatf("%s: vertex %0d of the path points at %0d after the find, not at root %0d", name, path[index],
                          parent_of(path[index]), root_expected));
    end
    $display("uf_depth: %s: root %0d, found_bounded %b, %0d of %0d path vertices now point at the root", name,
             dut.root_now, bounded, compressed, path.size());

    again = depth_of(vertex, root);
    find(vertex, again_cycles, bounded);
    $display("uf_depth: %s: second find of %0d at depth %0d took %0d cycles", name, vertex, again, again_cycles);
    if (again != 1 || again_cycles > 2 + 3 * again)
      fail($sformatf("%s: second find at depth %0d took %0d cycles", name, again, again_cycles));
  endtask

  int  unbounded [SET_SIZE];
  int  bounded [SET_SIZE];
  int  deepest;
  int  depth_unbounded;
  int  depth_bounded;
  int  cycles_unbounded;
  int  cycles_bounded;

  initial begin
    // Shift the expected cost with +cost_offset=N, to see the check fail
    if (!$value$plusargs("cost_offset=%d", cost_offset)) cost_offset = 0;

    // Take each set from one bank, so that no compress read overlaps a write and a find costs its full 2 + 3d
    for (int index = 0; index < SET_SIZE; index++) begin
      unbounded[index] = 8 * (index / 2) + 2 + index % 2;
      bounded[index] = 8 * (index / 2) + index % 2;
    end

    repeat (8) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (2) @(posedge clk);

    $display("uf_depth: building a set of %0d vertices in bank 1 by %0d unions", SET_SIZE, SET_SIZE - 1);
    build_tree(unbounded);
    measure_set("set without B", unbounded, unbounded[0], SET_SIZE, deepest, depth_unbounded);
    if (depth_unbounded != LEVELS) fail($sformatf("set without B reached depth %0d, not %0d", depth_unbounded, LEVELS));
    if (deepest != unbounded[SET_SIZE - 1]) fail($sformatf("deepest vertex %0d, not %0d", deepest, unbounded[SET_SIZE - 1]));
    probe_find("set without B", deepest, depth_unbounded, unbounded[0], 1'b0, cycles_unbounded);

    $display("uf_depth: building a set of %0d vertices in bank 0 and linking it under B (%0d)", SET_SIZE, BOUNDARY);
    build_tree(bounded);
    unite(bounded[0], BOUNDARY);
    measure_set("set with B", bounded, BOUNDARY, SET_SIZE + 1, deepest, depth_bounded);
    if (depth_bounded != LEVELS + 1) fail($sformatf("set with B reached depth %0d, not %0d", depth_bounded, LEVELS + 1));
    if (deepest != bounded[SET_SIZE - 1]) fail($sformatf("deepest vertex %0d, not %0d", deepest, bounded[SET_SIZE - 1]));
    probe_find("set with B", deepest, depth_bounded, BOUNDARY, 1'b1, cycles_bounded);

    if (failures == 0) begin
      $display("uf_depth: PASS depth %0d, find %0d cycles", depth_bounded, cycles_bounded);
      $finish;
    end else begin
      $display("uf_depth: FAIL %0d errors, depth %0d, find %0d cycles", failures, depth_bounded, cycles_bounded);
      $fatal(1, "uf_depth failed");
    end
  end

  initial begin
    #(20000 * PERIOD_NS);
    $display("uf_depth: FAIL time-out after 20000 cycles");
    $fatal(1, "uf_depth timed out");
  end

endmodule
