module mbist_tb;

  import mpp_pkg::*;

  // rising edges from the edge that starts the memory test to the one that raises mbist_done
  localparam int MBIST_CYCLES = 5121;

  localparam int RESET_CYCLES = 4;
  localparam int DONE_HOLD_CYCLES = 16;
  localparam int IDLE_CYCLES = 8;
  localparam int LATE_CYCLES = 64;
  localparam int ABORT_AT = 2000;
  localparam int RESET_AT = 3000;
  localparam int FUNCTION_LEAD = 200;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam int MISMATCHES_SHOWN = 10;

  // case files, laid out as for the level's functional testbench
  localparam int SAMPLE_BITS = 10 * LANES;
  localparam int RESIDUAL_BITS = 12 * LANES;
  localparam int MAX_CYCLES = 16384;
  localparam int STIMULUS_BITS = 200;
  localparam int RST_AT = 0;
  localparam int SRC_AT = 1;
  localparam int SRC_DATA_AT = 5;
  localparam int ROW_AT = 125;
  localparam int ROW_DATA_AT = 128;
  localparam int RC_AT = 188;
  localparam int LAST_AT = 197;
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
  logic test_mode;
  logic mbist_start;
  logic mbist_done;
  logic [1:0] mbist_fail;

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
    .scan_out             (scan_out),
    .test_mode            (test_mode),
    .mbist_start          (mbist_start),
    .mbist_done           (mbist_done),
    .mbist_fail           (mbist_fail)
  );

  string scenario;
  string fault;
  string case_name;
  real period_ns;
  int expected_cycles;
  logic [1:0] expected_fail;
  logic [1:0] held_fail;
  int abort_at;
  int reset_at;
  int mismatches;
  int checks;
  int tests_completed;

  logic [STIMULUS_BITS-1:0] stimulus [MAX_CYCLES];
  logic [EXPECTED_BITS-1:0] expected [MAX_CYCLES];
  logic [EXPECTED_BITS-1:0] field_mask [FIELDS];
  int case_length;
  logic [EXPECTED_BITS-1:0] observed;
  logic [EXPECTED_BITS-1:0] previous;
  bit previous_reset;
  int feed_cycle;

  task automatic finish_fail(input string reason);
    $display("%s", reason);
    $display("BENCH FAIL");
    $error("mbist_tb: %s", reason);
    $finish;
  endtask

  task automatic mismatch(input string text);
    mismatches++;
    if (mismatches <= MISMATCHES_SHOWN) begin
      $display("MISMATCH %s", text);
    end
  endtask

  task automatic expect_outputs(input string when, input logic done, input logic [1:0] fail);
    checks++;
    if (mbist_done !== done) begin
      mismatch($sformatf("%s: mbist_done %b, expected %b", when, mbist_done, done));
    end
    if (mbist_fail !== fail) begin
      mismatch($sformatf("%s: mbist_fail %b, expected %b", when, mbist_fail, fail));
    end
  endtask

  task automatic expect_idle(input string when);
    checks++;
    if (mbist_done !== 1'b0) begin
      mismatch($sformatf("%s: mbist_done %b, expected 0", when, mbist_done));
    end
  endtask

  // inputs change 0.2 of a period after the edge, and outputs are read there
  task automatic next_edge();
    @(posedge clk);
    #(period_ns * 0.2);
  endtask

  task automatic idle_inputs();
    src_valid = 1'b0;
    src_sop = 1'b0;
    src_cfg = 1'b0;
    src_slice_start = 1'b0;
    src_data = '0;
    row_valid = 1'b0;
    row_sop = 1'b0;
    row_slice_start = 1'b0;
    row_data = '0;
    rc_valid = 1'b0;
    rc_step = '0;
    rc_force = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    test_mode = 1'b0;
  endtask

  task automatic drive_case(input logic [STIMULUS_BITS-1:0] word);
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

  // function stimulus that goes on through a memory test, with the reset held off
  task automatic feed_function();
    if (feed_cycle >= 0 && feed_cycle < case_length) begin
      drive_case(stimulus[feed_cycle]);
      rst_n = 1'b1;
      feed_cycle++;
    end else begin
      idle_inputs();
    end
  endtask

  task automatic reset_dut(input string when);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) next_edge();
    expect_outputs({when, ", in reset"}, 1'b0, 2'b00);
    rst_n = 1'b1;
  endtask

  // The edge after mbist_start rises starts the test, and mbist_done must rise exactly expected_cycles edges
  // later. A fail bit outside the expectation is reported as soon as it shows.
  task automatic start_test(input string when, output int cycles);
    bit reported;
    expect_idle({when, ", before start"});
    mbist_start = 1'b1;
    next_edge();
    expect_outputs({when, ", after the start edge"}, 1'b0, 2'b00);
    cycles = 0;
    reported = 1'b0;
    while (mbist_done !== 1'b1) begin
      if (mbist_done !== 1'b0) begin
        mismatch($sformatf("%s: mbist_done %b at edge %0d", when, mbist_done, cycles));
      end
      if (!reported && (mbist_fail & ~expected_fail) !== 2'b00) begin
        mismatch($sformatf("%s: mbist_fail %b at edge %0d, expected no bit outside %b", when, mbist_fail,
                           cycles, expected_fail));
        reported = 1'b1;
      end
      if (cycles >= expected_cycles + LATE_CYCLES) begin
        finish_fail($sformatf("%s: mbist_done still low %0d edges after the start", when, cycles));
      end
      feed_function();
      next_edge();
      cycles++;
    end
  endtask

  task automatic complete_test(input string when);
    int cycles;
    start_test(when, cycles);
    $display("FIGURE cycles %0d", cycles);
    checks++;
    if (cycles != expected_cycles) begin
      mismatch($sformatf("%s: mbist_done rose %0d edges after the start, expected %0d", when, cycles,
                         expected_cycles));
    end
    expect_outputs({when, ", at done"}, 1'b1, expected_fail);
    idle_inputs();

    repeat (DONE_HOLD_CYCLES) begin
      next_edge();
      expect_outputs({when, ", done held with mbist_start high"}, 1'b1, expected_fail);
    end

    mbist_start = 1'b0;
    next_edge();
    expect_outputs({when, ", first edge with mbist_start low"}, 1'b0, expected_fail);
    repeat (IDLE_CYCLES) begin
      next_edge();
      expect_outputs({when, ", idle after done"}, 1'b0, expected_fail);
    end
    tests_completed++;
  endtask

  // Up to a given edge of a test that will not complete. At the default edges every planted fault has been
  // found, so the fail bits must be the expected ones there.
  task automatic run_until(input string when, input int edges, input bit found);
    expect_idle({when, ", before start"});
    mbist_start = 1'b1;
    next_edge();
    expect_outputs({when, ", after the start edge"}, 1'b0, 2'b00);
    repeat (edges) next_edge();
    if (found) begin
      expect_outputs($sformatf("%s, edge %0d of the test", when, edges), 1'b0, expected_fail);
    end else begin
      expect_idle($sformatf("%s, edge %0d of the test", when, edges));
    end
  endtask

  task automatic compare_case(input int cycle);
    logic [EXPECTED_BITS-1:0] want;
    logic [1:0] mode;
    want = expected[cycle];
    observed = '0;
    observed[0] = md_valid;
    observed[1] = md_sop;
    observed[2] = md_cost_valid;
    observed[3] = md_rgb_yield;
    observed[4] = md_ycocg_yield;
    observed[8:5] = md_error;
    observed[28:9] = md_rgb_cost;
    observed[48:29] = md_ycocg_cost;
    observed[68:49] = md_fallback_cost;
    observed[RGB_SAMPLE_AT +: SAMPLE_BITS] = md_rgb_sample;
    observed[RGB_SAMPLE_AT + SAMPLE_BITS +: SAMPLE_BITS] = md_ycocg_sample;
    observed[RGB_SAMPLE_AT + 2 * SAMPLE_BITS +: SAMPLE_BITS] = md_fallback_sample;
    observed[RGB_RESIDUAL_AT +: RESIDUAL_BITS] = md_rgb_residual;
    observed[RGB_RESIDUAL_AT + RESIDUAL_BITS +: RESIDUAL_BITS] = md_ycocg_residual;
    observed[RGB_RESIDUAL_AT + 2 * RESIDUAL_BITS +: RESIDUAL_BITS] = md_fallback_residual;
    for (int field = 0; field < FIELDS; field++) begin
      mode = want[MODE_AT + 2 * field +: 2];
      if (mode == 2'd1) begin
        checks++;
        if (((observed ^ want) & field_mask[field]) !== '0) begin
          mismatch($sformatf("case %s cycle %0d field %0d: expected %0h got %0h", case_name, cycle, field,
                             (want & field_mask[field]) >> FIELD_AT[field],
                             (observed & field_mask[field]) >> FIELD_AT[field]));
        end
      end else if (mode == 2'd2 && !previous_reset) begin
        checks++;
        if (((observed ^ previous) & field_mask[field]) !== '0) begin
          mismatch($sformatf("case %s cycle %0d field %0d: not held at %0h, got %0h", case_name, cycle, field,
                             (previous & field_mask[field]) >> FIELD_AT[field],
                             (observed & field_mask[field]) >> FIELD_AT[field]));
        end
      end
    end
  endtask

  // the whole case from its own reset, compared as the functional testbench does, without its latency figures
  task automatic run_case();
    int earlier;
    earlier = mismatches;
    previous = '0;
    previous_reset = 1'b1;
    mbist_start = 1'b0;
    idle_inputs();
    drive_case(stimulus[0]);
    for (int cycle = 0; cycle < case_length; cycle++) begin
      @(posedge clk);
      #(period_ns * 0.2);
      drive_case(stimulus[cycle]);
      #(period_ns * 0.7);
      compare_case(cycle);
      previous = observed;
      previous_reset = !stimulus[cycle][RST_AT];
      if (mbist_done !== 1'b0) begin
        mismatch($sformatf("case %s cycle %0d: mbist_done %b", case_name, cycle, mbist_done));
      end
    end
    #(period_ns * 0.1);
    $display("case %s after the memory test: %0d cycles, %0d mismatches", case_name, case_length,
             mismatches - earlier);
    idle_inputs();
    rst_n = 1'b1;
  endtask

  task automatic load_case();
    logic [EXPECTED_BITS-1:0] one;
    for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
      stimulus[cycle] = '0;
      expected[cycle] = '0;
    end
    $readmemh({"tests/cases/", case_name, ".stim"}, stimulus);
    $readmemh({"tests/cases/", case_name, ".exp"}, expected);
    case_length = 0;
    for (int cycle = 0; cycle < MAX_CYCLES && case_length == 0; cycle++) begin
      if (stimulus[cycle][LAST_AT]) begin
        case_length = cycle + 1;
      end
    end
    if (case_length == 0) begin
      finish_fail({"case ", case_name, " is missing or has no last cycle"});
    end
    if (expected[0][LANES_AT +: 4] != 4'(LANES)) begin
      finish_fail($sformatf("case %s was not made for LANES = %0d", case_name, LANES));
    end
    one = 1;
    for (int field = 0; field < FIELDS; field++) begin
      field_mask[field] = ((one << FIELD_WIDTH[field]) - one) << FIELD_AT[field];
    end
  endtask

  initial begin
    int given;

    // every variable is set here, because netlist runs start from random state
    clk = 1'b0;
    rst_n = 1'b0;
    mbist_start = 1'b0;
    idle_inputs();
    mismatches = 0;
    checks = 0;
    tests_completed = 0;
    held_fail = '0;
    feed_cycle = -1;
    observed = '0;
    previous = '0;
    previous_reset = 1'b1;

    if (!$value$plusargs("scenario=%s", scenario)) begin
      finish_fail("no +scenario=NAME given");
    end
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    case_name = "rows";
    void'($value$plusargs("case=%s", case_name));

    // the faulty SRAM's bit must be set and the other's clear
    fault = "none";
    expected_fail = 2'b00;
    if ($value$plusargs("sram_fault=%s", fault)) begin
      if (fault.len() < 3 || fault[fault.len() - 2] != "," ||
          (fault[fault.len() - 1] != "0" && fault[fault.len() - 1] != "1")) begin
        finish_fail({"+sram_fault=", fault, " is not KIND,N"});
      end
      expected_fail = (fault[fault.len() - 1] == "1") ? 2'b10 : 2'b01;
    end else if (scenario == "fault") begin
      finish_fail("scenario fault needs +sram_fault=KIND,N");
    end

    // deliberately wrong expectations, for the runs that must fail
    if ($value$plusargs("expect_fail=%b", given)) begin
      expected_fail = given[1:0];
    end
    expected_cycles = MBIST_CYCLES;
    if ($value$plusargs("expect_cycles=%d", given)) begin
      expected_cycles = given;
    end

    // edges of the test at which it is reset or aborted
    abort_at = ABORT_AT;
    void'($value$plusargs("abort_at=%d", abort_at));
    reset_at = RESET_AT;
    void'($value$plusargs("reset_at=%d", reset_at));
    $display("mbist bench: scenario %s, fault %s, expecting mbist_fail %b after %0d edges", scenario, fault,
             expected_fail, expected_cycles);

    load_case();

    fork
      forever begin
        #(period_ns / 2.0) clk = 1'b1;
        #(period_ns / 2.0) clk = 1'b0;
      end
      begin
        #(period_ns * WATCHDOG_CYCLES);
        finish_fail("watchdog: the run did not end in time");
      end
    join_none

    next_edge();
    case (scenario)
      "good", "fault": begin
        reset_dut("first reset");
        complete_test("memory test");
      end

      // a reset with mbist_start still high clears done and fail, and the test starts again from its first step
      "reset_during": begin
        reset_dut("first reset");
        run_until("test before the reset", reset_at, reset_at == RESET_AT);
        rst_n = 1'b0;
        next_edge();
        expect_outputs("reset during the test", 1'b0, 2'b00);
        repeat (RESET_CYCLES - 1) begin
          next_edge();
          expect_outputs("reset during the test", 1'b0, 2'b00);
        end
        rst_n = 1'b1;
        complete_test("memory test after the reset");
      end

      // mbist_start low before done: back to idle with the fail bits held, done never rising, then a full test
      "abort": begin
        reset_dut("first reset");
        run_until("test before the abort", abort_at, abort_at == ABORT_AT);
        mbist_start = 1'b0;
        next_edge();
        held_fail = mbist_fail;
        expect_idle("abort edge");
        repeat (expected_cycles + LATE_CYCLES) begin
          next_edge();
          expect_outputs("after the abort", 1'b0, held_fail);
        end
        complete_test("memory test after the abort");
      end

      // function first, then the test with the function's stimulus still coming in
      "start_in_function": begin
        feed_cycle = 0;
        repeat (FUNCTION_LEAD) begin
          drive_case(stimulus[feed_cycle]);
          feed_cycle++;
          next_edge();
        end
        complete_test("memory test started in function");
      end

      default: finish_fail({"unknown scenario ", scenario});
    endcase

    // a reset and a functional case after the memory test, with good SRAMs only
    if (expected_fail == 2'b00) begin
      run_case();
    end

    $display("mbist bench: %0d memory tests completed, %0d checks, %0d mismatches", tests_completed, checks,
             mismatches);
    if (mismatches != 0 || tests_completed == 0) begin
      finish_fail($sformatf("%0d mismatches", mismatches));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
