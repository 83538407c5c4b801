module clock_nand2 (
  input  logic a,
  input  logic b,
  output logic y
);

  sky130_fd_sc_hd__nand2_4 u_cell (
    .A(a),
    .B(b),
    .Y(y)
  );

endmodule
