module mpp_regroup
  import mpp_pkg::*;
(
  input  logic clk,
  input  logic scan_en,
  input  logic [LANES-1:0] enable,
  input  logic [LANES-1:0][CHROMA_BITS-1:0] recon_l5,
  input  logic [GROUP_BITS-1:0] group_l6,
  output logic [WINDOW-1:0][YCOCG_BITS-1:0] window
);

  localparam int ROW = LANES + 4;

  // two samples of the group before, the group, two samples of the group after
  logic [ROW-1:0][CHROMA_BITS-1:0] sample_row;
  logic [LANES-3:0][CHROMA_BITS-1:0] unused_recon;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic held_clk;
    logic [CHROMA_BITS-1:0] held_sample;

    mpp_clock_gate gate (.clk, .enable(enable[lane]), .scan_en, .gated_clk(held_clk));

    always_ff @(posedge held_clk)
      held_sample <= recon_l5[lane];

    assign sample_row[lane + 2] = held_sample;

    if (lane >= LANES - 2) begin : tail
      logic [CHROMA_BITS-1:0] previous;

      always_ff @(posedge held_clk)
        previous <= held_sample;

      assign sample_row[lane - (LANES - 2)] = previous;
    end
  end

  // the group after is still in the lanes' l5 registers
  assign sample_row[ROW-2] = recon_l5[0];
  assign sample_row[ROW-1] = recon_l5[1];
  assign unused_recon = recon_l5[LANES-1:2];

  function automatic int row_position(input int group, input int pixel, input int component);
    return 3 * window_start(group) - LANES * group + 3 * pixel + component + 2;
  endfunction

  always_comb begin
    window = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_l6 == GROUP_BITS'(g)) begin
        for (int pixel = 0; pixel < WINDOW; pixel++) begin
          for (int component = 0; component < 3; component++) begin
            if (row_position(g, pixel, component) >= 0 && row_position(g, pixel, component) < ROW) begin
              if (component == 0)
                window[pixel][0 +: SAMPLE_BITS] = sample_row[row_position(g, pixel, component)][SAMPLE_BITS-1:0];
              else
                window[pixel][component_offset(1'b1, component) +: CHROMA_BITS] = sample_row[row_position(g, pixel, component)];
            end
          end
        end
      end
    end
  end

endmodule
