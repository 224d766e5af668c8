module mpp_source_port
  import mpp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic src_valid,
  input  logic src_sop,
  input  logic src_cfg,
  input  logic src_slice_start,
  input  logic [BEAT_BITS-1:0] src_data,
  output logic [BEAT_BITS-1:0] beat_data,
  output logic [BLOCK_BEATS-1:0] slot_load,
  output logic block_start_now,
  output logic block_start,
  output logic block_first_line,
  output logic block_kill,
  output logic [COLUMN_BITS-1:0] read_column,
  output logic [LAMBDAS*LAMBDA_BITS-1:0] lambda_table,
  output logic [STEP_BITS-1:0] fallback_step,
  output logic [LIMIT_BITS-1:0] bit_limit,
  output logic [SLICE_COLUMN_BITS-1:0] slice_columns,
  output logic framing_error,
  output logic configuration_error
);

  logic input_clk;
  logic config_clk;
  logic column_clk;
  logic in_block;
  logic in_packet;
  logic block_started;
  logic [1:0] next_beat;
  logic [SPACING_BITS-1:0] since_start;
  logic configured;
  logic configuration_in_force;
  logic next_first_line;
  logic block_first;
  logic packet_first;
  logic block_next;
  logic packet_next;
  logic broken;
  logic stray;
  logic early;
  logic spacing_met;
  logic [12:0] slice_width;
  logic width_legal;
  logic packet_accept;
  logic [SLICE_COLUMN_BITS-1:0] following_column;
  logic line_wraps;

  // input register
  mpp_clock_gate input_gate (.clk, .enable(src_valid), .scan_en, .gated_clk(input_clk));

  always_ff @(posedge input_clk)
    beat_data <= src_data;

  // framing is decided on the pins so that md_error rises in the cycle after the beat
  assign block_first = src_valid & src_sop & ~src_cfg;
  assign packet_first = src_valid & src_sop & src_cfg;
  assign block_next = in_block & src_valid & ~src_sop & ~src_cfg;
  assign packet_next = in_packet & src_valid & ~src_sop & src_cfg;
  assign broken = (in_block | in_packet) & ~block_next & ~packet_next;
  assign stray = ~in_block & ~in_packet & src_valid & ~src_sop;

  // A block's first beat in the slot of a packet's second beat breaks the packet, which clears the
  // configuration, so that block already finds none in force.
  assign configuration_in_force = configured & ~in_packet;

  // block start and spacing
  assign spacing_met = (since_start == SPACING_BITS'(SPACING));
  assign early = block_first & configuration_in_force & ~spacing_met;
  assign block_start_now = block_first & configuration_in_force & spacing_met;

  // configuration packet
  assign slice_width = src_data[84:72];
  assign width_legal = (slice_width >= 13'd128) && (slice_width <= 13'd4096) && (slice_width[2:0] == 3'd0);
  assign packet_accept = packet_next & width_legal & rst_n;

  assign framing_error = broken | stray | early;
  assign configuration_error = (block_first & ~configuration_in_force) | (packet_next & ~width_legal);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_block <= 1'b0;
      in_packet <= 1'b0;
      block_started <= 1'b0;
      next_beat <= 2'd0;
    end else if (block_first) begin
      in_block <= 1'b1;
      in_packet <= 1'b0;
      block_started <= block_start_now;
      next_beat <= 2'd1;
    end else if (packet_first) begin
      in_block <= 1'b0;
      in_packet <= 1'b1;
      block_started <= 1'b0;
    end else if (block_next) begin
      in_block <= (next_beat != 2'd3);
      next_beat <= next_beat + 2'd1;
    end else begin
      in_block <= 1'b0;
      in_packet <= 1'b0;
      block_started <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      since_start <= SPACING_BITS'(SPACING);
      configured <= 1'b0;
      block_start <= 1'b0;
      block_kill <= 1'b0;
      slot_load <= '0;
    end else begin
      if (block_start_now)
        since_start <= SPACING_BITS'(1);
      else if (!spacing_met)
        since_start <= since_start + 1'b1;
      // a packet that is not taken, illegal or broken, leaves no configuration in force
      if (packet_accept)
        configured <= 1'b1;
      else if (in_packet)
        configured <= 1'b0;
      block_start <= block_start_now;
      block_kill <= in_block & block_started & broken;
      slot_load[0] <= block_start_now;
      for (int index = 1; index < BLOCK_BEATS; index++)
        slot_load[index] <= block_next & block_started & (next_beat == 2'(index));
    end
  end

  // read-side column and line, stepped by every block once configured
  assign following_column = {1'b0, read_column} + 1'b1;
  assign line_wraps = (following_column == slice_columns);

  mpp_clock_gate column_gate (.clk, .enable((block_first & configuration_in_force) | ~rst_n), .scan_en,
                              .gated_clk(column_clk));

  always_ff @(posedge column_clk) begin
    if (!rst_n) begin
      read_column <= '0;
      next_first_line <= 1'b1;
    end else begin
      if (src_slice_start) begin
        read_column <= COLUMN_BITS'(1);
        next_first_line <= 1'b1;
      end else begin
        read_column <= line_wraps ? '0 : following_column[COLUMN_BITS-1:0];
        next_first_line <= next_first_line & ~line_wraps;
      end
    end
  end

  always_ff @(posedge clk)
    if (block_start_now)
      block_first_line <= src_slice_start | next_first_line;

  // configuration registers, beat 0 from the input register and beat 1 from the pins
  mpp_clock_gate config_gate (.clk, .enable(packet_accept), .scan_en, .gated_clk(config_clk));

  always_ff @(posedge config_clk) begin
    lambda_table <= {src_data[71:0], beat_data};
    slice_columns <= src_data[84:75];
    fallback_step <= src_data[91:88];
    bit_limit <= src_data[105:96];
  end

endmodule
