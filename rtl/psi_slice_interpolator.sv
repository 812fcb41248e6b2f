// Crossing interpolator

module psi_slice_interpolator #(
  parameter bit LEADING = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,

  // Stage 4
  input  logic [127:0] spine_data,
  input  logic [7:0]   spine_previous,
  input  logic         fresh,
  input  logic [3:0]   position,

  // Levels for y, which is x for a positive rule and 255 - x for a negative one
  input  logic         polarity,
  input  logic [7:0]   level_high,
  input  logic [7:0]   level_low,

  // Stage 7: crossing time within the word, 16 * k + q
  output logic [7:0]   offset
);

  // One restoring step, returns the quotient bit and the new remainder
  function automatic logic [8:0] divide_step(input logic [7:0] remainder, input logic [7:0] divisor);
    logic [8:0] doubled;
    logic [7:0] difference;
    doubled    = {remainder, 1'b0};
    difference = doubled[7:0] - divisor;
    if (doubled < {1'b0, divisor}) begin
      return doubled;
    end
    return {1'b1, difference[7:0]};
  endfunction

  logic [7:0]   invert;
  logic [7:0]   previous_sample;
  logic [135:0] before_word;
  logic [7:0]   sample_before;
  logic [7:0]   sample_after;
  logic [7:0]   numerator;
  logic [7:0]   denominator;
  logic [8:0]   step_1;
  logic [8:0]   step_2;
  logic [8:0]   step_3;
  logic         quotient_last;

  logic [7:0]   numerator_5;
  logic [7:0]   denominator_5;
  logic [3:0]   position_5;
  logic [7:0]   remainder_6;
  logic [7:0]   denominator_6;
  logic [1:0]   quotient_6;
  logic [3:0]   position_6;

  assign invert = {8{polarity}};

  // Select the two samples around the crossing
  // The first word after enable takes y = 0 as the sample before it.
  assign previous_sample = fresh ? invert : spine_previous;
  assign before_word     = {spine_data, previous_sample};
  assign sample_before   = before_word[8*position +: 8] ^ invert;
  assign sample_after    = spine_data[8*position +: 8] ^ invert;

  // Form numerator and denominator
  always_comb begin
    if (LEADING) begin
      numerator   = level_high - sample_before;
      denominator = sample_after - sample_before;
    end else begin
      numerator   = sample_before - level_low;
      denominator = sample_before - sample_after;
    end
  end

  // Register stage 5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      numerator_5   <= '0;
      denominator_5 <= '0;
      position_5    <= '0;
    end else begin
      numerator_5   <= numerator;
      denominator_5 <= denominator;
      position_5    <= position;
    end
  end

  // Divide for quotient bits 3 and 2
  assign step_1 = divide_step(numerator_5, denominator_5);
  assign step_2 = divide_step(step_1[7:0], denominator_5);

  // Register stage 6
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remainder_6   <= '0;
      denominator_6 <= '0;
      quotient_6    <= '0;
      position_6    <= '0;
    end else begin
      remainder_6   <= step_2[7:0];
      denominator_6 <= denominator_5;
      quotient_6    <= {step_1[8], step_2[8]};
      position_6    <= position_5;
    end
  end

  // Divide for quotient bits 1 and 0
  assign step_3 = divide_step(remainder_6, denominator_6);
  assign quotient_last = {step_3[7:0], 1'b0} >= {1'b0, denominator_6};

  // Register stage 7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
    end else begin
      offset <= {position_6, quotient_6, step_3[8], quotient_last};
    end
  end

endmodule
