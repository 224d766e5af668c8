module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] memory [0:255];

  initial begin
    for (int word = 0; word < 256; word++) begin
      memory[word] = '0;
    end
    rd_out = '0;
  end

  // the macro holds read data for one cycle only, so every cycle without a
  // read scrambles rd_out to expose a late use of the data
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {rd_out[248:0], rd_out[255:249]} ^ {2{128'h9e37_79b9_7f4a_7c15_f39c_c060_5ced_c834}};
    end
  end

endmodule
