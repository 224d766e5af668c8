// Row memory of the wide-word derivative: the committed row in two fakeram7_256x256 SRAMs in place of four
// fakeram_256x128. A word holds one block column's eight pixels in bits 239 to 0, and bits 255 to 240 are
// written as 0. Block column b sits in bank b[0] at address b >> 1. The ports are those of the four-bank
// module, so that the top instantiates either.
module mpp_row_memory
  import mpp_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic row_valid,
  input  logic row_sop,
  input  logic row_slice_start,
  input  logic [ROW_BEAT_BITS-1:0] row_data,
  input  logic [SLICE_COLUMN_BITS-1:0] slice_columns,
  input  logic read_enable,
  input  logic [COLUMN_BITS-1:0] read_column,
  output logic [2*WORD_PIXEL_BITS-1:0] read_pixels,
  output logic row_error
);

  // geometry of the wide SRAM
  localparam int WIDE_BANKS = 2;
  localparam int WIDE_WORD_BITS = 256;
  localparam int COLUMN_WORD_BITS = 2 * WORD_PIXEL_BITS;
  localparam int HELD_BEATS = BLOCK_BEATS - 1;

  logic row_clk;
  logic column_clk;
  logic buffer_clk;
  logic row_in_block;
  logic [1:0] row_next_beat;
  logic [COLUMN_BITS-1:0] row_column;
  logic [COLUMN_BITS-1:0] next_row_column;
  logic row_first;
  logic row_next;
  logic row_take;
  logic [SLICE_COLUMN_BITS-1:0] following_column;
  logic take_q;
  logic [1:0] beat_q;
  logic [COLUMN_BITS-1:0] column_q;
  logic [ROW_BEAT_BITS-1:0] row_word;
  logic [HELD_BEATS-1:0][ROW_BEAT_BITS-1:0] held_beat;
  logic write_now;
  logic buffer_valid;
  logic buffer_bank;
  logic [ADDRESS_BITS-1:0] buffer_address;
  logic [ROW_BEAT_BITS-1:0] buffer_beat;
  logic write_pending;
  logic pending_bank;
  logic [ADDRESS_BITS-1:0] pending_address;
  logic [COLUMN_WORD_BITS-1:0] pending_data;
  logic [WIDE_BANKS-1:0] read_bank;
  logic [WIDE_BANKS-1:0] write_bank_enable;
  logic write_blocked;
  logic read_bank_q;
  logic [WIDE_BANKS-1:0][WIDE_WORD_BITS-1:0] bank_data;
  logic unused_read_bits;

  // row-return framing on the pins, as in the four-bank module
  assign row_first = row_valid & row_sop;
  assign row_next = row_in_block & row_valid & ~row_sop;
  assign row_take = row_first | row_next;
  assign row_error = (row_in_block & ~row_next) | (~row_in_block & row_valid & ~row_sop);
  assign following_column = {1'b0, next_row_column} + 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_in_block <= 1'b0;
      row_next_beat <= 2'd0;
      take_q <= 1'b0;
    end else begin
      take_q <= row_take;
      if (row_first) begin
        row_in_block <= 1'b1;
        row_next_beat <= 2'd1;
      end else if (row_next) begin
        row_in_block <= (row_next_beat != 2'd3);
        row_next_beat <= row_next_beat + 2'd1;
      end else begin
        row_in_block <= 1'b0;
      end
    end
  end

  // write column counter, open in reset so that reset clears it
  mpp_clock_gate column_gate (.clk, .enable(row_first | ~rst_n), .scan_en, .gated_clk(column_clk));

  always_ff @(posedge column_clk) begin
    if (!rst_n) begin
      row_column <= '0;
      next_row_column <= '0;
    end else begin
      row_column <= row_slice_start ? '0 : next_row_column;
      if (row_slice_start)
        next_row_column <= COLUMN_BITS'(1);
      else if (following_column == slice_columns)
        next_row_column <= '0;
      else
        next_row_column <= following_column[COLUMN_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    beat_q <= row_first ? 2'd0 : row_next_beat;
    column_q <= row_first ? (row_slice_start ? '0 : next_row_column) : row_column;
  end

  // row-return register
  mpp_clock_gate row_gate (.clk, .enable(row_valid), .scan_en, .gated_clk(row_clk));

  always_ff @(posedge row_clk)
    row_word <= row_data;

  // The first three beats of a block column wait in registers of their own, each clocked only in the cycle
  // that takes its beat. The fourth beat goes from the row-return register into the word.
  for (genvar beat = 0; beat < HELD_BEATS; beat++) begin : held
    logic held_clk;

    mpp_clock_gate gate (.clk, .enable(take_q & (beat_q == 2'(beat))), .scan_en, .gated_clk(held_clk));

    always_ff @(posedge held_clk)
      held_beat[beat] <= row_word;
  end

  // one write for each block column, in the cycle after its fourth beat
  assign write_now = take_q & (beat_q == 2'd3);

  // A write to the bank that is being read waits one cycle. The held beats stay until the next block column's
  // first beat is taken, two cycles after its fourth beat at the earliest, so only the fourth beat, the bank
  // and the address are kept for it.
  assign write_pending = buffer_valid | write_now;
  assign pending_bank = buffer_valid ? buffer_bank : column_q[0];
  assign pending_address = buffer_valid ? buffer_address : column_q[COLUMN_BITS-1:1];
  assign pending_data = {buffer_valid ? buffer_beat : row_word, held_beat[2], held_beat[1], held_beat[0]};

  for (genvar bank = 0; bank < WIDE_BANKS; bank++) begin : banks
    assign read_bank[bank] = read_enable & (read_column[0] == 1'(bank));
    assign write_bank_enable[bank] = write_pending & (pending_bank == 1'(bank)) & ~read_bank[bank];
  end

  // the read goes ahead and the write waits one cycle
  assign write_blocked = write_pending & read_bank[pending_bank];

  always_ff @(posedge clk) begin
    if (!rst_n)
      buffer_valid <= 1'b0;
    else
      buffer_valid <= write_blocked;
  end

  mpp_clock_gate buffer_gate (.clk, .enable(write_blocked & ~buffer_valid), .scan_en, .gated_clk(buffer_clk));

  always_ff @(posedge buffer_clk) begin
    buffer_bank <= pending_bank;
    buffer_address <= pending_address;
    buffer_beat <= row_word;
  end

  // Each bank is clocked only in the cycles that access it. The macro draws its clock energy on every edge
  // of its clock pin, whatever its enable, and a bank is accessed in about one cycle of six.
  for (genvar bank = 0; bank < WIDE_BANKS; bank++) begin : memories
    logic access;
    logic bank_clk;

    assign access = read_bank[bank] | write_bank_enable[bank];

    mpp_clock_gate gate (.clk, .enable(access), .scan_en, .gated_clk(bank_clk));

    fakeram7_256x256 sram (
      .rd_out(bank_data[bank]),
      .addr_in(read_bank[bank] ? read_column[COLUMN_BITS-1:1] : pending_address),
      .we_in(write_bank_enable[bank]),
      .wd_in({{(WIDE_WORD_BITS - COLUMN_WORD_BITS){1'b0}}, pending_data}),
      .clk(bank_clk),
      .ce_in(access)
    );
  end

  // bank select in the cycle after the read
  always_ff @(posedge clk)
    if (read_enable)
      read_bank_q <= read_column[0];

  assign read_pixels = read_bank_q ? bank_data[1][COLUMN_WORD_BITS-1:0] : bank_data[0][COLUMN_WORD_BITS-1:0];

  assign unused_read_bits = ^{bank_data[1][WIDE_WORD_BITS-1:COLUMN_WORD_BITS],
                              bank_data[0][WIDE_WORD_BITS-1:COLUMN_WORD_BITS]};

endmodule
