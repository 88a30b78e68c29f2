module plu_eco_or (
  input  logic a,
  output logic y
);

  // kept gate for the metal-only revision: the tie is rewired to new logic there
  logic tie;

  TIELOx1_ASAP7_75t_L u_tie (
    .L (tie)
  );

  OR2x2_ASAP7_75t_L u_gate (
    .A (a),
    .B (tie),
    .Y (y)
  );

endmodule
