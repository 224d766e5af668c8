module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  // Faults planted by +sram_fault=KIND,N in the instance whose path contains memories[N]:
  //   stuck0  word 8'h13 bit 7 stuck at 0
  //   stuck1  word 8'h80 bit 131 stuck at 1
  //   norise  word 8'hc4 bit 66 never rises from 0 to 1
  //   couple  a rising write of bit 18 in word 8'h21 inverts bit 18 of word 8'h5a
  //   alias   address 8'h9b reads and writes word 8'h37
  //   upper   word 8'h6e bit 200 stuck at 1
  //   unused  word 8'hf0 bit 250 stuck at 0
  typedef enum int {NONE, STUCK0, STUCK1, NORISE, COUPLE, ALIAS} fault_kind_t;

  logic [255:0] memory [0:255];

  fault_kind_t fault_kind;
  logic [7:0] fault_word;
  logic [7:0] fault_other;
  int fault_bit;
  string fault_text;
  string fault_name;
  int fault_bank;

  function automatic bit parse_fault(input string text, output string kind, output int number);
    int comma;
    comma = -1;
    for (int index = 0; index < text.len(); index++) begin
      if (text[index] == ",") begin
        if (comma >= 0) return 1'b0;
        comma = index;
      end
    end
    if (comma < 1 || comma != text.len() - 2) return 1'b0;
    kind = text.substr(0, comma - 1);
    case (text[comma + 1])
      "0": number = 0;
      "1": number = 1;
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  initial begin
    for (int word = 0; word < 256; word++) begin
      memory[word] = '0;
    end
    rd_out = '0;

    fault_kind = NONE;
    fault_word = '0;
    fault_other = '0;
    fault_bit = 0;

    if ($value$plusargs("sram_fault=%s", fault_text)) begin
      if (!parse_fault(fault_text, fault_name, fault_bank)) begin
        $fatal(1, "fakeram7_256x256: +sram_fault=%s is not KIND,N with N 0 or 1", fault_text);
      end
      case (fault_name)
        "stuck0": begin fault_kind = STUCK0; fault_word = 8'h13; fault_bit = 7; end
        "stuck1": begin fault_kind = STUCK1; fault_word = 8'h80; fault_bit = 131; end
        "norise": begin fault_kind = NORISE; fault_word = 8'hc4; fault_bit = 66; end
        "couple": begin fault_kind = COUPLE; fault_word = 8'h21; fault_other = 8'h5a; fault_bit = 18; end
        "alias": begin fault_kind = ALIAS; fault_word = 8'h37; fault_other = 8'h9b; end
        "upper": begin fault_kind = STUCK1; fault_word = 8'h6e; fault_bit = 200; end
        "unused": begin fault_kind = STUCK0; fault_word = 8'hf0; fault_bit = 250; end
        default: $fatal(1, "fakeram7_256x256: unknown fault kind '%s' in +sram_fault=%s", fault_name,
                        fault_text);
      endcase

      // only the named instance keeps the fault
      if (!contains($sformatf("%m"), $sformatf("memories[%0d]", fault_bank))) begin
        fault_kind = NONE;
      end else begin
        case (fault_kind)
          COUPLE: $display("SRAM FAULT %s in %m: a rising write of bit %0d in word 0x%02h inverts it in word 0x%02h",
                           fault_name, fault_bit, fault_word, fault_other);
          ALIAS: $display("SRAM FAULT %s in %m: address 0x%02h reads and writes word 0x%02h", fault_name,
                          fault_other, fault_word);
          NORISE: $display("SRAM FAULT %s in %m: bit %0d of word 0x%02h cannot rise", fault_name, fault_bit,
                           fault_word);
          default: $display("SRAM FAULT %s in %m: bit %0d of word 0x%02h stuck at %0d", fault_name, fault_bit,
                            fault_word, fault_kind == STUCK1);
        endcase
      end
    end
  end

  function automatic bit contains(input string text, input string part);
    for (int index = 0; index + part.len() <= text.len(); index++) begin
      if (text.substr(index, index + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic logic [7:0] word_of(input logic [7:0] address);
    return (fault_kind == ALIAS && address == fault_other) ? fault_word : address;
  endfunction

  // a stuck cell shows its value on every read and keeps it on every write
  function automatic logic [255:0] stuck(input logic [7:0] word, input logic [255:0] data);
    logic [255:0] result;
    result = data;
    if (word == fault_word && fault_kind == STUCK0) result[fault_bit] = 1'b0;
    if (word == fault_word && fault_kind == STUCK1) result[fault_bit] = 1'b1;
    return result;
  endfunction

  // A cell that is not known to hold 1 counts as 0 for the rising faults, so a random or unknown start still
  // blocks or couples on the first write of a 1.
  function automatic logic [255:0] written(input logic [7:0] word, input logic [255:0] data);
    logic [255:0] result;
    result = stuck(word, data);
    if (fault_kind == NORISE && word == fault_word && memory[word][fault_bit] !== 1'b1) result[fault_bit] = 1'b0;
    return result;
  endfunction

  function automatic bit rising(input logic [7:0] word, input logic [255:0] data);
    return fault_kind == COUPLE && word == fault_word && memory[word][fault_bit] !== 1'b1
           && data[fault_bit] === 1'b1;
  endfunction

  // the macro holds read data for one cycle only, so every cycle without a
  // read scrambles rd_out to expose a late use of the data
  always @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[word_of(addr_in)] <= written(word_of(addr_in), wd_in);
      if (rising(word_of(addr_in), wd_in)) begin
        memory[fault_other][fault_bit] <= ~memory[fault_other][fault_bit];
      end
    end
    if (ce_in && !we_in) begin
      rd_out <= stuck(word_of(addr_in), memory[word_of(addr_in)]);
    end else begin
      rd_out <= {rd_out[248:0], rd_out[255:249]} ^ {2{128'h9e37_79b9_7f4a_7c15_f39c_c060_5ced_c834}};
    end
  end

endmodule
