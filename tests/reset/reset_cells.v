// ============================================================================
// reset_cells.v
// Kit flip-flops with a small clock-to-output delay
// ============================================================================

`timescale 1ns / 1ps

// The netlist's flip-flops are renamed to these wrappers before compiling.
// Without any delay on Q, a flip-flop behind a longer branch of the clock
// tree takes the new value of a flip-flop that the edge reached first.

// Scan flip-flop with reset
module delayed_sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input  CLK;
  input  D;
  input  RESET_B;
  input  SCD;
  input  SCE;

  wire q_cell;

  sg13g2_sdfrbpq_1 u_cell (
    .Q       (q_cell),
    .CLK     (CLK),
    .D       (D),
    .RESET_B (RESET_B),
    .SCD     (SCD),
    .SCE     (SCE)
  );

  assign #0.1 Q = q_cell;
endmodule

module delayed_sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input  CLK;
  input  D;
  input  RESET_B;
  input  SCD;
  input  SCE;

  wire q_cell;

  sg13g2_sdfrbpq_2 u_cell (
    .Q       (q_cell),
    .CLK     (CLK),
    .D       (D),
    .RESET_B (RESET_B),
    .SCD     (SCD),
    .SCE     (SCE)
  );

  assign #0.1 Q = q_cell;
endmodule

// Plain flip-flop with reset
module delayed_sg13g2_dfrbpq_1 (Q, CLK, D, RESET_B);
  output Q;
  input  CLK;
  input  D;
  input  RESET_B;

  wire q_cell;

  sg13g2_dfrbpq_1 u_cell (
    .Q       (q_cell),
    .CLK     (CLK),
    .D       (D),
    .RESET_B (RESET_B)
  );

  assign #0.1 Q = q_cell;
endmodule

module delayed_sg13g2_dfrbpq_2 (Q, CLK, D, RESET_B);
  output Q;
  input  CLK;
  input  D;
  input  RESET_B;

  wire q_cell;

  sg13g2_dfrbpq_2 u_cell (
    .Q       (q_cell),
    .CLK     (CLK),
    .D       (D),
    .RESET_B (RESET_B)
  );

  assign #0.1 Q = q_cell;
endmodule
