// Tie cell wrapper for a constant that a metal change can flip
module oxlip_tie #(
  parameter bit VALUE = 1'b0
)
(
  output logic value
);

  if (VALUE) begin : u_high
    TIEHIx1_ASAP7_75t_L u_cell (
      .H(value)
    );
  end else begin : u_low
    TIELOx1_ASAP7_75t_L u_cell (
      .L(value)
    );
  end

endmodule
