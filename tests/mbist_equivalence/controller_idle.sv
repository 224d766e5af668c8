module controller_idle #(
  parameter int BANKS = 2,
  parameter int WORD_BITS = 256,
  parameter int ADDRESS_BITS = 8
) (
  input logic clk,
  input logic rst_n,
  input logic mbist_start,
  input logic [BANKS-1:0][WORD_BITS-1:0] read_data
);

  logic test_select;
  logic test_access;
  logic test_write;
  logic [ADDRESS_BITS-1:0] test_address;
  logic test_even;
  logic test_odd;
  logic mbist_done;
  logic [BANKS-1:0] mbist_fail;

  // The controller's registers power up at any value, so the outputs are held to 0 only from the first
  // edge with rst_n at 0 on.
  logic reset_seen = 1'b0;

  mpp_mbist #(.BANKS(BANKS), .WORD_BITS(WORD_BITS), .ADDRESS_BITS(ADDRESS_BITS)) controller (.*);

  always_ff @(posedge clk)
    if (!rst_n)
      reset_seen <= 1'b1;

  always_comb begin
    assume (!mbist_start);
    if (reset_seen) begin
      assert (!test_select);
      assert (!test_access);
      assert (!test_write);
      assert (!mbist_done);
      assert (mbist_fail == '0);
    end
  end

endmodule
