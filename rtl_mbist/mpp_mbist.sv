// Memory test of the row memory's two SRAMs: March C- over every word and every bit, with a solid and a
// checkerboard background, both SRAMs side by side. Each read is compared in the cycle after it, against read
// data taken after the test bypass.
module mpp_mbist #(
  parameter int BANKS = 2,
  parameter int WORD_BITS = 256,
  parameter int ADDRESS_BITS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic mbist_start,
  input  logic [BANKS-1:0][WORD_BITS-1:0] read_data,
  output logic test_select,
  output logic test_access,
  output logic test_write,
  output logic [ADDRESS_BITS-1:0] test_address,
  output logic test_even,
  output logic test_odd,
  output logic mbist_done,
  output logic [BANKS-1:0] mbist_fail
);

  typedef enum logic [1:0] {IDLE, RUN, FLUSH, DONE} mbist_state_t;

  // march elements: 0 w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  mbist_state_t state;
  logic checkerboard;
  logic [2:0] element;
  logic write_phase;
  logic [ADDRESS_BITS-1:0] count;
  logic two_ops;
  logic op_read;
  logic op_write;
  logic invert;
  logic descending;
  logic compare_q;
  logic expect_even_q;
  logic expect_odd_q;
  logic [BANKS-1:0] mismatch;

  // operation of this cycle
  assign two_ops = (element != 3'd0) & (element != LAST_ELEMENT);
  assign op_write = (element == 3'd0) | (two_ops & write_phase);
  assign op_read = ~op_write;
  assign invert = op_write ? (element == 3'd1) | (element == 3'd3) : (element == 3'd2) | (element == 3'd4);
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign test_address = descending ? ~count : count;

  // the checkerboard sets the even bits of even words, and inverts on odd words
  assign test_even = invert ^ (checkerboard & ~test_address[0]);
  assign test_odd = invert ^ (checkerboard & test_address[0]);

  assign test_select = state != IDLE;
  assign test_access = state == RUN;
  assign test_write = test_access & op_write;
  assign mbist_done = state == DONE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else if (!mbist_start) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: state <= RUN;
        RUN: if (checkerboard && element == LAST_ELEMENT && &count) state <= FLUSH;
        FLUSH: state <= DONE;
        default: state <= DONE;
      endcase
    end
  end

  // step through addresses, elements and backgrounds
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      checkerboard <= 1'b0;
      element <= 3'd0;
      write_phase <= 1'b0;
      count <= '0;
    end else if (state == RUN) begin
      if (two_ops && !write_phase) begin
        write_phase <= 1'b1;
      end else begin
        write_phase <= 1'b0;
        count <= count + 1'b1;
        if (&count) begin
          element <= element == LAST_ELEMENT ? 3'd0 : element + 3'd1;
          if (element == LAST_ELEMENT)
            checkerboard <= 1'b1;
        end
      end
    end
  end

  // compare in the cycle after each read
  always_ff @(posedge clk) begin
    compare_q <= rst_n & test_access & op_read;
    expect_even_q <= test_even;
    expect_odd_q <= test_odd;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : compare
    assign mismatch[bank] = |(read_data[bank] ^ {(WORD_BITS / 2){expect_odd_q, expect_even_q}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      mbist_fail <= '0;
    else if (state == IDLE && mbist_start)
      mbist_fail <= '0;
    else if (compare_q)
      mbist_fail <= mbist_fail | mismatch;
  end

endmodule
