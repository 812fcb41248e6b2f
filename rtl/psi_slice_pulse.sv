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
  // Returns the saturation flag above the 24-bit value. The age is lowered by
  // one when the later crossing lies earlier in its word, and the decrement
  // runs beside the offset subtraction.
  function automatic logic [24:0] span(input logic [16:0] age, input logic [7:0] to, input logic [7:0] from);
    logic [8:0]  delta;
    logic [16:0] lower;
    logic [16:0] words;
    logic        saturated;
    delta     = {1'b0, to} - {1'b0, from};
    lower     = age ^ {prefix_and(~age) << 1 | 17'd1};
    words     = delta[8] ? lower : age;
    saturated = (&age) | words[16];
    return saturated ? {1'b1, SATURATED} : {1'b0, words[15:0], delta[7:0]};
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
  logic        open_lost;
  logic [7:0]  open_lead;
  logic [16:0] open_age;
  logic [7:0]  open_peak;
  logic [23:0] open_interval;
  logic        open_interval_sat;
  logic        open_no_prev;
  logic        previous_valid;
  logic [7:0]  previous_lead;
  logic [16:0] previous_age;

  logic        carried_done;
  logic        reference_valid;
  logic [16:0] reference_age;
  logic [7:0]  reference_lead;
  logic [24:0] first_interval;
  logic [7:0]  lead_gap;
  logic [23:0] second_interval;
  logic [16:0] first_width_age;
  logic [7:0]  first_width_lead;
  logic [24:0] first_width;
  logic [7:0]  second_width_lead;
  logic [24:0] second_width;
  logic        first_pulse;
  logic        second_pulse;
  logic        continuing;
  logic [7:0]  run_first;

  // Choose the lead that the first kept leading crossing measures from
  assign carried_done    = entry_state & trail_exists[0] & ~open_lost;
  assign reference_valid = carried_done | previous_valid;
  assign reference_age   = carried_done ? open_age : previous_age;
  assign reference_lead  = carried_done ? open_lead : previous_lead;
  assign first_interval  = span(reference_age, lead_offset[0], reference_lead);
  assign lead_gap        = lead_offset[1] - lead_offset[0];
  assign second_interval = {16'd0, lead_gap};

  // Measure the widths
  assign first_width_age   = entry_state ? open_age : 17'd0;
  assign first_width_lead  = entry_state ? open_lead : lead_offset[0];
  assign first_width       = span(first_width_age, trail_offset[0], first_width_lead);
  assign second_width_lead = entry_state ? lead_offset[0] : lead_offset[1];
  assign second_width      = span(17'd0, trail_offset[1], second_width_lead);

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
        pulse_interval[1]     <= reference_valid ? first_interval[23:0] : SATURATED;
        pulse_interval_sat[1] <= reference_valid & first_interval[24];
        pulse_no_prev[1]      <= ~reference_valid;
        pulse_peak[0]         <= extreme(open_peak, run_first, polarity);
        pulse_peak[1]         <= lead_exists[1] ? peak_before_second : peak_last;
      end else begin
        pulse_interval[0]     <= reference_valid ? first_interval[23:0] : SATURATED;
        pulse_interval_sat[0] <= reference_valid & first_interval[24];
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
      open_peak         <= '0;
      open_interval     <= '0;
      open_interval_sat <= 1'b0;
      open_no_prev      <= 1'b0;
    end else begin
      open_age <= age_step(open_age);
      if (restart) begin
        open_lost <= 1'b0;
      end else if (valid & exit_state) begin
        if (lost) begin
          open_lost <= 1'b1;
        end else if (continuing) begin
          open_peak <= extreme(open_peak, peak_last, polarity);
        end else begin
          open_lost <= 1'b0;
          open_age  <= 17'd1;
          open_peak <= peak_last;
          if (lead_exists[1]) begin
            open_lead         <= lead_offset[1];
            open_interval     <= second_interval;
            open_interval_sat <= 1'b0;
            open_no_prev      <= 1'b0;
          end else begin
            open_lead         <= lead_offset[0];
            open_interval     <= reference_valid ? first_interval[23:0] : SATURATED;
            open_interval_sat <= reference_valid & first_interval[24];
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
    end else begin
      previous_age <= age_step(previous_age);
      if (restart) begin
        previous_valid <= 1'b0;
      end else if (valid & second_pulse) begin
        previous_valid <= 1'b1;
        previous_lead  <= entry_state ? lead_offset[0] : lead_offset[1];
        previous_age   <= 17'd1;
      end else if (valid & first_pulse) begin
        previous_valid <= 1'b1;
        if (entry_state) begin
          previous_lead <= open_lead;
          previous_age  <= age_step(open_age);
        end else begin
          previous_lead <= lead_offset[0];
          previous_age  <= 17'd1;
        end
      end
    end
  end

endmodule
