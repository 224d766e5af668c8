module bank_clock_monitor
  import mpp_pkg::*;
(
  input logic clk,
  input logic watch,
  input logic scan_en,
  input logic [BANKS-1:0] sram_clk,
  input logic [BANKS-1:0] ce_in,
  input logic [BANKS-1:0] we_in
);

  localparam int MISMATCHES_SHOWN = 10;

  int cycle;
  int edges [BANKS];
  int edges_checked [BANKS];

  // per bank, cycles with scan_en at 0 and at 1
  int cycles [BANKS];
  int function_edges [BANKS];
  int reads [BANKS];
  int writes [BANKS];
  int shift_cycles [BANKS];
  int shift_edges [BANKS];
  int pair_reads;
  int unknown_cycles;
  int mismatches;
  bit known_seen;

  logic sampled;
  logic sampled_scan;
  logic [BANKS-1:0] sampled_ce;
  logic [BANKS-1:0] sampled_we;

  initial begin
    cycle = 0;
    pair_reads = 0;
    unknown_cycles = 0;
    mismatches = 0;
    known_seen = 1'b0;
    sampled = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      edges[bank] = 0;
      edges_checked[bank] = 0;
      cycles[bank] = 0;
      function_edges[bank] = 0;
      reads[bank] = 0;
      writes[bank] = 0;
      shift_cycles[bank] = 0;
      shift_edges[bank] = 0;
    end
  end

  function automatic void mismatch(input string message);
    mismatches++;
    if (mismatches <= MISMATCHES_SHOWN) begin
      $display("MISMATCH %s", message);
    end
  endfunction

  // rising edges of each SRAM clock pin
  // A step from 0 to X also fires posedge, so only steps that end at 1 count as edges.
  for (genvar bank = 0; bank < BANKS; bank++) begin : pins
    always @(posedge sram_clk[bank]) begin
      if (sram_clk[bank] !== 1'b1) begin
        if (known_seen) begin
          mismatch($sformatf("after free-clock edge %0d: bank %0d clock goes unknown", cycle, bank));
        end
      end else begin
        edges[bank]++;
        if (clk !== 1'b1) begin
          mismatch($sformatf("after free-clock edge %0d: bank %0d clock rises while clk is low", cycle, bank));
        end
      end
    end
  end

  // enables as the gate's latch holds them at the free clock's edge, from the first watched edge on
  always @(posedge clk) begin
    if (watch) begin
      sampled <= 1'b1;
    end
    sampled_scan <= scan_en;
    sampled_ce <= ce_in;
    sampled_we <= we_in;
  end

  // Edges are counted from one falling edge of clk to the next, so that a
  // late or doubled pulse of a gated clock is charged to the cycle it falls in.
  always @(negedge clk) begin
    int seen;
    bit known;
    if (sampled === 1'b1) begin
      known = !$isunknown({sampled_scan, sampled_ce, sampled_we});
      if (!known && !known_seen) begin
        unknown_cycles++;
      end else if (!known) begin
        mismatch($sformatf("free-clock edge %0d: unknown bank enable after the enables were known (ce_in %b, we_in %b, scan_en %b)",
                           cycle, sampled_ce, sampled_we, sampled_scan));
      end
      known_seen |= known;

      for (int bank = 0; bank < BANKS; bank++) begin
        seen = edges[bank] - edges_checked[bank];
        if (!known) begin
          continue;
        end
        if (seen > 1) begin
          mismatch($sformatf("free-clock edge %0d: bank %0d clock has %0d rising edges in one cycle", cycle, bank, seen));
        end

        if (sampled_scan) begin
          shift_cycles[bank]++;
          shift_edges[bank] += seen;
          if (seen == 0) begin
            mismatch($sformatf("free-clock edge %0d: bank %0d has no clock edge with scan_en at 1", cycle, bank));
          end
        end else begin
          cycles[bank]++;
          function_edges[bank] += seen;
          reads[bank] += int'(sampled_ce[bank] && !sampled_we[bank]);
          writes[bank] += int'(sampled_ce[bank] && sampled_we[bank]);
          if (seen > 0 && !sampled_ce[bank]) begin
            mismatch($sformatf("free-clock edge %0d: bank %0d clock edge in an idle cycle (ce_in 0, scan_en 0)", cycle, bank));
          end
          if (seen == 0 && sampled_ce[bank]) begin
            mismatch($sformatf("free-clock edge %0d: bank %0d %s without a clock edge (ce_in 1, we_in %b)",
                               cycle, bank, sampled_we[bank] ? "write" : "read", sampled_we[bank]));
          end
        end
      end

      if (known && !sampled_scan) begin
        for (int pair = 0; pair < BANKS / 2; pair++) begin
          if (&(sampled_ce[2*pair +: 2] & ~sampled_we[2*pair +: 2])) begin
            pair_reads++;
          end
        end
      end
      cycle++;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      edges_checked[bank] = edges[bank];
    end
  end

  // figures of the cycles with scan_en at 0, and the edge count against the
  // accesses on the SRAM pins: two banks a pair read, one a write
  function automatic int function_summary();
    int total_edges;
    int total_writes;
    int failures;
    total_edges = 0;
    total_writes = 0;
    failures = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      $display("FIGURE bank%0d_edges %0d", bank, function_edges[bank]);
      $display("FIGURE bank%0d_cycles %0d", bank, cycles[bank]);
      $display("FIGURE bank%0d_duty %.4f", bank, cycles[bank] != 0 ? real'(function_edges[bank]) / cycles[bank] : 0.0);
      total_edges += function_edges[bank];
      total_writes += writes[bank];
      if (reads[bank] == 0 || writes[bank] == 0) begin
        $display("bank %0d has %0d reads and %0d writes with scan_en at 0, and the run must have both",
                 bank, reads[bank], writes[bank]);
        failures++;
      end
    end
    $display("FIGURE pair_reads %0d", pair_reads);
    $display("FIGURE writes %0d", total_writes);
    $display("FIGURE bank_edges %0d", total_edges);
    if (total_edges != 2 * pair_reads + total_writes) begin
      $display("bank clock edges %0d differ from 2 x %0d pair reads + %0d writes = %0d",
               total_edges, pair_reads, total_writes, 2 * pair_reads + total_writes);
      failures++;
    end
    return failures;
  endfunction

  // every bank clocked in every cycle with scan_en at 1
  function automatic int shift_summary(input int expected_cycles);
    int failures;
    failures = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      $display("FIGURE bank%0d_shift_edges %0d", bank, shift_edges[bank]);
      if (shift_cycles[bank] != expected_cycles || shift_edges[bank] != expected_cycles) begin
        $display("bank %0d has %0d clock edges in %0d cycles with scan_en at 1, expected %0d in %0d",
                 bank, shift_edges[bank], shift_cycles[bank], expected_cycles, expected_cycles);
        failures++;
      end
    end
    return failures;
  endfunction

  // checks that hold in every run
  function automatic int common_summary();
    int failures;
    failures = 0;
    $display("%0d free-clock cycles, %0d with unknown bank enables before they became known, %0d mismatches",
             cycle, unknown_cycles, mismatches);
    if (!known_seen) begin
      $display("the bank enables were never known");
      failures++;
    end
    if (mismatches > 0) begin
      failures++;
    end
    return failures;
  endfunction

endmodule

module bank_gating_tb;

  import mpp_pkg::*;

  dunoon_mpp_tb bench ();

  logic [BANKS-1:0] sram_clk;
  logic [BANKS-1:0] ce_in;
  logic [BANKS-1:0] we_in;

`ifdef GATE_LEVEL
  // The flat netlist keeps each SRAM under an escaped name, which a genvar cannot index.
  assign sram_clk[0] = bench.dut.\row_memory.memories[0].sram .clk;
  assign sram_clk[1] = bench.dut.\row_memory.memories[1].sram .clk;
  assign sram_clk[2] = bench.dut.\row_memory.memories[2].sram .clk;
  assign sram_clk[3] = bench.dut.\row_memory.memories[3].sram .clk;

  assign ce_in[0] = bench.dut.\row_memory.memories[0].sram .ce_in;
  assign ce_in[1] = bench.dut.\row_memory.memories[1].sram .ce_in;
  assign ce_in[2] = bench.dut.\row_memory.memories[2].sram .ce_in;
  assign ce_in[3] = bench.dut.\row_memory.memories[3].sram .ce_in;

  assign we_in[0] = bench.dut.\row_memory.memories[0].sram .we_in;
  assign we_in[1] = bench.dut.\row_memory.memories[1].sram .we_in;
  assign we_in[2] = bench.dut.\row_memory.memories[2].sram .we_in;
  assign we_in[3] = bench.dut.\row_memory.memories[3].sram .we_in;
`else
  for (genvar bank = 0; bank < BANKS; bank++) begin : taps
    assign sram_clk[bank] = bench.dut.row_memory.memories[bank].sram.clk;
    assign ce_in[bank] = bench.dut.row_memory.memories[bank].sram.ce_in;
    assign we_in[bank] = bench.dut.row_memory.memories[bank].sram.we_in;
  end
`endif

  bank_clock_monitor monitor (.clk(bench.dut.clk), .watch(1'b1), .scan_en(bench.dut.scan_en), .sram_clk, .ce_in, .we_in);

  // The functional bench ends the run with $finish after its last cycle, so the verdict is given here.
  final begin
    int failures;
    failures = monitor.common_summary() + monitor.function_summary();
    if (monitor.cycle != bench.length || bench.length == 0) begin
      $display("the gating monitor saw %0d cycles of a %0d-cycle case", monitor.cycle, bench.length);
      failures++;
    end
    if (bench.mismatches != 0 || bench.checked == 0) begin
      $display("the functional bench failed (%0d mismatches, %0d fields checked)", bench.mismatches, bench.checked);
      failures++;
    end
    if (failures != 0) begin
      $error("bank_gating_tb: %0d failed checks", failures);
      $display("GATING FAIL");
    end else begin
      $display("GATING PASS");
    end
  end

endmodule

module bank_gating_shift_tb;

  import mpp_pkg::*;

  localparam real PERIOD_NS = 10.0;
  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 8;
  localparam int SHIFT_CYCLES = 40;
  localparam int CYCLES = RESET_CYCLES + 2 * IDLE_CYCLES + SHIFT_CYCLES;

`ifdef GATE_LEVEL
  // The netlist's datapath flops have no reset, and a shift would carry their
  // unknown state into the bank enables. Every chain is filled with a known
  // pattern first, for more cycles than the longest chain has flops, and the
  // monitor starts after the fill.
  localparam int FILL_CYCLES = 1024;
`else
  localparam int FILL_CYCLES = 0;
`endif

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
  logic [10*LANES-1:0] md_rgb_sample;
  logic [10*LANES-1:0] md_ycocg_sample;
  logic [10*LANES-1:0] md_fallback_sample;
  logic [12*LANES-1:0] md_rgb_residual;
  logic [12*LANES-1:0] md_ycocg_residual;
  logic [12*LANES-1:0] md_fallback_residual;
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

  logic [BANKS-1:0] sram_clk;
  logic [BANKS-1:0] ce_in;
  logic [BANKS-1:0] we_in;

`ifdef GATE_LEVEL
  // escaped names of the flat netlist
  assign sram_clk[0] = dut.\row_memory.memories[0].sram .clk;
  assign sram_clk[1] = dut.\row_memory.memories[1].sram .clk;
  assign sram_clk[2] = dut.\row_memory.memories[2].sram .clk;
  assign sram_clk[3] = dut.\row_memory.memories[3].sram .clk;

  assign ce_in[0] = dut.\row_memory.memories[0].sram .ce_in;
  assign ce_in[1] = dut.\row_memory.memories[1].sram .ce_in;
  assign ce_in[2] = dut.\row_memory.memories[2].sram .ce_in;
  assign ce_in[3] = dut.\row_memory.memories[3].sram .ce_in;

  assign we_in[0] = dut.\row_memory.memories[0].sram .we_in;
  assign we_in[1] = dut.\row_memory.memories[1].sram .we_in;
  assign we_in[2] = dut.\row_memory.memories[2].sram .we_in;
  assign we_in[3] = dut.\row_memory.memories[3].sram .we_in;
`else
  for (genvar bank = 0; bank < BANKS; bank++) begin : taps
    assign sram_clk[bank] = dut.row_memory.memories[bank].sram.clk;
    assign ce_in[bank] = dut.row_memory.memories[bank].sram.ce_in;
    assign we_in[bank] = dut.row_memory.memories[bank].sram.we_in;
  end
`endif

  logic watch;

  bank_clock_monitor monitor (.clk, .watch, .scan_en, .sram_clk, .ce_in, .we_in);

  // fill, reset, idle, shift, idle again, with the inputs set in the low phase
  initial begin
    clk = 1'b0;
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

    for (int cycle = -FILL_CYCLES; cycle < CYCLES; cycle++) begin
      watch = (cycle >= 0);
      rst_n = (cycle >= RESET_CYCLES);
      scan_en = (cycle < 0) || (cycle >= RESET_CYCLES + IDLE_CYCLES && cycle < RESET_CYCLES + IDLE_CYCLES + SHIFT_CYCLES);
      scan_in = 8'(cycle * 8'h5b);
      #(PERIOD_NS / 2.0) clk = 1'b1;
      #(PERIOD_NS / 2.0) clk = 1'b0;
    end
    #(PERIOD_NS / 4.0);
    $finish;
  end

  final begin
    int failures;
    failures = monitor.common_summary() + monitor.shift_summary(SHIFT_CYCLES);
    if (monitor.cycle != CYCLES) begin
      $display("the gating monitor saw %0d cycles of %0d", monitor.cycle, CYCLES);
      failures++;
    end
    if (failures != 0) begin
      $error("bank_gating_shift_tb: %0d failed checks", failures);
      $display("GATING FAIL");
    end else begin
      $display("GATING PASS");
    end
  end

endmodule
