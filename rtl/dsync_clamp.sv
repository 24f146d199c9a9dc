// -----------------------------------------------------------------------------
// dsync_clamp.sv  Always-on output clamps for the switched domain
// -----------------------------------------------------------------------------
module dsync_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             pass,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    sg13g2_and2_1 u_and (
      .X (q[i]),
      .A (d[i]),
      .B (pass)
    );
  end

endmodule
