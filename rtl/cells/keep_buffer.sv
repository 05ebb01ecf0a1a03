// ============================================================================
// keep_buffer.sv
// Buffer cell wrapper kept through synthesis
// ============================================================================

module keep_buffer (
  input  logic a,
  output logic y
);

  (* keep *)
  sg13g2_buf_1 u_cell (
    .A (a),
    .X (y)
  );

endmodule
