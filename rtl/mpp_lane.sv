module mpp_lane
  import mpp_pkg::*;
#(
  parameter bit YCOCG = 1'b0,
  parameter bit FORCE_GATED = 1'b1,
  parameter bit VARIABLE = 1'b0,
  parameter int COMPONENT = 0,
  localparam int WIDTH = (YCOCG && (VARIABLE || COMPONENT != 0)) ? CHROMA_BITS : SAMPLE_BITS,
  localparam int PRED_BITS = VARIABLE ? (YCOCG ? YCOCG_BITS : PIXEL_BITS) : WIDTH
) (
  input  logic clk,
  input  logic scan_en,
  input  logic load_l3,
  input  logic load_l4,
  input  logic load_l5,
  input  logic [STEP_BITS-1:0] step_l3,
  input  logic force_l3,
  input  logic [PRED_BITS-1:0] pred_central,
  input  logic valid_l3,
  input  logic valid_l4,
  input  logic valid_l5,
  input  logic [1:0] component_l3,
  input  logic [1:0] component_l5,
  input  logic [WIDTH-1:0] sample_l2,
  output logic force_l5,
  output logic [WIDTH-1:0] recon_l5,
  output logic [WIDTH:0] residual_l5
);

  logic copy_l3_clk;
  logic copy_l4_clk;
  logic copy_l5_clk;
  logic stage_l3_clk;
  logic stage_l4_clk;
  logic stage_l5_clk;
  logic [PRED_BITS-1:0] pred_l3;
  logic [PRED_BITS-1:0] pred_l5;
  logic [STEP_BITS-1:0] step_l4;
  logic [STEP_BITS-1:0] step_upper_l4;
  logic [STEP_BITS-1:0] step_l5;
  logic [STEP_BITS-1:0] step_upper_l5;
  logic force_l4;
  logic [WIDTH-1:0] pred_select_l3;
  logic [WIDTH-1:0] pred_select_l5;
  logic [WIDTH-1:0] sample_limit;
  logic [WIDTH:0] difference_up;
  logic [WIDTH-1:0] difference_down;
  logic negative_in;
  logic [WIDTH-1:0] magnitude_in;
  logic negative_l3;
  logic [WIDTH-1:0] magnitude_l3;
  logic [WIDTH:0] half;
  logic [WIDTH:0] rounded;
  logic [WIDTH:0] shifted_lower;
  logic [WIDTH:0] shifted_upper;
  logic [WIDTH-1:0] quotient_in;
  logic negative_l4;
  logic [WIDTH-1:0] quotient_l4;
  logic [WIDTH:0] scaled_lower;
  logic [WIDTH:0] scaled_upper;
  logic [WIDTH:0] scaled;
  logic [WIDTH+1:0] sum_up;
  logic [WIDTH+1:0] sum_down;
  logic [WIDTH+1:0] reconstructed;
  logic [WIDTH-1:0] recon_in;
  logic [WIDTH:0] residual_in;

  // block copies
  mpp_clock_gate copy_l3_gate (.clk, .enable(load_l3), .scan_en, .gated_clk(copy_l3_clk));
  mpp_clock_gate copy_l4_gate (.clk, .enable(load_l4), .scan_en, .gated_clk(copy_l4_clk));
  mpp_clock_gate copy_l5_gate (.clk, .enable(load_l5), .scan_en, .gated_clk(copy_l5_clk));

  always_ff @(posedge copy_l3_clk)
    pred_l3 <= pred_central;

  always_ff @(posedge copy_l4_clk) begin
    step_l4 <= step_l3;
    step_upper_l4 <= step_l3;
  end

  always_ff @(posedge copy_l5_clk) begin
    pred_l5 <= pred_l3;
    step_l5 <= step_l4;
    step_upper_l5 <= step_upper_l4;
  end

  if (FORCE_GATED) begin : forced
    always_ff @(posedge copy_l4_clk)
      force_l4 <= force_l3;

    always_ff @(posedge copy_l5_clk)
      force_l5 <= force_l4;
  end else begin : unforced
    logic unused_force;

    assign unused_force = force_l3;
    assign force_l4 = 1'b0;
    assign force_l5 = 1'b0;
  end

  // predictor and range of the component in this group
  if (VARIABLE && YCOCG) begin : ycocg_select
    always_comb begin
      case (component_l3)
        2'd0: pred_select_l3 = {1'b0, pred_l3[0 +: SAMPLE_BITS]};
        2'd1: pred_select_l3 = pred_l3[SAMPLE_BITS +: CHROMA_BITS];
        default: pred_select_l3 = pred_l3[SAMPLE_BITS + CHROMA_BITS +: CHROMA_BITS];
      endcase
      case (component_l5)
        2'd0: pred_select_l5 = {1'b0, pred_l5[0 +: SAMPLE_BITS]};
        2'd1: pred_select_l5 = pred_l5[SAMPLE_BITS +: CHROMA_BITS];
        default: pred_select_l5 = pred_l5[SAMPLE_BITS + CHROMA_BITS +: CHROMA_BITS];
      endcase
    end

    assign sample_limit = (component_l5 == 2'd0) ? WIDTH'(1023) : WIDTH'(2047);
  end else if (VARIABLE) begin : rgb_select
    always_comb begin
      case (component_l3)
        2'd0: pred_select_l3 = pred_l3[0 +: SAMPLE_BITS];
        2'd1: pred_select_l3 = pred_l3[SAMPLE_BITS +: SAMPLE_BITS];
        default: pred_select_l3 = pred_l3[2 * SAMPLE_BITS +: SAMPLE_BITS];
      endcase
      case (component_l5)
        2'd0: pred_select_l5 = pred_l5[0 +: SAMPLE_BITS];
        2'd1: pred_select_l5 = pred_l5[SAMPLE_BITS +: SAMPLE_BITS];
        default: pred_select_l5 = pred_l5[2 * SAMPLE_BITS +: SAMPLE_BITS];
      endcase
    end

    assign sample_limit = '1;
  end else begin : fixed_select
    logic unused_component;

    assign unused_component = ^{component_l3, component_l5};
    assign pred_select_l3 = pred_l3;
    assign pred_select_l5 = pred_l5;
    assign sample_limit = '1;
  end

  // residual and magnitude at l3
  assign difference_up = {1'b0, sample_l2} - {1'b0, pred_select_l3};
  assign difference_down = pred_select_l3 - sample_l2;
  assign negative_in = difference_up[WIDTH];
  assign magnitude_in = negative_in ? difference_down : difference_up[WIDTH-1:0];

  mpp_clock_gate stage_l3_gate (.clk, .enable(valid_l3), .scan_en, .gated_clk(stage_l3_clk));

  always_ff @(posedge stage_l3_clk) begin
    negative_l3 <= negative_in;
    magnitude_l3 <= magnitude_in;
  end

  // quantization at l4, rounded half away from zero
  // The step has two copies in each stage, one for the lower and one for the upper half of the
  // shifter, because a single copy drove more than 32 loads after placement.
  assign half = (step_upper_l4 == '0) ? '0 : (WIDTH + 1)'(1) << (step_upper_l4 - 1'b1);
  assign rounded = {1'b0, magnitude_l3} + half;
  assign shifted_lower = rounded >> step_l4;
  assign shifted_upper = rounded >> step_upper_l4;
  assign quotient_in = {shifted_upper[WIDTH-1:WIDTH/2], shifted_lower[WIDTH/2-1:0]};

  mpp_clock_gate stage_l4_gate (.clk, .enable(valid_l4 & ~force_l4), .scan_en, .gated_clk(stage_l4_clk));

  always_ff @(posedge stage_l4_clk) begin
    negative_l4 <= negative_l3;
    quotient_l4 <= quotient_in;
  end

  // dequantization and clamp at l5
  assign scaled_lower = {1'b0, quotient_l4} << step_l5;
  assign scaled_upper = {1'b0, quotient_l4} << step_upper_l5;
  assign scaled = {scaled_upper[WIDTH:WIDTH/2], scaled_lower[WIDTH/2-1:0]};
  assign sum_up = {2'b00, pred_select_l5} + {1'b0, scaled};
  assign sum_down = {2'b00, pred_select_l5} - {1'b0, scaled};
  assign reconstructed = negative_l4 ? sum_down : sum_up;
  assign residual_in = negative_l4 ? -{1'b0, quotient_l4} : {1'b0, quotient_l4};

  always_comb begin
    if (reconstructed[WIDTH+1])
      recon_in = '0;
    else if (reconstructed[WIDTH:0] > {1'b0, sample_limit})
      recon_in = sample_limit;
    else
      recon_in = reconstructed[WIDTH-1:0];
  end

  mpp_clock_gate stage_l5_gate (.clk, .enable(valid_l5 & ~force_l5), .scan_en, .gated_clk(stage_l5_clk));

  always_ff @(posedge stage_l5_clk) begin
    recon_l5 <= recon_in;
    residual_l5 <= residual_in;
  end

endmodule
