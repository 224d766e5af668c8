module mpp_inverse_convert
  import mpp_pkg::*;
(
  input  logic clk,
  input  logic [YCOCG_BITS-1:0] ycocg_in,
  output logic [PIXEL_BITS-1:0] pixel_out
);

  localparam int WIDE = SAMPLE_BITS + 3;

  logic [SAMPLE_BITS-1:0] luma;
  logic [CHROMA_BITS-1:0] orange;
  logic [CHROMA_BITS-1:0] green_chroma;
  logic [SAMPLE_BITS-1:0] orange_floor;
  logic [SAMPLE_BITS-1:0] green_floor;
  logic [CHROMA_BITS-1:0] orange_ceil;
  logic [SAMPLE_BITS+1:0] base;
  logic [SAMPLE_BITS+1:0] base_mid;
  logic [CHROMA_BITS-1:0] green_mid;
  logic [SAMPLE_BITS-1:0] orange_floor_mid;
  logic [CHROMA_BITS-1:0] orange_ceil_mid;
  logic [WIDE-1:0] red_wide;
  logic [WIDE-1:0] green_wide;
  logic [WIDE-1:0] blue_wide;

  function automatic logic [SAMPLE_BITS-1:0] clamp(input logic [WIDE-1:0] value);
    if (value[WIDE-1])
      return '0;
    if (value[WIDE-2:SAMPLE_BITS] != '0)
      return '1;
    return value[SAMPLE_BITS-1:0];
  endfunction

  // co' and cg' in two's complement
  assign luma = ycocg_in[0 +: SAMPLE_BITS];
  assign orange = ycocg_in[SAMPLE_BITS +: CHROMA_BITS] ^ CHROMA_MIDPOINT;
  assign green_chroma = ycocg_in[SAMPLE_BITS + CHROMA_BITS +: CHROMA_BITS] ^ CHROMA_MIDPOINT;

  // r = b + co' = t + ceil(co' / 2), so the last step has one adder per component
  assign orange_floor = orange[CHROMA_BITS-1:1];
  assign green_floor = green_chroma[CHROMA_BITS-1:1];
  assign orange_ceil = {orange_floor[SAMPLE_BITS-1], orange_floor} + {{SAMPLE_BITS{1'b0}}, orange[0]};
  assign base = {2'b00, luma} - {{2{green_floor[SAMPLE_BITS-1]}}, green_floor};

  always_ff @(posedge clk) begin
    base_mid <= base;
    green_mid <= green_chroma;
    orange_floor_mid <= orange_floor;
    orange_ceil_mid <= orange_ceil;
  end

  assign green_wide = {{2{green_mid[CHROMA_BITS-1]}}, green_mid} + {base_mid[SAMPLE_BITS+1], base_mid};
  assign blue_wide = {base_mid[SAMPLE_BITS+1], base_mid} - {{3{orange_floor_mid[SAMPLE_BITS-1]}}, orange_floor_mid};
  assign red_wide = {base_mid[SAMPLE_BITS+1], base_mid} + {{2{orange_ceil_mid[CHROMA_BITS-1]}}, orange_ceil_mid};

  assign pixel_out = {clamp(blue_wide), clamp(green_wide), clamp(red_wide)};

endmodule
