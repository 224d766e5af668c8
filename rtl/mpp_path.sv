module mpp_path
  import mpp_pkg::*;
#(
  parameter bit YCOCG = 1'b0,
  parameter bit FORCE_GATED = 1'b1,
  localparam int IN_BITS = YCOCG ? CHROMA_BITS : SAMPLE_BITS,
  localparam int PRED_BITS = YCOCG ? YCOCG_BITS : PIXEL_BITS
) (
  input  logic clk,
  input  logic scan_en,
  input  logic [STAGES-1:2] block_at,
  input  logic [STEP_BITS-1:0] step_east,
  input  logic force_east,
  input  logic [PRED_BITS-1:0] pred_central,
  input  logic [STAGES:3] valid,
  input  logic [STAGES:3][GROUP_BITS-1:0] group,
  input  logic [LANES-1:0][IN_BITS-1:0] sample_l2,
  output logic [LANES-1:0][RESIDUAL_BITS-1:0] residual_l5,
  output logic [LANES*SAMPLE_BITS-1:0] md_sample,
  output logic [LANES*RESIDUAL_BITS-1:0] md_residual
);

  logic copy_clk;
  logic [STEP_BITS-1:0] step_l3;
  logic force_l3;
  logic [LANES-1:0] force_l5;
  logic [LANES-1:0][IN_BITS-1:0] recon_l5;
  logic [LANES-1:0][STAGES:6] stage_enable;
  logic [LANES-1:0][STAGES:6] stage_clk;
  logic [STAGES:6] force_clk;
  logic unused_group;

  // the group index matters only where a lane's component changes
  assign unused_group = ^group;

  // path copy of the block's step and force
  mpp_clock_gate copy_gate (.clk, .enable(block_at[2]), .scan_en, .gated_clk(copy_clk));

  always_ff @(posedge copy_clk)
    step_l3 <= step_east;

  if (FORCE_GATED) begin : forced
    always_ff @(posedge copy_clk)
      force_l3 <= force_east;
  end else begin : unforced
    logic unused_force;

    assign unused_force = ^{force_east, force_l5, block_at[STAGES-1:5], force_clk};
    assign force_l3 = 1'b0;
  end

  // l3 to l5
  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    localparam int COMPONENT = lane_component(0, lane);
    localparam int WIDTH = (YCOCG && (REGROUP == 1 || COMPONENT != 0)) ? CHROMA_BITS : SAMPLE_BITS;
    localparam int LANE_PRED_BITS = (REGROUP == 1) ? PRED_BITS : WIDTH;

    logic [LANE_PRED_BITS-1:0] pred_lane;
    logic [WIDTH-1:0] recon;
    logic [WIDTH:0] residual;

    if (REGROUP == 1) begin : whole_pixel
      assign pred_lane = pred_central;
    end else begin : one_component
      assign pred_lane = pred_central[component_offset(YCOCG, COMPONENT) +: WIDTH];
    end

    if (WIDTH < IN_BITS) begin : narrow
      logic unused_sample;

      assign unused_sample = ^sample_l2[lane][IN_BITS-1:WIDTH];
    end

    mpp_lane #(
      .YCOCG(YCOCG),
      .FORCE_GATED(FORCE_GATED),
      .VARIABLE(REGROUP == 1),
      .COMPONENT(COMPONENT)
    ) unit (
      .clk,
      .scan_en,
      .load_l3(block_at[2]),
      .load_l4(block_at[3]),
      .load_l5(block_at[4]),
      .step_l3,
      .force_l3,
      .pred_central(pred_lane),
      .valid_l3(valid[3]),
      .valid_l4(valid[4]),
      .valid_l5(valid[5]),
      .component_l3(component_at(group[3], lane)),
      .component_l5(component_at(group[5], lane)),
      .sample_l2(sample_l2[lane][WIDTH-1:0]),
      .force_l5(force_l5[lane]),
      .recon_l5(recon),
      .residual_l5(residual)
    );

    assign recon_l5[lane] = IN_BITS'(recon);
    assign residual_l5[lane] = RESIDUAL_BITS'(signed'(residual));
  end

  // force copies load once a block, each stage on the block strobe of the stage before
  if (FORCE_GATED) begin : force_gates
    for (genvar stage = 6; stage <= STAGES; stage++) begin : stages
      mpp_clock_gate gate (.clk, .enable(block_at[stage - 1]), .scan_en, .gated_clk(force_clk[stage]));
    end
  end else begin : no_force_gates
    assign force_clk = '0;
  end

  // stages after l5, each lane with its own force copies
  for (genvar lane = 0; lane < LANES; lane++) begin : late
    logic [STAGES:5][RESIDUAL_BITS-1:0] residual_chain;

    if (FORCE_GATED) begin : forced
      logic [STAGES:6] force_late;

      always_ff @(posedge force_clk[6])
        force_late[6] <= force_l5[lane];

      for (genvar stage = 7; stage <= STAGES; stage++) begin : copies
        always_ff @(posedge force_clk[stage])
          force_late[stage] <= force_late[stage - 1];
      end

      assign stage_enable[lane] = valid[STAGES:6] & ~force_late;
    end else begin : unforced
      assign stage_enable[lane] = valid[STAGES:6];
    end

    assign residual_chain[5] = residual_l5[lane];

    for (genvar stage = 6; stage <= STAGES; stage++) begin : stages
      logic [RESIDUAL_BITS-1:0] residual_q;

      mpp_clock_gate gate (.clk, .enable(stage_enable[lane][stage]), .scan_en, .gated_clk(stage_clk[lane][stage]));

      always_ff @(posedge stage_clk[lane][stage])
        residual_q <= residual_chain[stage - 1];

      assign residual_chain[stage] = residual_q;
    end

    assign md_residual[lane * RESIDUAL_BITS +: RESIDUAL_BITS] = residual_chain[STAGES];

    if (!YCOCG) begin : delay
      logic [STAGES:5][SAMPLE_BITS-1:0] sample_chain;

      assign sample_chain[5] = recon_l5[lane];

      for (genvar stage = 6; stage <= STAGES; stage++) begin : stages
        logic [SAMPLE_BITS-1:0] sample_q;

        always_ff @(posedge stage_clk[lane][stage])
          sample_q <= sample_chain[stage - 1];

        assign sample_chain[stage] = sample_q;
      end

      assign md_sample[lane * SAMPLE_BITS +: SAMPLE_BITS] = sample_chain[STAGES];
    end
  end

  // inverse conversion of whole pixels, then back to lanes
  if (YCOCG) begin : conversion
    logic [WINDOW-1:0][YCOCG_BITS-1:0] window;
    logic [WINDOW-1:0][PIXEL_BITS-1:0] pixel;
    logic [LANES-1:0][SAMPLE_BITS-1:0] converted;

    if (REGROUP == 1) begin : regrouped
      logic [LANES-1:0] regroup_enable;

      for (genvar lane = 0; lane < LANES; lane++) begin : enables
        assign regroup_enable[lane] = stage_enable[lane][6];
      end

      mpp_regroup regroup (
        .clk,
        .scan_en,
        .enable(regroup_enable),
        .recon_l5,
        .group_l6(group[CONVERT_STAGE]),
        .window
      );
    end else begin : direct
      for (genvar index = 0; index < WINDOW; index++) begin : pixels
        logic unused_luma;

        assign unused_luma = recon_l5[3 * index][SAMPLE_BITS];
        assign window[index] = {recon_l5[3 * index + 2], recon_l5[3 * index + 1], recon_l5[3 * index][SAMPLE_BITS-1:0]};
      end
    end

    for (genvar index = 0; index < WINDOW; index++) begin : pixels
      localparam int LANE = index * LANES / WINDOW;

      logic convert_clk;

      mpp_clock_gate gate (.clk, .enable(stage_enable[LANE][CONVERT_STAGE]), .scan_en, .gated_clk(convert_clk));

      mpp_inverse_convert unit (
        .clk(convert_clk),
        .ycocg_in(window[index]),
        .pixel_out(pixel[index])
      );
    end

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        converted[lane] = pixel[lane_pixel(0, lane)][lane_component(0, lane) * SAMPLE_BITS +: SAMPLE_BITS];
        for (int g = 1; g < GROUPS; g++)
          if (group[STAGES] == GROUP_BITS'(g))
            converted[lane] = pixel[lane_pixel(g, lane)][lane_component(g, lane) * SAMPLE_BITS +: SAMPLE_BITS];
      end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : outputs
      logic [SAMPLE_BITS-1:0] sample_q;

      always_ff @(posedge stage_clk[lane][STAGES])
        sample_q <= converted[lane];

      assign md_sample[lane * SAMPLE_BITS +: SAMPLE_BITS] = sample_q;
    end
  end

endmodule
