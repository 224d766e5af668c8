module dunoon_mpp_pair (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic          mbist_start,

  // left eye
  input  logic          left_src_valid,
  input  logic          left_src_sop,
  input  logic          left_src_cfg,
  input  logic          left_src_slice_start,
  input  logic [119:0]  left_src_data,
  input  logic          left_row_valid,
  input  logic          left_row_sop,
  input  logic          left_row_slice_start,
  input  logic [59:0]   left_row_data,
  input  logic          left_rc_valid,
  input  logic [3:0]    left_rc_step,
  input  logic          left_rc_force,
  output logic          left_md_valid,
  output logic          left_md_sop,
  output logic [79:0]   left_md_rgb_sample,
  output logic [79:0]   left_md_ycocg_sample,
  output logic [79:0]   left_md_fallback_sample,
  output logic [95:0]   left_md_rgb_residual,
  output logic [95:0]   left_md_ycocg_residual,
  output logic [95:0]   left_md_fallback_residual,
  output logic          left_md_cost_valid,
  output logic [19:0]   left_md_rgb_cost,
  output logic [19:0]   left_md_ycocg_cost,
  output logic [19:0]   left_md_fallback_cost,
  output logic          left_md_rgb_yield,
  output logic          left_md_ycocg_yield,
  output logic [3:0]    left_md_error,
  input  logic [7:0]    left_scan_in,
  output logic [7:0]    left_scan_out,
  output logic          left_mbist_done,
  output logic [1:0]    left_mbist_fail,

  // right eye
  input  logic          right_src_valid,
  input  logic          right_src_sop,
  input  logic          right_src_cfg,
  input  logic          right_src_slice_start,
  input  logic [119:0]  right_src_data,
  input  logic          right_row_valid,
  input  logic          right_row_sop,
  input  logic          right_row_slice_start,
  input  logic [59:0]   right_row_data,
  input  logic          right_rc_valid,
  input  logic [3:0]    right_rc_step,
  input  logic          right_rc_force,
  output logic          right_md_valid,
  output logic          right_md_sop,
  output logic [79:0]   right_md_rgb_sample,
  output logic [79:0]   right_md_ycocg_sample,
  output logic [79:0]   right_md_fallback_sample,
  output logic [95:0]   right_md_rgb_residual,
  output logic [95:0]   right_md_ycocg_residual,
  output logic [95:0]   right_md_fallback_residual,
  output logic          right_md_cost_valid,
  output logic [19:0]   right_md_rgb_cost,
  output logic [19:0]   right_md_ycocg_cost,
  output logic [19:0]   right_md_fallback_cost,
  output logic          right_md_rgb_yield,
  output logic          right_md_ycocg_yield,
  output logic [3:0]    right_md_error,
  input  logic [7:0]    right_scan_in,
  output logic [7:0]    right_scan_out,
  output logic          right_mbist_done,
  output logic [1:0]    right_mbist_fail
);

  // left eye, registers into the macro
  logic          left_rst_n_q;
  logic          left_test_mode_q;
  logic          left_mbist_start_q;
  logic          left_src_valid_q;
  logic          left_src_sop_q;
  logic          left_src_cfg_q;
  logic          left_src_slice_start_q;
  logic [119:0]  left_src_data_q;
  logic          left_row_valid_q;
  logic          left_row_sop_q;
  logic          left_row_slice_start_q;
  logic [59:0]   left_row_data_q;
  logic          left_rc_valid_q;
  logic [3:0]    left_rc_step_q;
  logic          left_rc_force_q;

  // left eye, macro outputs
  logic          left_md_valid_d;
  logic          left_md_sop_d;
  logic [79:0]   left_md_rgb_sample_d;
  logic [79:0]   left_md_ycocg_sample_d;
  logic [79:0]   left_md_fallback_sample_d;
  logic [95:0]   left_md_rgb_residual_d;
  logic [95:0]   left_md_ycocg_residual_d;
  logic [95:0]   left_md_fallback_residual_d;
  logic          left_md_cost_valid_d;
  logic [19:0]   left_md_rgb_cost_d;
  logic [19:0]   left_md_ycocg_cost_d;
  logic [19:0]   left_md_fallback_cost_d;
  logic          left_md_rgb_yield_d;
  logic          left_md_ycocg_yield_d;
  logic [3:0]    left_md_error_d;
  logic          left_mbist_done_d;
  logic [1:0]    left_mbist_fail_d;

  always_ff @(posedge clk) begin
    left_rst_n_q <= rst_n;
    left_test_mode_q <= test_mode;
    left_mbist_start_q <= mbist_start;
    left_src_valid_q <= left_src_valid;
    left_src_sop_q <= left_src_sop;
    left_src_cfg_q <= left_src_cfg;
    left_src_slice_start_q <= left_src_slice_start;
    left_src_data_q <= left_src_data;
    left_row_valid_q <= left_row_valid;
    left_row_sop_q <= left_row_sop;
    left_row_slice_start_q <= left_row_slice_start;
    left_row_data_q <= left_row_data;
    left_rc_valid_q <= left_rc_valid;
    left_rc_step_q <= left_rc_step;
    left_rc_force_q <= left_rc_force;

    left_md_valid <= left_md_valid_d;
    left_md_sop <= left_md_sop_d;
    left_md_rgb_sample <= left_md_rgb_sample_d;
    left_md_ycocg_sample <= left_md_ycocg_sample_d;
    left_md_fallback_sample <= left_md_fallback_sample_d;
    left_md_rgb_residual <= left_md_rgb_residual_d;
    left_md_ycocg_residual <= left_md_ycocg_residual_d;
    left_md_fallback_residual <= left_md_fallback_residual_d;
    left_md_cost_valid <= left_md_cost_valid_d;
    left_md_rgb_cost <= left_md_rgb_cost_d;
    left_md_ycocg_cost <= left_md_ycocg_cost_d;
    left_md_fallback_cost <= left_md_fallback_cost_d;
    left_md_rgb_yield <= left_md_rgb_yield_d;
    left_md_ycocg_yield <= left_md_ycocg_yield_d;
    left_md_error <= left_md_error_d;
    left_mbist_done <= left_mbist_done_d;
    left_mbist_fail <= left_mbist_fail_d;
  end

  dunoon_mpp left_eye (
    .clk,
    .rst_n(left_rst_n_q),
    .src_valid(left_src_valid_q),
    .src_sop(left_src_sop_q),
    .src_cfg(left_src_cfg_q),
    .src_slice_start(left_src_slice_start_q),
    .src_data(left_src_data_q),
    .row_valid(left_row_valid_q),
    .row_sop(left_row_sop_q),
    .row_slice_start(left_row_slice_start_q),
    .row_data(left_row_data_q),
    .rc_valid(left_rc_valid_q),
    .rc_step(left_rc_step_q),
    .rc_force(left_rc_force_q),
    .md_valid(left_md_valid_d),
    .md_sop(left_md_sop_d),
    .md_rgb_sample(left_md_rgb_sample_d),
    .md_ycocg_sample(left_md_ycocg_sample_d),
    .md_fallback_sample(left_md_fallback_sample_d),
    .md_rgb_residual(left_md_rgb_residual_d),
    .md_ycocg_residual(left_md_ycocg_residual_d),
    .md_fallback_residual(left_md_fallback_residual_d),
    .md_cost_valid(left_md_cost_valid_d),
    .md_rgb_cost(left_md_rgb_cost_d),
    .md_ycocg_cost(left_md_ycocg_cost_d),
    .md_fallback_cost(left_md_fallback_cost_d),
    .md_rgb_yield(left_md_rgb_yield_d),
    .md_ycocg_yield(left_md_ycocg_yield_d),
    .md_error(left_md_error_d),
    .scan_en,
    .scan_in(left_scan_in),
    .scan_out(left_scan_out),
    .test_mode(left_test_mode_q),
    .mbist_start(left_mbist_start_q),
    .mbist_done(left_mbist_done_d),
    .mbist_fail(left_mbist_fail_d)
  );

  // right eye, registers into the macro
  logic          right_rst_n_q;
  logic          right_test_mode_q;
  logic          right_mbist_start_q;
  logic          right_src_valid_q;
  logic          right_src_sop_q;
  logic          right_src_cfg_q;
  logic          right_src_slice_start_q;
  logic [119:0]  right_src_data_q;
  logic          right_row_valid_q;
  logic          right_row_sop_q;
  logic          right_row_slice_start_q;
  logic [59:0]   right_row_data_q;
  logic          right_rc_valid_q;
  logic [3:0]    right_rc_step_q;
  logic          right_rc_force_q;

  // right eye, macro outputs
  logic          right_md_valid_d;
  logic          right_md_sop_d;
  logic [79:0]   right_md_rgb_sample_d;
  logic [79:0]   right_md_ycocg_sample_d;
  logic [79:0]   right_md_fallback_sample_d;
  logic [95:0]   right_md_rgb_residual_d;
  logic [95:0]   right_md_ycocg_residual_d;
  logic [95:0]   right_md_fallback_residual_d;
  logic          right_md_cost_valid_d;
  logic [19:0]   right_md_rgb_cost_d;
  logic [19:0]   right_md_ycocg_cost_d;
  logic [19:0]   right_md_fallback_cost_d;
  logic          right_md_rgb_yield_d;
  logic          right_md_ycocg_yield_d;
  logic [3:0]    right_md_error_d;
  logic          right_mbist_done_d;
  logic [1:0]    right_mbist_fail_d;

  always_ff @(posedge clk) begin
    right_rst_n_q <= rst_n;
    right_test_mode_q <= test_mode;
    right_mbist_start_q <= mbist_start;
    right_src_valid_q <= right_src_valid;
    right_src_sop_q <= right_src_sop;
    right_src_cfg_q <= right_src_cfg;
    right_src_slice_start_q <= right_src_slice_start;
    right_src_data_q <= right_src_data;
    right_row_valid_q <= right_row_valid;
    right_row_sop_q <= right_row_sop;
    right_row_slice_start_q <= right_row_slice_start;
    right_row_data_q <= right_row_data;
    right_rc_valid_q <= right_rc_valid;
    right_rc_step_q <= right_rc_step;
    right_rc_force_q <= right_rc_force;

    right_md_valid <= right_md_valid_d;
    right_md_sop <= right_md_sop_d;
    right_md_rgb_sample <= right_md_rgb_sample_d;
    right_md_ycocg_sample <= right_md_ycocg_sample_d;
    right_md_fallback_sample <= right_md_fallback_sample_d;
    right_md_rgb_residual <= right_md_rgb_residual_d;
    right_md_ycocg_residual <= right_md_ycocg_residual_d;
    right_md_fallback_residual <= right_md_fallback_residual_d;
    right_md_cost_valid <= right_md_cost_valid_d;
    right_md_rgb_cost <= right_md_rgb_cost_d;
    right_md_ycocg_cost <= right_md_ycocg_cost_d;
    right_md_fallback_cost <= right_md_fallback_cost_d;
    right_md_rgb_yield <= right_md_rgb_yield_d;
    right_md_ycocg_yield <= right_md_ycocg_yield_d;
    right_md_error <= right_md_error_d;
    right_mbist_done <= right_mbist_done_d;
    right_mbist_fail <= right_mbist_fail_d;
  end

  dunoon_mpp right_eye (
    .clk,
    .rst_n(right_rst_n_q),
    .src_valid(right_src_valid_q),
    .src_sop(right_src_sop_q),
    .src_cfg(right_src_cfg_q),
    .src_slice_start(right_src_slice_start_q),
    .src_data(right_src_data_q),
    .row_valid(right_row_valid_q),
    .row_sop(right_row_sop_q),
    .row_slice_start(right_row_slice_start_q),
    .row_data(right_row_data_q),
    .rc_valid(right_rc_valid_q),
    .rc_step(right_rc_step_q),
    .rc_force(right_rc_force_q),
    .md_valid(right_md_valid_d),
    .md_sop(right_md_sop_d),
    .md_rgb_sample(right_md_rgb_sample_d),
    .md_ycocg_sample(right_md_ycocg_sample_d),
    .md_fallback_sample(right_md_fallback_sample_d),
    .md_rgb_residual(right_md_rgb_residual_d),
    .md_ycocg_residual(right_md_ycocg_residual_d),
    .md_fallback_residual(right_md_fallback_residual_d),
    .md_cost_valid(right_md_cost_valid_d),
    .md_rgb_cost(right_md_rgb_cost_d),
    .md_ycocg_cost(right_md_ycocg_cost_d),
    .md_fallback_cost(right_md_fallback_cost_d),
    .md_rgb_yield(right_md_rgb_yield_d),
    .md_ycocg_yield(right_md_ycocg_yield_d),
    .md_error(right_md_error_d),
    .scan_en,
    .scan_in(right_scan_in),
    .scan_out(right_scan_out),
    .test_mode(right_test_mode_q),
    .mbist_start(right_mbist_start_q),
    .mbist_done(right_mbist_done_d),
    .mbist_fail(right_mbist_fail_d)
  );

endmodule
