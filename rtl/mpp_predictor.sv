module mpp_predictor
  import mpp_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic [6:1] block_at,
  input  logic block_first_line,
  input  logic [2*WORD_PIXEL_BITS-1:0] read_pixels,
  output logic [PIXEL_BITS-1:0] pred_rgb,
  output logic [YCOCG_BITS-1:0] pred_ycocg
);

  localparam int ROW_PIXELS = 8;
  localparam int PAIR_BITS = SAMPLE_BITS + 1;
  localparam int TOTAL_BITS = SAMPLE_BITS + 3;

  logic input_clk;
  logic pair_clk;
  logic mean_clk;
  logic convert_clk;
  logic central_clk;
  logic [ROW_PIXELS-1:0][PIXEL_BITS-1:0] row_pixels;
  logic [ROW_PIXELS/2-1:0][2:0][PAIR_BITS-1:0] pair_sum;
  logic [2:0][TOTAL_BITS-1:0] total;
  logic [PIXEL_BITS-1:0] mean;
  logic [PIXEL_BITS-1:0] mean_mid;
  logic [YCOCG_BITS-1:0] mean_ycocg;
  logic [PIXEL_BITS-1:0] mean_q;
  logic midpoint_load;

  // input register at the end of the read cycle
  mpp_clock_gate input_gate (.clk, .enable(block_at[2]), .scan_en, .gated_clk(input_clk));

  always_ff @(posedge input_clk)
    row_pixels <= read_pixels;

  // rounded mean of the eight samples of each component, in two steps
  mpp_clock_gate pair_gate (.clk, .enable(block_at[3]), .scan_en, .gated_clk(pair_clk));

  always_ff @(posedge pair_clk) begin
    for (int pair = 0; pair < ROW_PIXELS / 2; pair++)
      for (int component = 0; component < 3; component++)
        pair_sum[pair][component] <= {1'b0, row_pixels[2 * pair][component * SAMPLE_BITS +: SAMPLE_BITS]}
                                   + {1'b0, row_pixels[2 * pair + 1][component * SAMPLE_BITS +: SAMPLE_BITS]};
  end

  always_comb begin
    for (int component = 0; component < 3; component++) begin
      total[component] = TOTAL_BITS'(4);
      for (int pair = 0; pair < ROW_PIXELS / 2; pair++)
        total[component] = total[component] + TOTAL_BITS'(pair_sum[pair][component]);
      mean[component * SAMPLE_BITS +: SAMPLE_BITS] = total[component][TOTAL_BITS-1:3];
    end
  end

  mpp_clock_gate mean_gate (.clk, .enable(block_at[4]), .scan_en, .gated_clk(mean_clk));

  always_ff @(posedge mean_clk)
    mean_q <= mean;

  // ycocg of the mean pixel
  mpp_clock_gate convert_gate (.clk, .enable(block_at[5]), .scan_en, .gated_clk(convert_clk));

  mpp_forward_convert convert (
    .clk(convert_clk),
    .pixel_in(mean_q),
    .pixel_mid(mean_mid),
    .ycocg_out(mean_ycocg)
  );

  // central register, or midpoints at c1 of a block on the first line of a slice
  assign midpoint_load = block_at[1] & block_first_line;

  mpp_clock_gate central_gate (.clk, .enable(block_at[6] | midpoint_load), .scan_en, .gated_clk(central_clk));

  always_ff @(posedge central_clk) begin
    if (midpoint_load) begin
      pred_rgb <= {3{SAMPLE_MIDPOINT}};
      pred_ycocg <= {CHROMA_MIDPOINT, CHROMA_MIDPOINT, SAMPLE_MIDPOINT};
    end else begin
      pred_rgb <= mean_mid;
      pred_ycocg <= mean_ycocg;
    end
  end

endmodule
