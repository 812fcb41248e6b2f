// Hysteresis qualifier and crossing finder

module psi_slice_qualifier (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            rule_enable,

  // Input register word
  input  logic [127:0]    word_data,
  input  logic            word_valid,

  // Levels as raw-sample thresholds
  input  logic            polarity,
  input  logic [8:0]      set_level,
  input  logic [8:0]      clear_level,

  // Stage 2
  output logic            enabled,
  output logic            valid,
  output logic            restart,
  output logic            fresh,
  output logic            entry_state,
  output logic            exit_state,
  output logic            lost,
  output logic [15:0]     active,
  output logic [1:0][3:0] lead_position,
  output logic [1:0]      lead_exists,
  output logic [1:0][3:0] trail_position,
  output logic [1:0]      trail_exists,
  output logic            busy
);

  // Inclusive prefix OR in four levels
  function automatic logic [15:0] prefix_or(input logic [15:0] value);
    logic [15:0] result;
    result = value;
    for (int step = 1; step < 16; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  // Index of a one-hot vector
  function automatic logic [3:0] encode(input logic [15:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int k = 0; k < 16; k++) begin
      if (onehot[k]) begin
        index = index | 4'(k);
      end
    end
    return index;
  endfunction

  logic [15:0] set_sample;
  logic [15:0] clear_sample;
  logic [15:0] generate_state;
  logic [15:0] propagate_state;
  logic [15:0] state;
  logic        last_state;
  logic        seen_word;

  logic        valid_1;
  logic        restart_1;
  logic        fresh_1;
  logic        entry_1;
  logic [15:0] state_1;

  logic [15:0] change;
  logic [15:0] rise;
  logic [15:0] fall;
  logic [15:0] first_rise;
  logic [15:0] later_rise;
  logic [15:0] second_rise;
  logic [15:0] extra_rise;
  logic [15:0] first_fall;
  logic [15:0] later_fall;
  logic [15:0] after_second_fall;
  logic [15:0] second_fall;
  logic [15:0] extra_fall;

  // Compare each sample with the levels
  // A negative rule sets below lo + 1 and clears from hi + 1 up, so both
  // compares stay x >= threshold and the polarity only inverts the result.
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      set_sample[k]   = polarity ^ ({1'b0, word_data[8*k +: 8]} >= set_level);
      clear_sample[k] = ~polarity ^ ({1'b0, word_data[8*k +: 8]} >= clear_level);
    end
  end

  // Resolve the hysteresis state of every sample
  always_comb begin
    generate_state  = set_sample;
    propagate_state = ~set_sample & ~clear_sample;
    for (int step = 1; step < 16; step = step * 2) begin
      generate_state  = generate_state | (propagate_state & (generate_state << step));
      propagate_state = propagate_state & ((propagate_state << step) | 16'((1 << step) - 1));
    end
    state = generate_state | (propagate_state & {16{last_state}});
  end

  // Register stage 1
  // A disabled rule sees no words and restarts inactive with no previous sample.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enabled    <= 1'b0;
      last_state <= 1'b0;
      seen_word  <= 1'b0;
      valid_1    <= 1'b0;
      restart_1  <= 1'b0;
      fresh_1    <= 1'b0;
      entry_1    <= 1'b0;
      state_1    <= '0;
    end else begin
      enabled   <= rule_enable;
      restart_1 <= rule_enable & ~enabled;
      valid_1   <= word_valid & enabled;
      fresh_1   <= ~seen_word;
      entry_1   <= last_state;
      state_1   <= state;
      if (!enabled) begin
        last_state <= 1'b0;
        seen_word  <= 1'b0;
      end else if (word_valid) begin
        last_state <= state[15];
        seen_word  <= 1'b1;
      end
    end
  end

  // Find the kept crossings
  // Only the first two rises and falls are kept. A word that starts inactive
  // has no pulse to record after its second fall, so those samples are masked
  // out of the peak chain. A word that starts active can only lose its last
  // pulse, whose peak is never used.
  assign change      = state_1 ^ {state_1[14:0], entry_1};
  assign rise        = change & state_1;
  assign fall        = change & ~state_1;
  assign first_rise  = rise & ~(prefix_or(rise) << 1);
  assign later_rise  = rise & ~first_rise;
  assign second_rise = later_rise & ~(prefix_or(later_rise) << 1);
  assign extra_rise  = later_rise & ~second_rise;
  assign first_fall  = fall & ~(prefix_or(fall) << 1);
  assign later_fall  = fall & ~first_fall;
  assign after_second_fall = prefix_or(later_fall);
  assign second_fall = later_fall & ~(after_second_fall << 1);
  assign extra_fall  = later_fall & ~second_fall;

  // Register stage 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid          <= 1'b0;
      restart        <= 1'b0;
      fresh          <= 1'b0;
      entry_state    <= 1'b0;
      exit_state     <= 1'b0;
      lost           <= 1'b0;
      active         <= '0;
      lead_position  <= '0;
      lead_exists    <= '0;
      trail_position <= '0;
      trail_exists   <= '0;
    end else begin
      valid             <= valid_1;
      restart           <= restart_1;
      fresh             <= fresh_1;
      entry_state       <= entry_1;
      exit_state        <= state_1[15];
      lost              <= |(extra_rise | extra_fall);
      active            <= entry_1 ? state_1 : state_1 & ~after_second_fall;
      lead_position[0]  <= encode(first_rise);
      lead_position[1]  <= encode(second_rise);
      lead_exists[0]    <= |first_rise;
      lead_exists[1]    <= |second_rise;
      trail_position[0] <= encode(first_fall);
      trail_position[1] <= encode(second_fall);
      trail_exists[0]   <= |first_fall;
      trail_exists[1]   <= |second_fall;
    end
  end

  assign busy = valid_1 | restart_1 | valid | restart;

endmodule
