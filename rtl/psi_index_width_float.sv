// Width float converter

module psi_index_width_float (
  input  logic [23:0] width,
  output logic [13:0] code_min,
  output logic [13:0] code_max
);

  logic [3:0]  exponent;
  logic [23:0] shifted;
  logic [23:0] low_mask;
  logic        sticky;
  logic [10:0] rounded;

  // Take the exponent from the leading one above bit 9
  always_comb begin
    exponent = 4'd0;
    for (int position = 10; position < 24; position++) begin
      if (width[position]) begin
        exponent = 4'(position - 9);
      end
    end
  end

  // Truncate for the minimum
  assign shifted = width >> exponent;
  assign code_min = {exponent, shifted[9:0]};

  // Round up for the maximum and renormalize a carry out of the mantissa
  assign low_mask = ~(24'hFF_FFFF << exponent);
  assign sticky = |(width & low_mask);
  assign rounded = {1'b0, shifted[9:0]} + {10'd0, sticky};
  assign code_max = rounded[10] ? {exponent + 4'd1, 10'd512} : {exponent, rounded[9:0]};

endmodule
