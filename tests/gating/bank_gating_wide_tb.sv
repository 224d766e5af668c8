module wide_bank_clock_monitor #(
  parameter int WIDE_BANKS = 2
) (
  input logic clk,
  input logic watch,
  input logic scan_en,
  input logic [WIDE_BANKS-1:0] sram_clk,
  input logic [WIDE_BANKS-1:0] ce_in,
  input logic [WIDE_BANKS-1:0] we_in
);

  localparam int MISMATCHES_SHOWN = 10;

  int cycle;
  int edges [WIDE_BANKS];
  int edges_checked [WIDE_BANKS];

  // per bank, cycles with scan_en at 0 and at 1
  int cycles [WIDE_BANKS];
  int function_edges [WIDE_BANKS];
  int reads [WIDE_BANKS];
  int writes [WIDE_BANKS];
  int shift_cycles [WIDE_BANKS];
  int shift_edges [WIDE_BANKS];
  int unknown_cycles;
  int mismatches;
  bit known_seen;

  logic sampled;
  logic sampled_scan;
  logic [WIDE_BANKS-1:0] sampled_ce;
  logic [WIDE_BANKS-1:0] sampled_we;

  initial begin
    cycle = 0;
    unknown_cycles = 0;
    mismatches = 0;
    known_seen = 1'b0;
    sampled = 1'b0;
    for (int bank = 0; bank < WIDE_BANKS; bank++) begin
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
  for (genvar bank = 0; bank < WIDE_BANKS; bank++) begin : pins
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

  // enables as the gate's latch holds them at the free clock's edge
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

      for (int bank = 0; bank < WIDE_BANKS; bank++) begin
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
      cycle++;
    end
    for (int bank = 0; bank < WIDE_BANKS; bank++) begin
      edges_checked[bank] = edges[bank];
    end
  end

  // figures of the cycles with scan_en at 0, and the edge count against the
  // accesses on the SRAM pins: a read clocks one bank, as a write does
  function automatic int function_summary();
    int total_edges;
    int total_reads;
    int total_writes;
    int failures;
    total_edges = 0;
    total_reads = 0;
    total_writes = 0;
    failures = 0;
    for (int bank = 0; bank < WIDE_BANKS; bank++) begin
      $display("FIGURE bank%0d_edges %0d", bank, function_edges[bank]);
      $display("FIGURE bank%0d_cycles %0d", bank, cycles[bank]);
      $display("FIGURE bank%0d_duty %.4f", bank, cycles[bank] != 0 ? real'(function_edges[bank]) / cycles[bank] : 0.0);
      total_edges += function_edges[bank];
      total_reads += reads[bank];
      total_writes += writes[bank];
      if (reads[bank] == 0 || writes[bank] == 0) begin
        $display("bank %0d has %0d reads and %0d writes with scan_en at 0, and the run must have both",
                 bank, reads[bank], writes[bank]);
        failures++;
      end
    end
    $display("FIGURE reads %0d", total_reads);
    $display("FIGURE writes %0d", total_writes);
    $display("FIGURE bank_edges %0d", total_edges);
    if (total_edges != total_reads + total_writes) begin
      $display("bank clock edges %0d differ from %0d reads + %0d writes = %0d",
               total_edges, total_reads, total_writes, total_reads + total_writes);
      failures++;
    end
    return failures;
  endfunction

  // every bank clocked in every cycle with scan_en at 1
  function automatic int shift_summary(input int expected_cycles);
    int failures;
    failures = 0;
    for (int bank = 0; bank < WIDE_BANKS; bank++) begin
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

// row writes on the SRAM pins against the row return on the ports
module row_write_checker #(
  parameter int WIDE_BANKS = 2
) (
  input logic clk,
  input logic rst_n,
  input logic src_valid,
  input logic src_sop,
  input logic src_cfg,
  input logic [119:0] src_data,
  input logic row_valid,
  input logic row_sop,
  input logic row_slice_start,
  input logic [59:0] row_data,
  input logic [WIDE_BANKS-1:0] ce_in,
  input logic [WIDE_BANKS-1:0] we_in,
  input logic [WIDE_BANKS-1:0][7:0] addr_in,
  input logic [WIDE_BANKS-1:0][255:0] wd_in
);

  localparam int MISMATCHES_SHOWN = 10;
  localparam int COLLISIONS_SHOWN = 8;
  localparam int COLUMNS = 512;

  int cycle;
  int mismatches;
  int expected_writes;
  int checked_writes;
  int collisions;
  int bank_collisions [2];
  bit reset_seen;

  // configuration and row-return framing as the pins give them
  int slice_columns;
  bit packet_open;
  bit in_block;
  int next_beat;
  int column;
  int next_column;
  logic [3:0][59:0] beats;

  // the one row write that is due, and the read that it met
  bit write_due;
  int due_cycle;
  int due_column;
  int due_bank;
  logic [7:0] due_address;
  logic [255:0] due_data;
  bit due_blocked;
  logic [7:0] read_address;

  initial begin
    cycle = 0;
    mismatches = 0;
    expected_writes = 0;
    checked_writes = 0;
    collisions = 0;
    bank_collisions = '{0, 0};
    reset_seen = 1'b0;
    slice_columns = 0;
    packet_open = 1'b0;
    in_block = 1'b0;
    next_beat = 0;
    column = 0;
    next_column = 0;
    write_due = 1'b0;
  end

  function automatic void mismatch(input string message);
    mismatches++;
    if (mismatches <= MISMATCHES_SHOWN) begin
      $display("MISMATCH %s", message);
    end
  endfunction

  // SRAM pins of the cycle against the write that is due
  function automatic void check_banks();
    bit read [WIDE_BANKS];
    bit write [WIDE_BANKS];
    bit landed [WIDE_BANKS];
    for (int bank = 0; bank < WIDE_BANKS; bank++) begin
      read[bank] = (ce_in[bank] === 1'b1) && (we_in[bank] === 1'b0);
      write[bank] = (ce_in[bank] === 1'b1) && (we_in[bank] === 1'b1);
      landed[bank] = 1'b0;
    end

    if (write_due && due_cycle == cycle) begin
      if (write[due_bank]) begin
        landed[due_bank] = 1'b1;
        write_due = 1'b0;
        if (addr_in[due_bank] !== due_address || wd_in[due_bank] !== due_data) begin
          mismatch($sformatf("cycle %0d: %s of column %0d on bank %0d has address %0h and data %0h, expected %0h and %0h",
                             cycle, due_blocked ? "blocked write" : "row write", due_column, due_bank,
                             addr_in[due_bank], wd_in[due_bank], due_address, due_data));
        end else begin
          checked_writes++;
          if (due_blocked) begin
            collisions++;
            bank_collisions[due_bank]++;
            if (collisions <= COLLISIONS_SHOWN) begin
              $display("COLLISION cycle %0d: the read of column %0d on bank %0d went ahead, the write of column %0d landed in the next cycle",
                       cycle - 1, 2 * read_address + due_bank, due_bank, due_column);
            end
          end
        end
      end else if (read[due_bank] && !due_blocked) begin
        due_blocked = 1'b1;
        due_cycle = cycle + 1;
        read_address = addr_in[due_bank];
      end else if (due_blocked && rst_n === 1'b0) begin
        // reset clears the write buffer, so the blocked write is lost
        write_due = 1'b0;
      end else begin
        mismatch($sformatf("cycle %0d: %s of column %0d to bank %0d address %0h does not land%s",
                           cycle, due_blocked ? "blocked write" : "row write", due_column, due_bank, due_address,
                           due_blocked ? " in the cycle after the read" : " in the cycle after its fourth beat"));
        write_due = 1'b0;
      end
    end

    for (int bank = 0; bank < WIDE_BANKS; bank++) begin
      if (write[bank] && !landed[bank]) begin
        mismatch($sformatf("cycle %0d: bank %0d written at address %0h when no row write is due there",
                           cycle, bank, addr_in[bank]));
      end
    end
  endfunction

  // beats taken at the coming edge
  function automatic void follow_row();
    if (rst_n !== 1'b1) begin
      in_block = 1'b0;
      next_beat = 0;
      next_column = 0;
      return;
    end

    if (row_valid === 1'b1 && row_sop === 1'b1) begin
      column = (row_slice_start === 1'b1) ? 0 : next_column;
      next_column = (column + 1 == slice_columns) ? 0 : (column + 1) % COLUMNS;
      beats[0] = row_data;
      in_block = 1'b1;
      next_beat = 1;
    end else if (in_block && row_valid === 1'b1 && row_sop === 1'b0) begin
      beats[next_beat] = row_data;
      if (next_beat == 3) begin
        if (write_due) begin
          mismatch($sformatf("cycle %0d: the write of column %0d is due while that of column %0d still waits",
                             cycle, column, due_column));
        end
        write_due = 1'b1;
        due_cycle = cycle + 1;
        due_column = column;
        due_bank = column % WIDE_BANKS;
        due_address = 8'(column / WIDE_BANKS);
        due_data = {16'h0000, beats[3], beats[2], beats[1], beats[0]};
        due_blocked = 1'b0;
        expected_writes++;
      end
      in_block = (next_beat != 3);
      next_beat++;
    end else begin
      in_block = 1'b0;
    end
  endfunction

  // slice width of each legal packet, in force from the edge that takes its second beat
  function automatic void follow_packet();
    int width;
    if (rst_n !== 1'b1) begin
      packet_open = 1'b0;
    end else if (src_valid === 1'b1 && src_cfg === 1'b1 && src_sop === 1'b1) begin
      packet_open = 1'b1;
    end else begin
      if (packet_open && src_valid === 1'b1 && src_cfg === 1'b1 && src_sop === 1'b0) begin
        width = int'(src_data[84:72]);
        if (width >= 128 && width <= 4096 && width % 8 == 0) begin
          slice_columns = width / 8;
        end
      end
      packet_open = 1'b0;
    end
  endfunction

  // Cycles are numbered by the rising edge that starts them. Inputs and SRAM pins are read in the low phase,
  // where they hold the values that the next edge takes.
  always @(posedge clk) begin
    cycle++;
  end

  always @(negedge clk) begin
    if (rst_n === 1'b0) begin
      reset_seen = 1'b1;
    end
    if (reset_seen) begin
      check_banks();
      follow_row();
      follow_packet();
    end
  end

  function automatic int summary();
    int failures;
    failures = 0;
    $display("%0d row writes expected, %0d landed with their address and data, %0d mismatches",
             expected_writes, checked_writes, mismatches);
    $display("FIGURE row_writes %0d", checked_writes);
    $display("FIGURE collisions %0d", collisions);
    $display("FIGURE bank0_collisions %0d", bank_collisions[0]);
    $display("FIGURE bank1_collisions %0d", bank_collisions[1]);
    if (mismatches > 0) begin
      failures++;
    end
    if (expected_writes == 0 || checked_writes != expected_writes - int'(write_due)) begin
      $display("the row write checker expected %0d writes and saw %0d land", expected_writes, checked_writes);
      failures++;
    end
    return failures;
  endfunction

endmodule

module bank_gating_wide_tb;

  localparam int WIDE_BANKS = 2;

  dunoon_mpp_tb bench ();

  logic [WIDE_BANKS-1:0] sram_clk;
  logic [WIDE_BANKS-1:0] ce_in;
  logic [WIDE_BANKS-1:0] we_in;
  logic [WIDE_BANKS-1:0][7:0] addr_in;
  logic [WIDE_BANKS-1:0][255:0] wd_in;

`ifdef GATE_LEVEL
  // The flat netlist keeps each SRAM under an escaped name, which a genvar cannot index.
  assign sram_clk[0] = bench.dut.\row_memory.memories[0].sram .clk;
  assign sram_clk[1] = bench.dut.\row_memory.memories[1].sram .clk;

  assign ce_in[0] = bench.dut.\row_memory.memories[0].sram .ce_in;
  assign ce_in[1] = bench.dut.\row_memory.memories[1].sram .ce_in;

  assign we_in[0] = bench.dut.\row_memory.memories[0].sram .we_in;
  assign we_in[1] = bench.dut.\row_memory.memories[1].sram .we_in;

  assign addr_in[0] = bench.dut.\row_memory.memories[0].sram .addr_in;
  assign addr_in[1] = bench.dut.\row_memory.memories[1].sram .addr_in;

  assign wd_in[0] = bench.dut.\row_memory.memories[0].sram .wd_in;
  assign wd_in[1] = bench.dut.\row_memory.memories[1].sram .wd_in;
`else
  for (genvar bank = 0; bank < WIDE_BANKS; bank++) begin : taps
    assign sram_clk[bank] = bench.dut.row_memory.memories[bank].sram.clk;
    assign ce_in[bank] = bench.dut.row_memory.memories[bank].sram.ce_in;
    assign we_in[bank] = bench.dut.row_memory.memories[bank].sram.we_in;
    assign addr_in[bank] = bench.dut.row_memory.memories[bank].sram.addr_in;
    assign wd_in[bank] = bench.dut.row_memory.memories[bank].sram.wd_in;
  end
`endif

  wide_bank_clock_monitor #(.WIDE_BANKS(WIDE_BANKS)) monitor (
    .clk(bench.dut.clk), .watch(1'b1), .scan_en(bench.dut.scan_en), .sram_clk, .ce_in, .we_in);

  row_write_checker #(.WIDE_BANKS(WIDE_BANKS)) writes (
    .clk(bench.clk), .rst_n(bench.rst_n),
    .src_valid(bench.src_valid), .src_sop(bench.src_sop), .src_cfg(bench.src_cfg), .src_data(bench.src_data),
    .row_valid(bench.row_valid), .row_sop(bench.row_sop), .row_slice_start(bench.row_slice_start),
    .row_data(bench.row_data), .ce_in, .we_in, .addr_in, .wd_in);

  // The functional bench ends the run with $finish after its last cycle, so the verdict is given here.
  final begin
    int failures;
    failures = monitor.common_summary() + monitor.function_summary() + writes.summary();
    if (monitor.cycle != bench.length || bench.length == 0) begin
      $display("the gating monitor saw %0d cycles of a %0d-cycle case", monitor.cycle, bench.length);
      failures++;
    end
    if (bench.test_name == "bank" && writes.collisions == 0) begin
      $display("no write met a read of its bank in the bank case");
      failures++;
    end
    // The bank case meets on bank 1 only, so the rows case stands for bank 0.
    if (bench.test_name == "rows" && writes.bank_collisions[0] == 0) begin
      $display("no write met a read of bank 0 in the rows case");
      failures++;
    end
    if (bench.mismatches != 0 || bench.checked == 0) begin
      $display("the functional bench failed (%0d mismatches, %0d fields checked)", bench.mismatches, bench.checked);
      failures++;
    end
    if (failures != 0) begin
      $error("bank_gating_wide_tb: %0d failed checks", failures);
      $display("GATING FAIL");
    end else begin
      $display("GATING PASS");
    end
  end

endmodule

module bank_gating_wide_shift_tb;

  import mpp_pkg::*;

  localparam int WIDE_BANKS = 2;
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

  logic [WIDE_BANKS-1:0] sram_clk;
  logic [WIDE_BANKS-1:0] ce_in;
  logic [WIDE_BANKS-1:0] we_in;

`ifdef GATE_LEVEL
  // escaped names of the flat netlist
  assign sram_clk[0] = dut.\row_memory.memories[0].sram .clk;
  assign sram_clk[1] = dut.\row_memory.memories[1].sram .clk;

  assign ce_in[0] = dut.\row_memory.memories[0].sram .ce_in;
  assign ce_in[1] = dut.\row_memory.memories[1].sram .ce_in;

  assign we_in[0] = dut.\row_memory.memories[0].sram .we_in;
  assign we_in[1] = dut.\row_memory.memories[1].sram .we_in;
`else
  for (genvar bank = 0; bank < WIDE_BANKS; bank++) begin : taps
    assign sram_clk[bank] = dut.row_memory.memories[bank].sram.clk;
    assign ce_in[bank] = dut.row_memory.memories[bank].sram.ce_in;
    assign we_in[bank] = dut.row_memory.memories[bank].sram.we_in;
  end
`endif

  logic watch;

  wide_bank_clock_monitor #(.WIDE_BANKS(WIDE_BANKS)) monitor (.clk, .watch, .scan_en, .sram_clk, .ce_in, .we_in);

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
      $error("bank_gating_wide_shift_tb: %0d failed checks", failures);
      $display("GATING FAIL");
    end else begin
      $display("GATING PASS");
    end
  end

endmodule
