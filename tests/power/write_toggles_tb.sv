// Toggles of the SRAM write data on the functional testbench, for the row memory's figures. Every bank's
// wd_in is the same net, so bank 0's pins stand for all of them.
module write_toggles_tb;

  dunoon_mpp_tb bench ();

  logic clk;
  logic [255:0] write_data;
  logic [255:0] last_data;
  longint toggles;
  longint writes;
  longint blocks;
  bit started;

  assign clk = bench.dut.clk;
  assign write_data = 256'(bench.dut.row_memory.memories[0].sram.wd_in);

  always @(posedge clk) begin
    if (started) begin
      toggles += $countones(write_data ^ last_data);
    end
    last_data <= write_data;
    started <= !$isunknown(write_data);
    writes += $countones(bench.dut.row_memory.write_bank_enable);
    blocks += bench.dut.row_memory.read_enable;
  end

  final begin
    $display("FIGURE write_data_toggles %0d", toggles);
    $display("FIGURE sram_writes %0d", writes);
    $display("FIGURE blocks %0d", blocks);
    $display("FIGURE write_data_toggles_per_block %0.1f", blocks ? real'(toggles) / blocks : 0.0);
  end

endmodule
