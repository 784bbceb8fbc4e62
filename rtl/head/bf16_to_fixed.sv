module bf16_to_fixed (
  input  logic [15:0] weight,
  output logic [23:0] value
);

  logic        sign;
  logic [7:0]  exponent;
  logic [6:0]  fraction;
  logic [7:0]  distance;
  logic [23:0] shifted;

  assign sign = weight[15];
  assign exponent = weight[14:7];
  assign fraction = weight[6:0];

  // the hidden one lands on bit 23 at e = 126, one bit lower for each step down
  assign distance = 8'd126 - exponent;
  assign shifted = {1'b1, fraction, 16'd0} >> distance[4:0];

  always_comb begin
    if (sign || exponent == 8'd0)
      value = '0;
    else if (exponent == 8'd255)
      value = (fraction == 7'd0) ? '1 : '0;
    else if (exponent >= 8'd127)
      value = '1;
    else if (distance >= 8'd24)
      value = '0;
    else
      value = shifted;
  end

endmodule
