module scan_capture_rtl_tb;

  import scan_test_pkg::*;

  logic clk;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [INPUTS-1:0] inputs;
  wire  [OUTPUTS-1:0] outputs;

  scan_test_dut dut (.*);

  string stimulus_path;
  string results_path;
  int stimulus;
  int results;
  logic [INPUTS-1:0] inputs_read;
  logic [FLOPS-1:0] values_read;
  logic [OUTPUTS-1:0] before_edge;
  logic [FLOPS-1:0] after_edge;

  task automatic finish_fail(input string reason);
    $display("%s", reason);
    $display("SCAN RTL FAIL");
    $error("scan_capture_rtl_tb: %s", reason);
    $finish;
  endtask

  // Strings are written with bit 0 last, as %b gives them, and scan_test.py turns them round.
  initial begin
    clk = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    inputs = '0;
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("results=%s", results_path)) begin
      finish_fail("give +stimulus=FILE and +results=FILE");
    end
    stimulus = $fopen(stimulus_path, "r");
    results = $fopen(results_path, "w");
    if (stimulus == 0 || results == 0) begin
      finish_fail({"cannot open ", stimulus_path, " or ", results_path});
    end

    dut.check_shapes();
    if (dut.shape_errors != 0) begin
      finish_fail($sformatf("%0d registers differ in shape from the register record", dut.shape_errors));
    end

    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      if ($fscanf(stimulus, "%b %b", inputs_read, values_read) != 2) begin
        finish_fail($sformatf("%s: pattern %0d not understood", stimulus_path, pattern));
      end

      // loaded state and inputs with the clock low, outputs before the edge, registers after it
      #1;
      dut.deposit(values_read);
      inputs = inputs_read;
      #3;
      before_edge = outputs;
      #1 clk = 1'b1;
      #1;
      dut.record(after_edge);
      $fwrite(results, "%0d %b %b\n", pattern, before_edge, after_edge);
      #4 clk = 1'b0;
    end
    $fclose(results);
    $display("%0d patterns through the RTL", PATTERNS);
    $display("SCAN RTL DONE");
    $finish;
  end

endmodule
