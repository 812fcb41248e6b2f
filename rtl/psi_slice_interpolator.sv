// Crossing interpolator

module psi_slice_interpolator #(
  parameter bit LEADING = 1'b1
) (
  input  logic         clk,
  input  logic         rst_n,

  // Stage 3
  input  logic [127:0] spine_early,
  input  logic         fresh,
  input  logic [3:0]   position,

  // Stage 4
  input  logic [7:0]   spine_previous,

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
  logic [135:0] before_word;
  logic [7:0]   y_before_4;
  logic [7:0]   y_after_4;
  logic         word_start_4;
  logic         fresh_4;
  logic [3:0]   position_4;
  logic [7:0]   previous_sample;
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

  // Select the two samples around the crossing, stage 4
  // The word is read one stage early. The sample before position 0 belongs
  // to the previous valid word, which is only known at stage 4.
  assign before_word = {spine_early, 8'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_before_4   <= '0;
      y_after_4    <= '0;
      word_start_4 <= 1'b0;
      fresh_4      <= 1'b0;
      position_4   <= '0;
    end else begin
      y_before_4   <= before_word[8*position +: 8] ^ invert;
      y_after_4    <= spine_early[8*position +: 8] ^ invert;
      word_start_4 <= position == 4'd0;
      fresh_4      <= fresh;
      position_4   <= position;
    end
  end

  // Take y = 0 before the first word after enable
  assign previous_sample = fresh_4 ? 8'd0 : spine_previous ^ invert;
  assign sample_before   = word_start_4 ? previous_sample : y_before_4;
  assign sample_after    = y_after_4;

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
      position_5    <= position_4;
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
