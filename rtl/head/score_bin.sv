module score_bin (
  input  logic [23:0] score,
  output logic [47:0] bin
);

  logic [23:0] leading;

  always_comb begin
    for (int p = 0; p < 24; p++)
      leading[p] = score[p] && (score >> (p + 1)) == 24'd0;
  end

  // bin 2 can never be hit, so from index 2 on, index j stands for bin j + 1
  assign bin[0] = score == 24'd0;
  assign bin[1] = leading[0];

  for (genvar p = 1; p < 24; p++) begin : g_octave
    assign bin[2 * p] = leading[p] && !score[p - 1];
    assign bin[2 * p + 1] = leading[p] && score[p - 1];
  end

endmodule
