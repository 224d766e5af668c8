module scan_capture_tb;

  import scan_test_pkg::*;

  localparam real PERIOD_NS = 10.0;

  logic clk;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [INPUTS-1:0] inputs;
  wire  [OUTPUTS-1:0] outputs;

  scan_test_dut dut (.*);

  string stimulus_path;
  string seen_path;
  string step;
  int stimulus;
  int seen;
  int loads;
  int captures;
  logic [SHIFT_CYCLES-1:0] load [CHAINS];
  logic [SHIFT_CYCLES-1:0] unload [CHAINS];
  logic [INPUTS-1:0] capture_inputs;

  task automatic finish_fail(input string reason);
    $display("%s", reason);
    $display("SCAN CAPTURE FAIL");
    $error("scan_capture_tb: %s", reason);
    $finish;
  endtask

  // Every input changes at 0 ns of a cycle, outputs are strobed at 4 ns and the clock rises at 5 ns.
  // Each scan_out bit is strobed before the edge that shifts the next one out. The reset is inputs[0], held at
  // 1 while shifting.
  task automatic shift();
    scan_en = 1'b1;
    inputs = '0;
    inputs[0] = 1'b1;
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = load[chain][cycle];
      end
      #(PERIOD_NS * 0.4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        unload[chain][cycle] = scan_out[chain];
      end
      #(PERIOD_NS * 0.1) clk = 1'b1;
      #(PERIOD_NS * 0.5) clk = 1'b0;
    end
    $fwrite(seen, "unload %0d", loads);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $fwrite(seen, " %b", unload[chain]);
    end
    $fwrite(seen, "\n");
    loads++;
  endtask

  task automatic capture();
    scan_en = 1'b0;
    scan_in = '0;
    inputs = capture_inputs;
    #(PERIOD_NS * 0.4);
    $fwrite(seen, "outputs %0d %b\n", captures, outputs);
    #(PERIOD_NS * 0.1) clk = 1'b1;
    #(PERIOD_NS * 0.5) clk = 1'b0;
    captures++;
  endtask

  // loads and captures in the order of the stimulus, each load unloading the pattern before it
  initial begin
    clk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    inputs = '0;
    loads = 0;
    captures = 0;
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("seen=%s", seen_path)) begin
      finish_fail("give +stimulus=FILE and +seen=FILE");
    end
    stimulus = $fopen(stimulus_path, "r");
    seen = $fopen(seen_path, "w");
    if (stimulus == 0 || seen == 0) begin
      finish_fail({"cannot open ", stimulus_path, " or ", seen_path});
    end

    forever begin
      if ($fscanf(stimulus, "%s", step) != 1) begin
        finish_fail($sformatf("%s ends without end", stimulus_path));
      end
      if (step == "end") begin
        break;
      end else if (step == "load") begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          if ($fscanf(stimulus, "%b", load[chain]) != 1) begin
            finish_fail($sformatf("%s: load %0d of chain %0d not understood", stimulus_path, loads, chain));
          end
        end
        shift();
      end else if (step == "capture") begin
        if ($fscanf(stimulus, "%b", capture_inputs) != 1) begin
          finish_fail($sformatf("%s: capture %0d not understood", stimulus_path, captures));
        end
        capture();
      end else begin
        finish_fail({stimulus_path, ": step not understood: ", step});
      end
    end
    $fclose(seen);
    if (captures != PATTERNS || loads != PATTERNS + 1) begin
      finish_fail($sformatf("%0d loads and %0d captures, %0d patterns expected", loads, captures, PATTERNS));
    end
    $display("%0d patterns shifted through %0d chains in %0d cycles of %0.1f ns", PATTERNS, CHAINS,
             loads * SHIFT_CYCLES + captures, PERIOD_NS);
    $display("SCAN CAPTURE DONE");
    $finish;
  end

endmodule
