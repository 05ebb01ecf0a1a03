// ============================================================================
// shift_cells.v
// Cell models that the Liberty import leaves out
// ============================================================================

// Clock gate: the enable is latched while the clock is low
module sg13g2_lgcp_1 (CLK, GATE, GCLK);
  input  CLK;
  input  GATE;
  output GCLK;

  reg enable;

  always @(CLK or GATE) begin
    if (!CLK) begin
      enable = GATE;
    end
  end

  assign GCLK = CLK & enable;
endmodule

// Bond pad over each signal pad. Declared an input, since it only reads
// the pad's net here and an inout on an input port is refused.
module bondpad_70x70 (pad);
  input pad;
endmodule

// Pad ring corners and fillers
module sg13g2_Corner ();
endmodule

module sg13g2_Filler200 ();
endmodule

module sg13g2_Filler400 ();
endmodule

module sg13g2_Filler1000 ();
endmodule

module sg13g2_Filler2000 ();
endmodule

module sg13g2_Filler4000 ();
endmodule

module sg13g2_Filler10000 ();
endmodule
