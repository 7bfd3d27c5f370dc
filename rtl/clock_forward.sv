// Forwarded clock driver

module clock_forward (
  input  logic clk_in,
  output logic clk_out
);

  logic inverted;
  logic [1:0] delayed;

  // Invert, so that the forwarded rising edge falls inside the data eye
  sg13g2_inv_2 u_inv (
    .A (clk_in),
    .Y (inverted)
  );

  // Delay the edge by about 1.3 ns at the slow corner. The inverter sits on a
  // leaf of the out_clk tree like the output registers, and the output
  // registers and the pads both scale with the corner, so a fixed chain keeps
  // the window near the centre at the slow and the fast corner alike.
  sg13g2_dlygate4sd3_1 u_delay_0 (
    .A (inverted),
    .X (delayed[0])
  );

  sg13g2_dlygate4sd3_1 u_delay_1 (
    .A (delayed[0]),
    .X (delayed[1])
  );

  // Drive the pad
  sg13g2_buf_4 u_drive (
    .A (delayed[1]),
    .X (clk_out)
  );

endmodule
