// The memory test level under the same instance name as the wide-word derivative's wrapper, so that its
// registers carry the same names
module dunoon_mpp_mbist_pins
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
  output logic [SCAN_CHAINS-1:0] scan_out,
  input  logic test_mode,
  input  logic mbist_start,
  output logic mbist_done,
  output logic [1:0] mbist_fail
);

  dunoon_mpp level (.*);

endmodule
