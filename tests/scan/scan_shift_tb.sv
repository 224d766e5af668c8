module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 16;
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
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  dunoon_mpp dut (.*);

  string chains_path;
  real period_ns;
  int seed;
  int length [CHAINS];
  int inversions [CHAINS];
  int longest;
  int pattern_length;
  bit pattern [CHAINS][];
  int checked [CHAINS];
  int wrong [CHAINS];
  int marker_at [CHAINS];
  int mismatches;

  task automatic finish_fail(input string reason);
    $display("%s", reason);
    $display("SCAN FAIL");
    $error("scan_shift_tb: %s", reason);
    $finish;
  endtask

  // chain table: "# chain flops inversions" lines ahead of the flop list
  task automatic read_chains();
    int file;
    int chain;
    int flops;
    int count;
    string line;
    for (int n = 0; n < CHAINS; n++) begin
      length[n] = 0;
      inversions[n] = -1;
    end
    file = $fopen(chains_path, "r");
    if (file == 0) begin
      finish_fail({"cannot open the chain table ", chains_path});
    end
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() >= 5 && line.substr(0, 4) == "chain") begin
        break;
      end
      if ($sscanf(line, "# %d %d %d", chain, flops, count) == 3) begin
        if (chain < 0 || chain >= CHAINS) begin
          finish_fail($sformatf("chain table names chain %0d, the design has %0d", chain, CHAINS));
        end
        length[chain] = flops;
        inversions[chain] = count;
      end
    end
    $fclose(file);
    longest = 0;
    for (int n = 0; n < CHAINS; n++) begin
      if (length[n] <= 0 || inversions[n] < 0) begin
        finish_fail($sformatf("chain table %s has no entry for chain %0d", chains_path, n));
      end
      longest = (length[n] > longest) ? length[n] : longest;
    end
  endtask

  // walking one, walking zero, then random bits, each segment longer than
  // any chain; the walking bit sits at a different place in each chain so
  // that two chains shorted together differ
  task automatic make_patterns();
    int segment;
    logic [31:0] state;
    segment = longest + MARGIN;
    pattern_length = 3 * segment;
    for (int n = 0; n < CHAINS; n++) begin
      pattern[n] = new[pattern_length];
      state = 32'h2545_f491 ^ (32'(n + 1) * 32'h9e37_79b9) ^ 32'(seed);
      for (int i = 0; i < pattern_length; i++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        if (i < segment) begin
          pattern[n][i] = (i == n);
        end else if (i < 2 * segment) begin
          pattern[n][i] = (i - segment != n);
        end else begin
          pattern[n][i] = state[0];
        end
      end
    end
  endtask

  // scan_out before edge `cycle` carries the bit shifted in at edge cycle - length
  task automatic check(input int cycle);
    int index;
    logic want;
    for (int n = 0; n < CHAINS; n++) begin
      index = cycle - length[n];
      if (cycle < longest + MARGIN && marker_at[n] < 0 &&
          (scan_out[n] ^ inversions[n][0]) === 1'b1) begin
        marker_at[n] = cycle - n;
      end
      if (index < 0 || index >= pattern_length) begin
        continue;
      end
      want = pattern[n][index] ^ inversions[n][0];
      checked[n]++;
      if (scan_out[n] !== want) begin
        wrong[n]++;
        mismatches++;
        if (mismatches <= MISMATCHES_SHOWN) begin
          $display("MISMATCH cycle %0d scan_out[%0d] expected %b got %b (bit %0d of the pattern)",
                   cycle, n, want, scan_out[n], index);
        end
      end
    end
  endtask

  initial begin
    clk = 1'b0;
    rst_n = 1'b1;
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
    scan_en = 1'b1;
    scan_in = '0;
    mismatches = 0;

    if (!$value$plusargs("chains=%s", chains_path)) begin
      finish_fail("no +chains=FILE given");
    end
    period_ns = 10.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));

    read_chains();
    make_patterns();
    for (int n = 0; n < CHAINS; n++) begin
      checked[n] = 0;
      wrong[n] = 0;
      marker_at[n] = -1;
    end

    // shift, with scan_in set in the low phase and scan_out read just before the edge
    for (int cycle = 0; cycle < pattern_length + longest; cycle++) begin
      for (int n = 0; n < CHAINS; n++) begin
        scan_in[n] = (cycle < pattern_length) ? pattern[n][cycle] : 1'b0;
      end
      #(period_ns * 0.4);
      check(cycle);
      #(period_ns * 0.1) clk = 1'b1;
      #(period_ns * 0.5) clk = 1'b0;
    end

    for (int n = 0; n < CHAINS; n++) begin
      $display("chain %0d: %0d flops, %0d inversions (%s), walking bit out after %s cycles, %0d bits checked, %0d wrong",
               n, length[n], inversions[n], inversions[n][0] ? "inverting" : "true",
               marker_at[n] < 0 ? "no" : $sformatf("%0d", marker_at[n]), checked[n], wrong[n]);
      if (checked[n] == 0) begin
        finish_fail($sformatf("chain %0d: nothing was checked", n));
      end
    end
    $display("shifted %0d cycles at %0.1f ns through %0d chains, %0d mismatches",
             pattern_length + longest, period_ns, CHAINS, mismatches);
    if (mismatches != 0) begin
      finish_fail($sformatf("%0d scan_out bits differ from the shifted pattern", mismatches));
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
