module mpp_input_buffer
  import mpp_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic [BEAT_BITS-1:0] beat_data,
  input  logic [BLOCK_BEATS-1:0] slot_load,
  input  logic valid_l1,
  input  logic valid_l2,
  input  logic [GROUP_BITS-1:0] group_l1,
  input  logic [GROUP_BITS-1:0] group_l2,
  output logic [LANES-1:0][SAMPLE_BITS-1:0] rgb_l2,
  output logic [LANES-1:0][CHROMA_BITS-1:0] ycocg_l2
);

  logic [BLOCK_BEATS-1:0][BEAT_BITS-1:0] slot;
  logic [WINDOW-1:0][PIXEL_BITS-1:0] window;
  logic [WINDOW-1:0][PIXEL_BITS-1:0] pixel_l1;
  logic [WINDOW-1:0][YCOCG_BITS-1:0] ycocg_l1;
  logic l1_clk;
  logic l2_clk;

  // one block of beats, each slot written only by a block that started
  for (genvar beat = 0; beat < BLOCK_BEATS; beat++) begin : slots
    logic slot_clk;
    logic [BEAT_BITS-1:0] slot_q;

    mpp_clock_gate gate (.clk, .enable(slot_load[beat]), .scan_en, .gated_clk(slot_clk));

    always_ff @(posedge slot_clk)
      slot_q <= beat_data;

    assign slot[beat] = slot_q;
  end

  // pixels that the group touches, at l1
  // group g may need beat g, which is then still in the input register
  function automatic logic [PIXEL_BITS-1:0] block_pixel(input int group, input int pixel);
    if (pixel >= BLOCK_PIXELS)
      return '0;
    if (pixel / BEAT_PIXELS == group)
      return beat_data[(pixel % BEAT_PIXELS) * PIXEL_BITS +: PIXEL_BITS];
    return slot[pixel / BEAT_PIXELS][(pixel % BEAT_PIXELS) * PIXEL_BITS +: PIXEL_BITS];
  endfunction

  always_comb begin
    for (int index = 0; index < WINDOW; index++) begin
      window[index] = block_pixel(0, window_start(0) + index);
      for (int g = 1; g < GROUPS; g++)
        if (group_l1 == GROUP_BITS'(g))
          window[index] = block_pixel(g, window_start(g) + index);
    end
  end

  mpp_clock_gate l1_gate (.clk, .enable(valid_l1), .scan_en, .gated_clk(l1_clk));

  for (genvar index = 0; index < WINDOW; index++) begin : convert
    mpp_forward_convert unit (
      .clk(l1_clk),
      .pixel_in(window[index]),
      .pixel_mid(pixel_l1[index]),
      .ycocg_out(ycocg_l1[index])
    );
  end

  // each lane's sample in both domains, at l2
  mpp_clock_gate l2_gate (.clk, .enable(valid_l2), .scan_en, .gated_clk(l2_clk));

  function automatic logic [CHROMA_BITS-1:0] ycocg_sample(input logic [YCOCG_BITS-1:0] ycocg, input int component);
    if (component == 0)
      return {1'b0, ycocg[0 +: SAMPLE_BITS]};
    return ycocg[component_offset(1'b1, component) +: CHROMA_BITS];
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    localparam int WIDE = (REGROUP == 1 || lane_component(0, lane) != 0) ? CHROMA_BITS : SAMPLE_BITS;

    logic [SAMPLE_BITS-1:0] rgb_select;
    logic [WIDE-1:0] ycocg_select;
    logic [SAMPLE_BITS-1:0] rgb_q;
    logic [WIDE-1:0] ycocg_q;

    always_comb begin
      rgb_select = pixel_l1[lane_pixel(0, lane)][lane_component(0, lane) * SAMPLE_BITS +: SAMPLE_BITS];
      ycocg_select = WIDE'(ycocg_sample(ycocg_l1[lane_pixel(0, lane)], lane_component(0, lane)));
      for (int g = 1; g < GROUPS; g++) begin
        if (group_l2 == GROUP_BITS'(g)) begin
          rgb_select = pixel_l1[lane_pixel(g, lane)][lane_component(g, lane) * SAMPLE_BITS +: SAMPLE_BITS];
          ycocg_select = WIDE'(ycocg_sample(ycocg_l1[lane_pixel(g, lane)], lane_component(g, lane)));
        end
      end
    end

    always_ff @(posedge l2_clk) begin
      rgb_q <= rgb_select;
      ycocg_q <= ycocg_select;
    end

    assign rgb_l2[lane] = rgb_q;
    assign ycocg_l2[lane] = CHROMA_BITS'(ycocg_q);
  end

endmodule
