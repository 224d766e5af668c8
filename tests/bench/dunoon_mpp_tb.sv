module dunoon_mpp_tb;

  import mpp_pkg::*;

  localparam int SAMPLE_BITS = 10 * LANES;
  localparam int RESIDUAL_BITS = 12 * LANES;
  localparam int MAX_CYCLES = 16384;
  localparam int MISMATCHES_SHOWN = 10;

  // stimulus word
  localparam int STIMULUS_BITS = 200;
  localparam int RST_AT = 0;
  localparam int SRC_AT = 1;
  localparam int SRC_DATA_AT = 5;
  localparam int ROW_AT = 125;
  localparam int ROW_DATA_AT = 128;
  localparam int RC_AT = 188;
  localparam int MARK_SOP_AT = 194;
  localparam int MARK_COST_AT = 195;
  localparam int WINDOW_AT = 196;
  localparam int LAST_AT = 197;

  // expected word: fields, two mode bits per field, lanes
  localparam int FIELDS = 15;
  localparam int RGB_SAMPLE_AT = 69;
  localparam int RGB_RESIDUAL_AT = RGB_SAMPLE_AT + 3 * SAMPLE_BITS;
  localparam int MODE_AT = RGB_RESIDUAL_AT + 3 * RESIDUAL_BITS;
  localparam int LANES_AT = MODE_AT + 2 * FIELDS;
  localparam int EXPECTED_BITS = (LANES_AT + 4 + 3) / 4 * 4;

  localparam int FIELD_AT [FIELDS] = '{
    0, 1, 2, 3, 4, 5, 9, 29, 49,
    RGB_SAMPLE_AT, RGB_SAMPLE_AT + SAMPLE_BITS, RGB_SAMPLE_AT + 2 * SAMPLE_BITS,
    RGB_RESIDUAL_AT, RGB_RESIDUAL_AT + RESIDUAL_BITS,
    RGB_RESIDUAL_AT + 2 * RESIDUAL_BITS};
  localparam int FIELD_WIDTH [FIELDS] = '{
    1, 1, 1, 1, 1, 4, 20, 20, 20,
    SAMPLE_BITS, SAMPLE_BITS, SAMPLE_BITS,
    RESIDUAL_BITS, RESIDUAL_BITS, RESIDUAL_BITS};

  function automatic string field_name(int field);
    case (field)
      0: return "md_valid";
      1: return "md_sop";
      2: return "md_cost_valid";
      3: return "md_rgb_yield";
      4: return "md_ycocg_yield";
      5: return "md_error";
      6: return "md_rgb_cost";
      7: return "md_ycocg_cost";
      8: return "md_fallback_cost";
      9: return "md_rgb_sample";
      10: return "md_ycocg_sample";
      11: return "md_fallback_sample";
      12: return "md_rgb_residual";
      13: return "md_ycocg_residual";
      default: return "md_fallback_residual";
    endcase
  endfunction

  // fields held while md_valid is low, and while md_cost_valid is low
  function automatic bit held_with_valid(int field);
    return field >= 9;
  endfunction

  function automatic bit held_with_cost(int field);
    return field == 3 || field == 4 || (field >= 6 && field <= 8);
  endfunction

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
  logic [SAMPLE_BITS-1:0] md_rgb_sample;
  logic [SAMPLE_BITS-1:0] md_ycocg_sample;
  logic [SAMPLE_BITS-1:0] md_fallback_sample;
  logic [RESIDUAL_BITS-1:0] md_rgb_residual;
  logic [RESIDUAL_BITS-1:0] md_ycocg_residual;
  logic [RESIDUAL_BITS-1:0] md_fallback_residual;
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

  dunoon_mpp dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .src_valid            (src_valid),
    .src_sop              (src_sop),
    .src_cfg              (src_cfg),
    .src_slice_start      (src_slice_start),
    .src_data             (src_data),
    .row_valid            (row_valid),
    .row_sop              (row_sop),
    .row_slice_start      (row_slice_start),
    .row_data             (row_data),
    .rc_valid             (rc_valid),
    .rc_step              (rc_step),
    .rc_force             (rc_force),
    .md_valid             (md_valid),
    .md_sop               (md_sop),
    .md_rgb_sample        (md_rgb_sample),
    .md_ycocg_sample      (md_ycocg_sample),
    .md_fallback_sample   (md_fallback_sample),
    .md_rgb_residual      (md_rgb_residual),
    .md_ycocg_residual    (md_ycocg_residual),
    .md_fallback_residual (md_fallback_residual),
    .md_cost_valid        (md_cost_valid),
    .md_rgb_cost          (md_rgb_cost),
    .md_ycocg_cost        (md_ycocg_cost),
    .md_fallback_cost     (md_fallback_cost),
    .md_rgb_yield         (md_rgb_yield),
    .md_ycocg_yield       (md_ycocg_yield),
    .md_error             (md_error),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  logic [STIMULUS_BITS-1:0] stimulus [MAX_CYCLES];
  logic [EXPECTED_BITS-1:0] expected [MAX_CYCLES];
  logic [EXPECTED_BITS-1:0] field_mask [FIELDS];

  string test_name;
  real period_ns;
  int length;
  int mismatches;
  int checked;

  // latency and rate measurement
  int sop_marks [$];
  int cost_marks [$];
  int block_c0;
  int group;
  int recon_latency;
  int cost_latency;
  int last_sop;
  int last_cost;
  int block_interval;
  bit window_seen;

  logic [EXPECTED_BITS-1:0] observed;
  logic [EXPECTED_BITS-1:0] previous;
  bit previous_reset;

  function automatic logic [EXPECTED_BITS-1:0] outputs_now();
    logic [EXPECTED_BITS-1:0] word;
    word = '0;
    word[0] = md_valid;
    word[1] = md_sop;
    word[2] = md_cost_valid;
    word[3] = md_rgb_yield;
    word[4] = md_ycocg_yield;
    word[8:5] = md_error;
    word[28:9] = md_rgb_cost;
    word[48:29] = md_ycocg_cost;
    word[68:49] = md_fallback_cost;
    word[RGB_SAMPLE_AT +: SAMPLE_BITS] = md_rgb_sample;
    word[RGB_SAMPLE_AT + SAMPLE_BITS +: SAMPLE_BITS] = md_ycocg_sample;
    word[RGB_SAMPLE_AT + 2 * SAMPLE_BITS +: SAMPLE_BITS] = md_fallback_sample;
    word[RGB_RESIDUAL_AT +: RESIDUAL_BITS] = md_rgb_residual;
    word[RGB_RESIDUAL_AT + RESIDUAL_BITS +: RESIDUAL_BITS] = md_ycocg_residual;
    word[RGB_RESIDUAL_AT + 2 * RESIDUAL_BITS +: RESIDUAL_BITS] = md_fallback_residual;
    return word;
  endfunction

  task automatic drive(input logic [STIMULUS_BITS-1:0] word);
    rst_n = word[RST_AT];
    src_valid = word[SRC_AT];
    src_sop = word[SRC_AT + 1];
    src_cfg = word[SRC_AT + 2];
    src_slice_start = word[SRC_AT + 3];
    src_data = word[SRC_DATA_AT +: 120];
    row_valid = word[ROW_AT];
    row_sop = word[ROW_AT + 1];
    row_slice_start = word[ROW_AT + 2];
    row_data = word[ROW_DATA_AT +: 60];
    rc_valid = word[RC_AT];
    rc_step = word[RC_AT + 1 +: 4];
    rc_force = word[RC_AT + 5];
  endtask

  task automatic report(input int cycle, input int field, input string kind,
                        input logic [EXPECTED_BITS-1:0] want);
    mismatches++;
    if (mismatches <= MISMATCHES_SHOWN) begin
      $display("MISMATCH cycle %0d %s %s expected %0h got %0h", cycle,
               field_name(field), kind,
               (want & field_mask[field]) >> FIELD_AT[field],
               (observed & field_mask[field]) >> FIELD_AT[field]);
    end
  endtask

  task automatic compare(input int cycle);
    logic [EXPECTED_BITS-1:0] want;
    logic [1:0] mode;
    want = expected[cycle];
    observed = outputs_now();
    for (int field = 0; field < FIELDS; field++) begin
      mode = want[MODE_AT + 2 * field +: 2];
      if (mode == 2'd1) begin
        checked++;
        if (((observed ^ want) & field_mask[field]) !== '0) begin
          report(cycle, field, "value", want);
        end
      end else if (mode == 2'd2 && !previous_reset) begin
        checked++;
        if (((observed ^ previous) & field_mask[field]) !== '0) begin
          report(cycle, field, "held", previous);
        end
      end

      // sample fields move only with md_valid, costs only with md_cost_valid
      if (mode != 2'd0 && cycle > 0 && !previous_reset &&
          ((held_with_valid(field) && !md_valid) ||
           (held_with_cost(field) && !md_cost_valid))) begin
        if (((observed ^ previous) & field_mask[field]) !== '0) begin
          report(cycle, field, "changed while not valid", previous);
        end
      end
    end
  endtask

  task automatic measure(input int cycle, input logic [STIMULUS_BITS-1:0] word);
    int beat;
    if (md_sop === 1'b1) begin
      if (sop_marks.size() == 0) begin
        $display("MISMATCH cycle %0d md_sop with no block waiting", cycle);
        mismatches++;
      end else begin
        block_c0 = sop_marks.pop_front();
      end
      group = 0;
      if (word[WINDOW_AT] && last_sop >= 0 && cycle - last_sop > block_interval) begin
        block_interval = cycle - last_sop;
      end
      last_sop = word[WINDOW_AT] ? cycle : -1;
    end
    if (md_valid === 1'b1 && block_c0 >= 0) begin
      beat = (LANES * group) / 3 / 4;
      if (cycle - (block_c0 + beat) > recon_latency) begin
        recon_latency = cycle - (block_c0 + beat);
      end
      group++;
    end
    if (md_cost_valid === 1'b1) begin
      if (cost_marks.size() == 0) begin
        $display("MISMATCH cycle %0d md_cost_valid with no block waiting", cycle);
        mismatches++;
      end else begin
        beat = cost_marks.pop_front();
        if (cycle - beat > cost_latency) begin
          cost_latency = cycle - beat;
        end
      end
      if (word[WINDOW_AT] && last_cost >= 0 && cycle - last_cost > block_interval) begin
        block_interval = cycle - last_cost;
      end
      last_cost = word[WINDOW_AT] ? cycle : -1;
    end
    if (word[WINDOW_AT]) begin
      window_seen = 1'b1;
    end
  endtask

  task automatic finish_fail(input string reason);
    $display("%s", reason);
    $display("BENCH FAIL");
    $error("dunoon_mpp_tb: %s", reason);
    $finish;
  endtask

  initial begin
    logic [EXPECTED_BITS-1:0] one;

    // every variable is set here, because netlist runs start from random state
    clk = 1'b0;
    drive('0);
    scan_en = 1'b0;
    scan_in = '0;
    mismatches = 0;
    checked = 0;
    block_c0 = -1;
    group = 0;
    recon_latency = 0;
    cost_latency = 0;
    last_sop = -1;
    last_cost = -1;
    block_interval = 0;
    window_seen = 1'b0;
    previous = '0;
    observed = '0;
    previous_reset = 1'b1;
    sop_marks.delete();
    cost_marks.delete();

    if (!$value$plusargs("test=%s", test_name)) begin
      finish_fail("no +test=NAME given");
    end
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));

    // case files
    for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
      stimulus[cycle] = '0;
      expected[cycle] = '0;
    end
    $readmemh({"tests/cases/", test_name, ".stim"}, stimulus);
    $readmemh({"tests/cases/", test_name, ".exp"}, expected);
    length = 0;
    for (int cycle = 0; cycle < MAX_CYCLES && length == 0; cycle++) begin
      if (stimulus[cycle][LAST_AT]) begin
        length = cycle + 1;
      end
    end
    if (length == 0) begin
      finish_fail({"case ", test_name, " is missing or has no last cycle"});
    end
    if (expected[0][LANES_AT +: 4] != 4'(LANES)) begin
      finish_fail($sformatf("case %s was not made for LANES = %0d", test_name, LANES));
    end

    one = 1;
    for (int field = 0; field < FIELDS; field++) begin
      field_mask[field] = ((one << FIELD_WIDTH[field]) - one) << FIELD_AT[field];
    end

    fork
      forever begin
        #(period_ns / 2.0) clk = 1'b1;
        #(period_ns / 2.0) clk = 1'b0;
      end
      begin
        #(period_ns * (length + 100));
        finish_fail("watchdog: the run did not end in time");
      end
    join_none

    drive(stimulus[0]);
    for (int cycle = 0; cycle < length; cycle++) begin
      @(posedge clk);
      #(period_ns * 0.2);
      drive(stimulus[cycle]);
      if (stimulus[cycle][MARK_SOP_AT]) begin
        sop_marks.push_back(cycle);
      end
      if (stimulus[cycle][MARK_COST_AT]) begin
        cost_marks.push_back(cycle);
      end

      #(period_ns * 0.7);
      compare(cycle);
      if (expected[cycle][MODE_AT +: 2] == 2'd1) begin
        measure(cycle, stimulus[cycle]);
      end
      previous = observed;
      previous_reset = !stimulus[cycle][RST_AT];
    end

    $display("checked %0d fields over %0d cycles of case %s, %0d mismatches",
             checked, length, test_name, mismatches);
    $display("FIGURE recon_latency_cycles %0d", recon_latency);
    $display("FIGURE cost_latency_cycles %0d", cost_latency);
    if (window_seen) begin
      $display("FIGURE cycles_per_block %0d", block_interval);
    end
    if (mismatches != 0 || checked == 0) begin
      finish_fail($sformatf("%0d mismatches", mismatches));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
