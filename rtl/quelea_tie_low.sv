// Tie-low: the kit's tie cell, for a constant that must stay a net of its own
module quelea_tie_low (
  output logic low
);

  TIELOx1_ASAP7_75t_R u_tie (
    .L(low)
  );

endmodule
