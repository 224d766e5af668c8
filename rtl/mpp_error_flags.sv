module mpp_error_flags
  import mpp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [ERROR_BITS-1:0] error_event,
  output logic [ERROR_BITS-1:0] md_error
);

  always_ff @(posedge clk) begin
    if (!rst_n)
      md_error <= '0;
    else
      md_error <= md_error | error_event;
  end

endmodule
