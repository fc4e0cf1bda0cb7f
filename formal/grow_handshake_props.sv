// Growth check handshake properties

// The growth unit's own assertions use $onehot0, which the formal front end does not read,
// so the unit is read without assertions and these flags become assertions in the script.
module grow_handshake_props (
  input  logic       clk,
  input  logic       rst,
  input  logic [2:0] phase,
  input  logic       gs_check,
  input  logic       gs_go,
  input  logic       gs_stop,
  output logic       start_ok,
  output logic       handshake_ok
);

  localparam logic [2:0] WAIT_PHASE = 3'd4;

  // Track the check request until the answer, as the sequencer's proof does
  logic growth_waiting = 1'b0;
  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      growth_waiting <= 1'b0;
      reset_done <= 1'b1;
    end else begin
      growth_waiting <= (growth_waiting || gs_check) && !(gs_go || gs_stop);
    end
  end

  // Start from a reset, as the tile does
  assign start_ok = reset_done || rst;

  // Check that a request comes only on entering the wait phase, which holds until the answer
  assign handshake_ok = !reset_done || ((!gs_check || phase == WAIT_PHASE) && (!growth_waiting || phase == WAIT_PHASE)
                                        && !(gs_check && growth_waiting));

endmodule

bind ufd_grow grow_handshake_props handshake_props (.clk, .rst, .phase(3'(phase)), .gs_check, .gs_go, .gs_stop,
                                                    .start_ok(), .handshake_ok());
