module reset_idle_tb;

  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 8;
  localparam int BLOCK_AT = RESET_CYCLES + IDLE_CYCLES;
  localparam int CYCLES = BLOCK_AT + 48;
  localparam int MISMATCHES_SHOWN = 10;

  // ports
  logic clk;
  logic rst_n;
  logic src_valid;
  logic src_sop;
  logic src_cfg;
  logic src_slice_start;
  logic [119:0] src_data;
  logic row_valid;
  logic row_sop;
  logic row_slice_start;
  logic [59:0] row_data;
  logic rc_valid;
  logic [3:0] rc_step;
  logic rc_force;
  logic md_valid;
  logic md_sop;
  logic [79:0] md_rgb_sample;
  logic [79:0] md_ycocg_sample;
  logic [79:0] md_fallback_sample;
  logic [95:0] md_rgb_residual;
  logic [95:0] md_ycocg_residual;
  logic [95:0] md_fallback_residual;
  logic md_cost_valid;
  logic [19:0] md_rgb_cost;
  logic [19:0] md_ycocg_cost;
  logic [19:0] md_fallback_cost;
  logic md_rgb_yield;
  logic md_ycocg_yield;
  logic [3:0] md_error;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  dunoon_mpp dut (.*);

  real period_ns;
  int mismatches;
  int unknown_cycles;
  logic [8:0] control;
  logic [8:0] expected;

  task automatic finish_fail(input string reason);
    $display("%s", reason);
    $display("FOURSTATE FAIL");
    $error("reset_idle_tb: %s", reason);
    $finish;
  endtask

  // idle inputs, reset for the first cycles, then one block with no
  // configuration packet since reset, framed and with its rate-control word
  task automatic drive(input int cycle);
    rst_n = (cycle >= RESET_CYCLES);
    src_valid = (cycle >= BLOCK_AT && cycle < BLOCK_AT + 4);
    src_sop = (cycle == BLOCK_AT);
    src_cfg = 1'b0;
    src_slice_start = (cycle == BLOCK_AT);
    src_data = src_valid ? {4{30'(cycle * 32'h0301_0f07)}} : '0;
    rc_valid = (cycle == BLOCK_AT + 1);
    rc_step = rc_valid ? 4'd3 : 4'd0;
    rc_force = 1'b0;
  endtask

  // md_error[1] rises in the cycle after the block's first beat
  function automatic logic [8:0] control_after(input int cycle);
    return {(cycle >= BLOCK_AT) ? 4'b0010 : 4'b0000, 5'b0};
  endfunction

  initial begin
    clk = 1'b0;
    row_valid = 1'b0;
    row_sop = 1'b0;
    row_slice_start = 1'b0;
    row_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
    mismatches = 0;
    unknown_cycles = 0;
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));

    // outputs are read after each edge, from the first edge with rst_n low on
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      drive(cycle);
      #(period_ns * 0.5) clk = 1'b1;
      #(period_ns * 0.4);
      control = {md_error, md_ycocg_yield, md_rgb_yield, md_cost_valid, md_sop, md_valid};
      expected = control_after(cycle);
      if ($isunknown(control)) begin
        unknown_cycles++;
      end
      if (control !== expected) begin
        mismatches++;
        if (mismatches <= MISMATCHES_SHOWN) begin
          $display("MISMATCH after edge %0d%s: md_error %b md_ycocg_yield %b md_rgb_yield %b md_cost_valid %b md_sop %b md_valid %b, expected md_error %b and the rest 0",
                   cycle, rst_n ? "" : " (in reset)", md_error, md_ycocg_yield, md_rgb_yield,
                   md_cost_valid, md_sop, md_valid, expected[8:5]);
        end
      end
      #(period_ns * 0.1) clk = 1'b0;
    end

    $display("%0d cycles after the first edge in reset (%0d in reset, block at edge %0d), %0d with an unknown control output, %0d mismatches",
             CYCLES, RESET_CYCLES, BLOCK_AT, unknown_cycles, mismatches);
    if (mismatches != 0) begin
      finish_fail($sformatf("%0d cycles with control outputs unknown or wrong", mismatches));
    end
    $display("FOURSTATE PASS");
    $finish;
  end

endmodule
