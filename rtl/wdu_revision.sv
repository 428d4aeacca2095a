module wdu_revision #(
  parameter logic [15:0] REVISION = 16'h0001
) (
  output logic [15:0] revision
);

  // one tie cell a bit, so that a metal change can set the field
  for (genvar i = 0; i < 16; i++) begin : g_bit
    if (REVISION[i]) begin : g_tie
      TIEHIx1_ASAP7_75t_L u_cell (
        .H (revision[i])
      );
    end else begin : g_tie
      TIELOx1_ASAP7_75t_L u_cell (
        .L (revision[i])
      );
    end
  end

endmodule
