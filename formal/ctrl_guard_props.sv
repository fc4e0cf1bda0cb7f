// Guard check handshake properties

module ctrl_guard_props (
  input logic clk_backend,
  input logic rst,
  input logic gs_check,
  input logic gs_go,
  input logic gs_stop,
  input logic gs_step_done,
  input logic cost_load,
  input logic cost_sum,
  input logic check_wait,
  input logic check_start,
  input logic check_load,
  input logic check_test,
  input logic check_answer
);

  // Track the growth unit from its check request to the answer
  logic growth_waiting = 1'b0;
  logic reset_done = 1'b0;

  always_ff @(posedge clk_backend) begin
    if (rst) begin
      growth_waiting <= 1'b0;
      reset_done <= 1'b1;
    end else begin
      growth_waiting <= (growth_waiting || gs_check) && !(gs_go || gs_stop);
    end
  end

  // Start from a reset, as the tile does
  always @(*) begin
    if (!reset_done) assume (rst);
  end

  // Growth raises no new check request before the answer
  // The growth unit holds its wait phase until it sees gs_go or gs_stop, and raises gs_check
  // only on entering that phase.
`ifndef FREE_CHECK_REQUEST
  always @(*) begin
    assume (!(gs_check && growth_waiting));
  end
`endif

  // Check the pipeline holds one request, which growth is waiting for
  logic [5:0] stages;

  assign stages = {check_wait, check_load, check_test, check_answer, gs_go, gs_stop};

  always @(*) begin
    if (reset_done && !rst) begin
`ifndef FREE_CHECK_REQUEST
      assert ((stages & (stages - 6'd1)) == 6'd0);
      assert (!(check_wait || check_load || check_test || check_answer || gs_go || gs_stop) || growth_waiting);
`endif

      // The answer term of check_start is redundant
      assert (!(check_answer && (gs_check || check_wait)));
      assert (check_start == ((gs_check || check_wait) && !check_load && !check_test
                              && !gs_step_done && !cost_load && !cost_sum));
    end
  end

endmodule

bind ufd_ctrl ctrl_guard_props guard_props (.*);
