module mpp_rate_port
  import mpp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rc_valid,
  input  logic [STEP_BITS-1:0] rc_step,
  input  logic rc_force,
  input  logic block_start,
  output logic [STEP_BITS-1:0] step_east,
  output logic force_east,
  output logic rate_error
);

  logic valid_east;
  logic force_word;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_east <= 1'b0;
    else
      valid_east <= rc_valid;
    step_east <= rc_step;
    force_word <= rc_force;
  end

  // a missing word codes the block as forced
  assign force_east = force_word | ~valid_east;
  assign rate_error = block_start & ~rc_valid;

endmodule
