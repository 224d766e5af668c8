module dunoon_mpp
  import mpp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic src_valid,
  input  logic src_sop,
  input  logic src_cfg,
  input  logic src_slice_start,
  input  logic [BEAT_BITS-1:0] src_data,
  input  logic row_valid,
  input  logic row_sop,
  input  logic row_slice_start,
  input  logic [ROW_BEAT_BITS-1:0] row_data,
  input  logic rc_valid,
  input  logic [STEP_BITS-1:0] rc_step,
  input  logic rc_force,
  output logic md_valid,
  output logic md_sop,
  output logic [LANES*SAMPLE_BITS-1:0] md_rgb_sample,
  output logic [LANES*SAMPLE_BITS-1:0] md_ycocg_sample,
  output logic [LANES*SAMPLE_BITS-1:0] md_fallback_sample,
  output logic [LANES*RESIDUAL_BITS-1:0] md_rgb_residual,
  output logic [LANES*RESIDUAL_BITS-1:0] md_ycocg_residual,
  output logic [LANES*RESIDUAL_BITS-1:0] md_fallback_residual,
  output logic md_cost_valid,
  output logic [COST_BITS-1:0] md_rgb_cost,
  output logic [COST_BITS-1:0] md_ycocg_cost,
  output logic [COST_BITS-1:0] md_fallback_cost,
  output logic md_rgb_yield,
  output logic md_ycocg_yield,
  output logic [ERROR_BITS-1:0] md_error,
  input  logic scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic [BEAT_BITS-1:0] beat_data;
  logic [BLOCK_BEATS-1:0] slot_load;
  logic block_start_now;
  logic block_start;
  logic block_first_line;
  logic block_kill;
  logic [COLUMN_BITS-1:0] read_column;
  logic [LAMBDAS*LAMBDA_BITS-1:0] lambda_table;
  logic [STEP_BITS-1:0] fallback_step;
  logic [LIMIT_BITS-1:0] bit_limit;
  logic [SLICE_COLUMN_BITS-1:0] slice_columns;
  logic [ERROR_BITS-1:0] error_event;
  logic [STEP_BITS-1:0] step_east;
  logic force_east;
  logic [STAGES+3:1] valid;
  logic [STAGES+3:1][GROUP_BITS-1:0] group;
  logic [TAPS:1] block_at;
  logic [2*WORD_PIXEL_BITS-1:0] read_pixels;
  logic [PIXEL_BITS-1:0] pred_rgb;
  logic [YCOCG_BITS-1:0] pred_ycocg;
  logic [LANES-1:0][SAMPLE_BITS-1:0] rgb_l2;
  logic [LANES-1:0][CHROMA_BITS-1:0] ycocg_l2;
  logic [LANES-1:0][RESIDUAL_BITS-1:0] rgb_residual_l5;
  logic [LANES-1:0][RESIDUAL_BITS-1:0] ycocg_residual_l5;
  logic [LANES-1:0][RESIDUAL_BITS-1:0] fallback_residual_l5;
  logic unused_scan;

  // scan chains are stitched after placement
  assign scan_out = '0;
  assign unused_scan = ^{scan_in, fallback_residual_l5, group[STAGES+2:STAGES+1], block_at};

  mpp_source_port source_port (
    .clk,
    .rst_n,
    .scan_en,
    .src_valid,
    .src_sop,
    .src_cfg,
    .src_slice_start,
    .src_data,
    .beat_data,
    .slot_load,
    .block_start_now,
    .block_start,
    .block_first_line,
    .block_kill,
    .read_column,
    .lambda_table,
    .fallback_step,
    .bit_limit,
    .slice_columns,
    .framing_error(error_event[0]),
    .configuration_error(error_event[1])
  );

  mpp_rate_port rate_port (
    .clk,
    .rst_n,
    .rc_valid,
    .rc_step,
    .rc_force,
    .block_start,
    .step_east,
    .force_east,
    .rate_error(error_event[2])
  );

  mpp_sequencer sequencer (
    .clk,
    .rst_n,
    .block_start_now,
    .block_start,
    .block_kill,
    .valid,
    .group,
    .block_at,
    .md_sop
  );

  assign md_valid = valid[STAGES+1];

  mpp_row_memory row_memory (
    .clk,
    .rst_n,
    .scan_en,
    .row_valid,
    .row_sop,
    .row_slice_start,
    .row_data,
    .slice_columns,
    .read_enable(block_start),
    .read_column,
    .read_pixels,
    .row_error(error_event[3])
  );

  mpp_predictor predictor (
    .clk,
    .scan_en,
    .block_at(block_at[6:1]),
    .block_first_line,
    .read_pixels,
    .pred_rgb,
    .pred_ycocg
  );

  mpp_input_buffer input_buffer (
    .clk,
    .scan_en,
    .beat_data,
    .slot_load,
    .valid_l1(valid[1]),
    .valid_l2(valid[2]),
    .group_l1(group[1]),
    .group_l2(group[2]),
    .rgb_l2,
    .ycocg_l2
  );

  mpp_path #(
    .YCOCG(1'b0),
    .FORCE_GATED(1'b1)
  ) rgb_path (
    .clk,
    .scan_en,
    .block_at(block_at[STAGES-1:2]),
    .step_east,
    .force_east,
    .pred_central(pred_rgb),
    .valid(valid[STAGES:3]),
    .group(group[STAGES:3]),
    .sample_l2(rgb_l2),
    .residual_l5(rgb_residual_l5),
    .md_sample(md_rgb_sample),
    .md_residual(md_rgb_residual)
  );

  mpp_path #(
    .YCOCG(1'b1),
    .FORCE_GATED(1'b1)
  ) ycocg_path (
    .clk,
    .scan_en,
    .block_at(block_at[STAGES-1:2]),
    .step_east,
    .force_east,
    .pred_central(pred_ycocg),
    .valid(valid[STAGES:3]),
    .group(group[STAGES:3]),
    .sample_l2(ycocg_l2),
    .residual_l5(ycocg_residual_l5),
    .md_sample(md_ycocg_sample),
    .md_residual(md_ycocg_residual)
  );

  mpp_path #(
    .YCOCG(1'b0),
    .FORCE_GATED(1'b0)
  ) fallback_path (
    .clk,
    .scan_en,
    .block_at(block_at[STAGES-1:2]),
    .step_east(fallback_step),
    .force_east(1'b0),
    .pred_central(pred_rgb),
    .valid(valid[STAGES:3]),
    .group(group[STAGES:3]),
    .sample_l2(rgb_l2),
    .residual_l5(fallback_residual_l5),
    .md_sample(md_fallback_sample),
    .md_residual(md_fallback_residual)
  );

  mpp_cost_unit cost_unit (
    .clk,
    .rst_n,
    .scan_en,
    .load_first(block_at[2]),
    .load_lambda(block_at[3]),
    .load_second(block_at[SPACING+2]),
    .step_east,
    .force_east,
    .fallback_step,
    .bit_limit,
    .lambda_table,
    .valid(valid[STAGES+3:3]),
    .group_rate(group[6]),
    .group_sum(group[STAGES+3]),
    .source_l2(rgb_l2),
    .rgb_residual_l5,
    .ycocg_residual_l5,
    .rgb_sample(md_rgb_sample),
    .ycocg_sample(md_ycocg_sample),
    .fallback_sample(md_fallback_sample),
    .md_cost_valid,
    .md_rgb_cost,
    .md_ycocg_cost,
    .md_fallback_cost,
    .md_rgb_yield,
    .md_ycocg_yield
  );

  mpp_error_flags error_flags (
    .clk,
    .rst_n,
    .error_event,
    .md_error
  );

endmodule
