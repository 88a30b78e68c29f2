module plu_eco_and (
  input  logic a,
  output logic y
);

  // kept gate for the metal-only revision: the tie is rewired to new logic there
  logic tie;

  TIEHIx1_ASAP7_75t_L u_tie (
    .H (tie)
  );

  AND2x2_ASAP7_75t_L u_gate (
    .A (a),
    .B (tie),
    .Y (y)
  );

endmodule
