module mpp_forward_convert
  import mpp_pkg::*;
(
  input  logic clk,
  input  logic [PIXEL_BITS-1:0] pixel_in,
  output logic [PIXEL_BITS-1:0] pixel_mid,
  output logic [YCOCG_BITS-1:0] ycocg_out
);

  logic [SAMPLE_BITS-1:0] red_in;
  logic [SAMPLE_BITS-1:0] blue_in;
  logic [CHROMA_BITS-1:0] orange_in;
  logic [SAMPLE_BITS-1:0] average_in;
  logic [CHROMA_BITS-1:0] orange_mid;
  logic [SAMPLE_BITS-1:0] average_mid;
  logic [SAMPLE_BITS-1:0] green_mid;
  logic [CHROMA_BITS-1:0] green_chroma;
  logic [SAMPLE_BITS-1:0] luma;

  assign red_in = pixel_in[0 +: SAMPLE_BITS];
  assign blue_in = pixel_in[2 * SAMPLE_BITS +: SAMPLE_BITS];

  // co and t side by side, as t = b + (co >> 1) = (r + b) >> 1
  assign orange_in = {1'b0, red_in} - {1'b0, blue_in};
  assign average_in = SAMPLE_BITS'(({1'b0, red_in} + {1'b0, blue_in}) >> 1);

  always_ff @(posedge clk) begin
    pixel_mid <= pixel_in;
    orange_mid <= orange_in;
    average_mid <= average_in;
  end

  // cg and y side by side, as y = t + (cg >> 1) = (g + t) >> 1
  assign green_mid = pixel_mid[SAMPLE_BITS +: SAMPLE_BITS];
  assign green_chroma = {1'b0, green_mid} - {1'b0, average_mid};
  assign luma = SAMPLE_BITS'(({1'b0, green_mid} + {1'b0, average_mid}) >> 1);

  // adding the offset of 1024 inverts the sign bit
  assign ycocg_out = {green_chroma ^ CHROMA_MIDPOINT, orange_mid ^ CHROMA_MIDPOINT, luma};

endmodule
