`ifndef MPP_LANES
`define MPP_LANES 8
`endif

package mpp_pkg;

  // lanes and schedule
  localparam int LANES = `MPP_LANES;
  localparam int GROUPS = 48 / LANES;
  localparam int SPACING = 48 / LANES;
  localparam int REGROUP = (LANES % 3 == 0) ? 0 : 1;
  localparam int STAGES = 7 + REGROUP;
  localparam int CONVERT_STAGE = 6 + REGROUP;
  localparam int WINDOW = (LANES % 3 == 0) ? LANES / 3 : 4;
  localparam int TAPS = (SPACING + 2 > STAGES - 1) ? SPACING + 2 : STAGES - 1;
  localparam int GROUP_BITS = 3;
  localparam int SPACING_BITS = 4;

  // ports and samples
  localparam int BLOCK_BEATS = 4;
  localparam int BLOCK_PIXELS = 16;
  localparam int BEAT_PIXELS = 4;
  localparam int ROW_BEAT_PIXELS = 2;
  localparam int PIXEL_BITS = 30;
  localparam int BEAT_BITS = BEAT_PIXELS * PIXEL_BITS;
  localparam int ROW_BEAT_BITS = ROW_BEAT_PIXELS * PIXEL_BITS;
  localparam int SAMPLE_BITS = 10;
  localparam int CHROMA_BITS = 11;
  localparam int YCOCG_BITS = SAMPLE_BITS + 2 * CHROMA_BITS;
  localparam int RESIDUAL_BITS = 12;
  localparam int ERROR_BITS = 4;
  localparam int SCAN_CHAINS = 8;

  // configuration and cost
  localparam int STEP_BITS = 4;
  localparam int LAMBDAS = 16;
  localparam int LAMBDA_BITS = 12;
  localparam int LIMIT_BITS = 10;
  localparam int WIDTH_BITS = 4;
  localparam int WIDTH_SUM_BITS = 6;
  localparam int GROUP_SAD_BITS = 13;
  localparam int SAD_BITS = 16;
  localparam int PRODUCT_BITS = 22;
  localparam int COST_BITS = 20;

  // row memory
  localparam int COLUMN_BITS = 9;
  localparam int SLICE_COLUMN_BITS = 10;
  localparam int BANKS = 4;
  localparam int WORD_BITS = 128;
  localparam int WORD_PIXEL_BITS = 120;
  localparam int ADDRESS_BITS = 8;

  localparam logic [SAMPLE_BITS-1:0] SAMPLE_MIDPOINT = 10'd512;
  localparam logic [CHROMA_BITS-1:0] CHROMA_MIDPOINT = 11'd1024;

  // first pixel that group g touches
  function automatic int window_start(input int group);
    return (LANES * group) / 3;
  endfunction

  // pixel of the window and component that lane i carries in group g
  function automatic int lane_pixel(input int group, input int lane);
    return (LANES * group + lane) / 3 - window_start(group);
  endfunction

  function automatic int lane_component(input int group, input int lane);
    return (LANES * group + lane) % 3;
  endfunction

  // y, co and cg are 10, 11 and 11 bits
  function automatic int component_offset(input bit ycocg, input int component);
    if (ycocg && component != 0)
      return SAMPLE_BITS + (component - 1) * CHROMA_BITS;
    return component * SAMPLE_BITS;
  endfunction

  function automatic logic [1:0] component_at(input logic [GROUP_BITS-1:0] group, input int lane);
    logic [1:0] component;
    component = 2'(lane_component(0, lane));
    for (int g = 1; g < GROUPS; g++)
      if (group == GROUP_BITS'(g))
        component = 2'(lane_component(g, lane));
    return component;
  endfunction

  // bits per sample of the fallback path
  function automatic logic [WIDTH_BITS-1:0] fallback_bits(input logic [STEP_BITS-1:0] step);
    logic [WIDTH_BITS-1:0] bits;
    case (step)
      4'd0, 4'd1: bits = 4'd11;
      4'd2: bits = 4'd10;
      4'd3: bits = 4'd9;
      4'd4: bits = 4'd8;
      4'd5: bits = 4'd7;
      4'd6: bits = 4'd6;
      4'd7: bits = 4'd5;
      4'd8: bits = 4'd4;
      4'd9: bits = 4'd3;
      4'd10: bits = 4'd2;
      default: bits = 4'd0;
    endcase
    return bits;
  endfunction

endpackage
