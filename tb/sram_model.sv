// ============================================================================
// sram_model.sv
// Two-port 512x32 SRAM model with injectable stuck bits
// ============================================================================

`timescale 1ns / 1ps

// Behaves as the kit's functional model of RM_IHPSG13_2P_512x32_c2_bm_bist.
// +sram_fault=KEY@NS,KEY@NS gives a cell stuck at 1 from time NS in every
// instance whose path, letters and digits only, contains KEY (for example
// glane2ulanebuffer). +sram_fault_address and +sram_fault_bit place it.

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] memory [0:511];
  logic [31:0] a_read;
  logic [31:0] b_read;

  // ==========================================================================
  // Fault selection
  // ==========================================================================
  bit          fault_here;
  realtime     fault_from;
  int          fault_address;
  int          fault_bit;

  function automatic string squeeze(string text);
    string result;
    byte   character;
    result = "";
    for (int index = 0; index < text.len(); index++) begin
      character = text[index];
      if (character >= "A" && character <= "Z") begin
        character = character + 8'd32;
      end
      if ((character >= "a" && character <= "z") || (character >= "0" && character <= "9")) begin
        result = {result, string'(character)};
      end
    end
    return result;
  endfunction

  function automatic bit contains(string text, string part);
    if (part.len() == 0 || part.len() > text.len()) begin
      return 0;
    end
    for (int index = 0; index + part.len() <= text.len(); index++) begin
      if (text.substr(index, index + part.len() - 1) == part) begin
        return 1;
      end
    end
    return 0;
  endfunction

  initial begin
    string keys;
    string path;
    string entry;
    string key;
    int    start;
    int    split;
    int    from_ns;
    fault_here    = 0;
    fault_from    = 0.0;
    fault_address = 77;
    fault_bit     = 13;
    void'($value$plusargs("sram_fault_address=%d", fault_address));
    void'($value$plusargs("sram_fault_bit=%d", fault_bit));
    if ($value$plusargs("sram_fault=%s", keys)) begin
      path  = squeeze($sformatf("%m"));
      start = 0;
      for (int index = 0; index <= keys.len(); index++) begin
        if (index == keys.len() || keys[index] == ",") begin
          entry   = keys.substr(start, index - 1);
          split   = entry.len();
          from_ns = 0;
          for (int position = 0; position < entry.len(); position++) begin
            if (entry[position] == "@") begin
              split   = position;
              from_ns = entry.substr(position + 1, entry.len() - 1).atoi();
            end
          end
          key = squeeze(entry.substr(0, split - 1));
          if (contains(path, key)) begin
            fault_here = 1;
            fault_from = from_ns;
          end
          start = index + 1;
        end
      end
      if (fault_here) begin
        $display("sram model: %m has bit %0d of word %0d stuck at 1 from %0.0f ns", fault_bit, fault_address, fault_from);
      end
    end
  end

  function automatic logic [31:0] stored(logic [8:0] address);
    logic [31:0] value;
    value = memory[address];
    if (fault_here && $realtime >= fault_from && int'(address) == fault_address) begin
      value[fault_bit] = 1'b1;
    end
    return value;
  endfunction

  // ==========================================================================
  // BIST multiplexers and ports
  // ==========================================================================
  logic        a_clk_mux;
  logic        a_men_mux;
  logic        a_wen_mux;
  logic        a_ren_mux;
  logic [8:0]  a_addr_mux;
  logic [31:0] a_din_mux;
  logic [31:0] a_bm_mux;
  logic        b_clk_mux;
  logic        b_men_mux;
  logic        b_wen_mux;
  logic        b_ren_mux;
  logic [8:0]  b_addr_mux;
  logic [31:0] b_din_mux;
  logic [31:0] b_bm_mux;

  assign a_clk_mux  = A_BIST_EN ? A_BIST_CLK  : A_CLK;
  assign a_men_mux  = A_BIST_EN ? A_BIST_MEN  : A_MEN;
  assign a_wen_mux  = A_BIST_EN ? A_BIST_WEN  : A_WEN;
  assign a_ren_mux  = A_BIST_EN ? A_BIST_REN  : A_REN;
  assign a_addr_mux = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_din_mux  = A_BIST_EN ? A_BIST_DIN  : A_DIN;
  assign a_bm_mux   = A_BIST_EN ? A_BIST_BM   : A_BM;
  assign b_clk_mux  = B_BIST_EN ? B_BIST_CLK  : B_CLK;
  assign b_men_mux  = B_BIST_EN ? B_BIST_MEN  : B_MEN;
  assign b_wen_mux  = B_BIST_EN ? B_BIST_WEN  : B_WEN;
  assign b_ren_mux  = B_BIST_EN ? B_BIST_REN  : B_REN;
  assign b_addr_mux = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_din_mux  = B_BIST_EN ? B_BIST_DIN  : B_DIN;
  assign b_bm_mux   = B_BIST_EN ? B_BIST_BM   : B_BM;

  always @(posedge a_clk_mux) begin
    if (a_men_mux && a_wen_mux) begin
      memory[a_addr_mux] <= (memory[a_addr_mux] & ~a_bm_mux) | (a_din_mux & a_bm_mux);
      if (a_ren_mux) begin
        a_read <= (memory[a_addr_mux] & ~a_bm_mux) | (a_din_mux & a_bm_mux);
      end
    end else if (a_men_mux && a_ren_mux) begin
      a_read <= stored(a_addr_mux);
    end
  end

  always @(posedge b_clk_mux) begin
    if (b_men_mux && b_wen_mux) begin
      memory[b_addr_mux] <= (memory[b_addr_mux] & ~b_bm_mux) | (b_din_mux & b_bm_mux);
      if (b_ren_mux) begin
        b_read <= (memory[b_addr_mux] & ~b_bm_mux) | (b_din_mux & b_bm_mux);
      end
    end else if (b_men_mux && b_ren_mux) begin
      b_read <= stored(b_addr_mux);
    end
  end

  assign A_DOUT = a_read;
  assign B_DOUT = b_read;

endmodule
