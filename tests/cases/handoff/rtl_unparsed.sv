// Chip top whose lane width is a parameter, beyond the port reader

module bologna #(
  parameter int WIDTH = 4
) (
  input  wire [WIDTH-1:0] lane0_data,
  input  wire             lane0_frame,
  output wire [15:0]      host_data
);
endmodule
