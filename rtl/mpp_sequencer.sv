module mpp_sequencer
  import mpp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic block_start_now,
  input  logic block_start,
  input  logic block_kill,
  output logic [STAGES+3:1] valid,
  output logic [STAGES+3:1][GROUP_BITS-1:0] group,
  output logic [TAPS:1] block_at,
  output logic md_sop
);

  localparam int KILL_STAGES = 4;

  logic [KILL_STAGES:1] tag;
  logic current_tag;
  logic [KILL_STAGES:1] killed;
  logic [TAPS:2] block_delay;

  // a broken block is found by its c4 at the latest, while its groups are still in l1 to l4
  for (genvar stage = 1; stage <= KILL_STAGES; stage++) begin : kills
    assign killed[stage] = block_kill & (tag[stage] == current_tag);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      current_tag <= 1'b0;
      md_sop <= 1'b0;
    end else begin
      valid[1] <= block_start_now | (valid[1] & ~killed[1] & (group[1] != GROUP_BITS'(GROUPS - 1)));
      for (int stage = 2; stage <= KILL_STAGES + 1; stage++)
        valid[stage] <= valid[stage - 1] & ~killed[stage - 1];
      for (int stage = KILL_STAGES + 2; stage <= STAGES + 3; stage++)
        valid[stage] <= valid[stage - 1];
      if (block_start_now)
        current_tag <= ~current_tag;
      md_sop <= valid[STAGES] & (group[STAGES] == '0);
    end
  end

  always_ff @(posedge clk) begin
    group[1] <= block_start_now ? '0 : group[1] + 1'b1;
    tag[1] <= block_start_now ? ~current_tag : tag[1];
    for (int stage = 2; stage <= STAGES + 3; stage++)
      group[stage] <= group[stage - 1];
    for (int stage = 2; stage <= KILL_STAGES; stage++)
      tag[stage] <= tag[stage - 1];
  end

  // block_at[k] is high in c(k) of every block that started
  always_ff @(posedge clk) begin
    if (!rst_n)
      block_delay <= '0;
    else
      block_delay <= block_at[TAPS-1:1];
  end

  assign block_at = {block_delay, block_start};

endmodule
