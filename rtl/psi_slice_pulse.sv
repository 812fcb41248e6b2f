// Pulse measurement stage

module psi_slice_pulse (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            polarity,

  // Stage 7
  input  logic            valid,
  input  logic            restart,
  input  logic            entry_state,
  input  logic            exit_state,
  input  logic            lost,
  input  logic [1:0]      lead_exists,
  input  logic [1:0]      trail_exists,
  input  logic [1:0][7:0] lead_offset,
  input  logic [1:0][7:0] trail_offset,
  input  logic [7:0]      peak_before_first,
  input  logic [7:0]      peak_before_second,
  input  logic [7:0]      peak_last,

  // Stage 8, pulses in sample order
  output logic            word_valid,
  output logic            word_lost,
  output logic [1:0]      pulse_valid,
  output logic [1:0][7:0] pulse_end,
  output logic [1:0][23:0] pulse_width,
  output logic [1:0]      pulse_width_sat,
  output logic [1:0][23:0] pulse_interval,
  output logic [1:0]      pulse_interval_sat,
  output logic [1:0]      pulse_no_prev,
  output logic [1:0][7:0] pulse_peak
);

  localparam logic [23:0] SATURATED = 24'hFFFFFF;

  // Inclusive prefix AND over an age, in five levels
  function automatic logic [16:0] prefix_and(input logic [16:0] value);
    logic [16:0] result;
    result = value;
    for (int step = 1; step < 17; step = step * 2) begin
      result = result & ((result << step) | 17'((1 << step) - 1));
    end
    return result;
  endfunction

  // Distance in sixteenths between two crossings that lie age words apart
  // Returns the saturation flag above the 24-bit value. The word count is one
  // less when the later crossing lies earlier in its word, and that count is
  // kept in a register beside the age, so only the offset subtraction and a
  // select remain here.
  function automatic logic [24:0] span(input logic [16:0] age, input logic [16:0] lower, input logic [7:0] to,
                                       input logic [7:0] from);
    logic [8:0]  delta;
    logic [16:0] words;
    delta = {1'b0, to} - {1'b0, from};
    words = delta[8] ? lower : age;
    return words[16] ? {1'b1, SATURATED} : {1'b0, words[15:0], delta[7:0]};
  endfunction

  // Count of words, saturating
  function automatic logic [16:0] age_step(input logic [16:0] age);
    logic [16:0] ones;
    ones = prefix_and(age);
    return ones[16] ? age : age ^ {ones[15:0], 1'b1};
  endfunction

  // Peak of two raw samples for the rule's polarity
  function automatic logic [7:0] extreme(input logic [7:0] a, input logic [7:0] b, input logic negative);
    if (negative ? (a < b) : (a > b)) begin
      return a;
    end
    return b;
  endfunction

  // Open pulse and previous pulse
  // Each age has a companion register that holds the age minus one, all
  // ones for age 0. A saturated age keeps bit 16 set in both.
  logic        open_lost;
  logic [7:0]  open_lead;
  logic [16:0] open_age;
  logic [16:0] open_lower;
  logic [7:0]  open_peak;
  logic [23:0] open_interval;
  logic        open_interval_sat;
  logic        open_no_prev;
  logic        previous_valid;
  logic [7:0]  previous_lead;
  logic [16:0] previous_age;
  logic [16:0] previous_lower;

  logic        carried_done;
  logic        reference_valid;
  logic [24:0] open_span;
  logic [24:0] previous_span;
  logic [24:0] first_interval;
  logic [23:0] first_interval_value;
  logic        first_interval_sat;
  logic [7:0]  lead_gap;
  logic [23:0] second_interval;
  logic [24:0] carried_width;
  logic [24:0] fresh_width;
  logic [24:0] first_width;
  logic [24:0] second_from_first;
  logic [24:0] second_from_second;
  logic [24:0] second_width;
  logic        first_pulse;
  logic        second_pulse;
  logic        continuing;
  logic [7:0]  run_first;

  // Measure the interval from both possible references
  // Both spans are formed in parallel and the carried pulse picks one late.
  assign carried_done         = entry_state & trail_exists[0] & ~open_lost;
  assign reference_valid      = carried_done | previous_valid;
  assign open_span            = span(open_age, open_lower, lead_offset[0], open_lead);
  assign previous_span        = span(previous_age, previous_lower, lead_offset[0], previous_lead);
  assign first_interval       = carried_done ? open_span : previous_span;
  assign first_interval_value = reference_valid ? first_interval[23:0] : SATURATED;
  assign first_interval_sat   = reference_valid & first_interval[24];
  assign lead_gap             = lead_offset[1] - lead_offset[0];
  assign second_interval      = {16'd0, lead_gap};

  // Measure the widths
  assign carried_width      = span(open_age, open_lower, trail_offset[0], open_lead);
  assign fresh_width        = span(17'd0, 17'h1FFFF, trail_offset[0], lead_offset[0]);
  assign first_width        = entry_state ? carried_width : fresh_width;
  assign second_from_first  = span(17'd0, 17'h1FFFF, trail_offset[1], lead_offset[0]);
  assign second_from_second = span(17'd0, 17'h1FFFF, trail_offset[1], lead_offset[1]);
  assign second_width       = entry_state ? second_from_first : second_from_second;

  // Find the pulses that end in this word
  assign first_pulse  = entry_state ? carried_done : lead_exists[0] & trail_exists[0];
  assign second_pulse = entry_state ? lead_exists[0] & trail_exists[1] : lead_exists[1] & trail_exists[1];
  assign continuing   = entry_state & ~trail_exists[0];
  assign run_first    = lead_exists[0] ? peak_before_first : peak_last;

  // Register stage 8
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid         <= 1'b0;
      word_lost          <= 1'b0;
      pulse_valid        <= '0;
      pulse_end          <= '0;
      pulse_width        <= '0;
      pulse_width_sat    <= '0;
      pulse_interval     <= '0;
      pulse_interval_sat <= '0;
      pulse_no_prev      <= '0;
      pulse_peak         <= '0;
    end else begin
      word_valid        <= valid;
      word_lost         <= valid & lost;
      pulse_valid[0]    <= valid & first_pulse;
      pulse_valid[1]    <= valid & second_pulse;
      pulse_end[0]      <= trail_offset[0];
      pulse_end[1]      <= trail_offset[1];
      pulse_width[0]    <= first_width[23:0];
      pulse_width[1]    <= second_width[23:0];
      pulse_width_sat   <= {second_width[24], first_width[24]};
      if (entry_state) begin
        pulse_interval[0]     <= open_interval;
        pulse_interval_sat[0] <= open_interval_sat;
        pulse_no_prev[0]      <= open_no_prev;
        pulse_interval[1]     <= first_interval_value;
        pulse_interval_sat[1] <= first_interval_sat;
        pulse_no_prev[1]      <= ~reference_valid;
        pulse_peak[0]         <= extreme(open_peak, run_first, polarity);
        pulse_peak[1]         <= lead_exists[1] ? peak_before_second : peak_last;
      end else begin
        pulse_interval[0]     <= first_interval_value;
        pulse_interval_sat[0] <= first_interval_sat;
        pulse_no_prev[0]      <= ~reference_valid;
        pulse_interval[1]     <= second_interval;
        pulse_interval_sat[1] <= 1'b0;
        pulse_no_prev[1]      <= 1'b0;
        pulse_peak[0]         <= lead_exists[1] ? peak_before_second : peak_last;
        pulse_peak[1]         <= peak_last;
      end
    end
  end

  // Update the open pulse
  // Ages advance in every cycle, because the clock count does.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_lost         <= 1'b0;
      open_lead         <= '0;
      open_age          <= '0;
      open_lower        <= '1;
      open_peak         <= '0;
      open_interval     <= '0;
      open_interval_sat <= 1'b0;
      open_no_prev      <= 1'b0;
    end else begin
      open_age   <= age_step(open_age);
      open_lower <= open_age;
      if (restart) begin
        open_lost <= 1'b0;
      end else if (valid & exit_state) begin
        if (lost) begin
          open_lost <= 1'b1;
        end else if (continuing) begin
          open_peak <= extreme(open_peak, peak_last, polarity);
        end else begin
          open_lost <= 1'b0;
          open_age   <= 17'd1;
          open_lower <= 17'd0;
          open_peak <= peak_last;
          if (lead_exists[1]) begin
            open_lead         <= lead_offset[1];
            open_interval     <= second_interval;
            open_interval_sat <= 1'b0;
            open_no_prev      <= 1'b0;
          end else begin
            open_lead         <= lead_offset[0];
            open_interval     <= first_interval_value;
            open_interval_sat <= first_interval_sat;
            open_no_prev      <= ~reference_valid;
          end
        end
      end
    end
  end

  // Update the previous pulse, the last one that ended with both crossings kept
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_valid <= 1'b0;
      previous_lead  <= '0;
      previous_age   <= '0;
      previous_lower <= '1;
    end else begin
      previous_age   <= age_step(previous_age);
      previous_lower <= previous_age;
      if (restart) begin
        previous_valid <= 1'b0;
      end else if (valid & second_pulse) begin
        previous_valid <= 1'b1;
        previous_lead  <= entry_state ? lead_offset[0] : lead_offset[1];
        previous_age   <= 17'd1;
        previous_lower <= 17'd0;
      end else if (valid & first_pulse) begin
        previous_valid <= 1'b1;
        if (entry_state) begin
          previous_lead  <= open_lead;
          previous_age   <= age_step(open_age);
          previous_lower <= open_age;
        end else begin
          previous_lead  <= lead_offset[0];
          previous_age   <= 17'd1;
          previous_lower <= 17'd0;
        end
      end
    end
  end

endmodule
