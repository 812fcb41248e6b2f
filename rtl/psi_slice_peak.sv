// Pulse peak chain

module psi_slice_peak (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            polarity,

  // Stage 2
  input  logic [15:0]     active,
  input  logic [1:0][3:0] lead_position,
  input  logic [1:0]      lead_exists,

  // Samples 4j to 4j + 3 of the word at stage 3 + j
  input  logic [127:0]    spine_peak,

  // Stage 7, raw sample values
  output logic [7:0]      peak_before_first,
  output logic [7:0]      peak_before_second,
  output logic [7:0]      peak_last
);

  // Four chain stages of four samples each
  localparam int CHAIN = 4;

  // Values per chain stage, the running extreme and four samples
  localparam int VALUES = 5;

  logic [7:0]      running [0:CHAIN];
  logic [7:0]      first   [0:CHAIN];
  logic [7:0]      second  [0:CHAIN];
  logic [15:0]     active_stage   [0:CHAIN-1];
  logic [1:0][3:0] position_stage [0:CHAIN-1];
  logic [1:0]      exists_stage   [0:CHAIN-1];

  // Register stage 3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_stage[0]   <= '0;
      position_stage[0] <= '0;
      exists_stage[0]   <= '0;
    end else begin
      active_stage[0]   <= active;
      position_stage[0] <= lead_position;
      exists_stage[0]   <= lead_exists;
    end
  end

  // Start each word at the idle level
  assign running[0] = {8{polarity}};
  assign first[0]   = {8{polarity}};
  assign second[0]  = {8{polarity}};

  for (genvar chain = 0; chain < CHAIN; chain++) begin : gen_chain
    logic [VALUES-1:0][7:0] value;
    logic [VALUES-1:0][VALUES-1:0] beats;
    logic [3:0]             restart_first;
    logic [3:0]             restart_second;
    logic [VALUES-1:0]      running_mask;
    logic [VALUES-1:0]      first_mask;
    logic [VALUES-1:0]      second_mask;
    logic [VALUES-1:0]      running_win;
    logic [VALUES-1:0]      first_win;
    logic [VALUES-1:0]      second_win;
    logic [7:0]             running_next;
    logic [7:0]             first_next;
    logic [7:0]             second_next;

    // Compare every pair of values once
    // Index 0 is the running extreme, 1 to 4 the samples in order. The
    // polarity only inverts each compare result, so ties go to the lower
    // index for a positive rule and to the upper one for a negative rule.
    // Either way exactly one value of any set beats all the others.
    always_comb begin
      value[0] = running[chain];
      for (int sample = 0; sample < 4; sample++) begin
        value[sample+1] = spine_peak[8*(4*chain+sample) +: 8];
      end
      beats = '0;
      for (int lower = 0; lower < VALUES; lower++) begin
        for (int upper = lower + 1; upper < VALUES; upper++) begin
          beats[lower][upper] = polarity ^ (value[lower] >= value[upper]);
          beats[upper][lower] = ~beats[lower][upper];
        end
      end
    end

    // Mark the kept leading crossings of this stage
    always_comb begin
      for (int sample = 0; sample < 4; sample++) begin
        restart_first[sample]  = exists_stage[chain][0] & (position_stage[chain][0] == 4'(4 * chain + sample));
        restart_second[sample] = exists_stage[chain][1] & (position_stage[chain][1] == 4'(4 * chain + sample));
      end
    end

    // Select the values that each extreme runs over
    // The running extreme restarts at the last leading crossing. The value
    // captured at a crossing covers the run before it, which starts at the
    // first crossing when both fall in this stage.
    always_comb begin
      logic open_run;
      logic open_first;
      logic open_second;
      running_mask    = '0;
      first_mask      = '0;
      second_mask     = '0;
      running_mask[0] = ~(|restart_first) & ~(|restart_second);
      first_mask[0]   = 1'b1;
      second_mask[0]  = ~(|restart_first);
      open_run        = 1'b1;
      open_first      = 1'b1;
      open_second     = ~(|restart_first);
      for (int sample = 3; sample >= 0; sample--) begin
        if (open_run) begin
          running_mask[sample+1] = active_stage[chain][4*chain+sample] | restart_first[sample] | restart_second[sample];
        end
        if (restart_first[sample] | restart_second[sample]) begin
          open_run = 1'b0;
        end
      end
      for (int sample = 0; sample < 4; sample++) begin
        if (restart_first[sample]) begin
          open_first  = 1'b0;
          open_second = 1'b1;
        end
        if (restart_second[sample]) begin
          open_second = 1'b0;
        end
        if (open_first) begin
          first_mask[sample+1] = active_stage[chain][4*chain+sample];
        end
        if (open_second) begin
          second_mask[sample+1] = active_stage[chain][4*chain+sample] | restart_first[sample];
        end
      end
    end

    // Pick the extreme of each set
    always_comb begin
      for (int index = 0; index < VALUES; index++) begin
        running_win[index] = running_mask[index];
        first_win[index]   = first_mask[index];
        second_win[index]  = second_mask[index];
        for (int other = 0; other < VALUES; other++) begin
          if (other != index) begin
            running_win[index] = running_win[index] & (~running_mask[other] | beats[index][other]);
            first_win[index]   = first_win[index] & (~first_mask[other] | beats[index][other]);
            second_win[index]  = second_win[index] & (~second_mask[other] | beats[index][other]);
          end
        end
      end
      running_next = '0;
      first_next   = first[chain];
      second_next  = second[chain];
      if (|restart_first) begin
        first_next = '0;
      end
      if (|restart_second) begin
        second_next = '0;
      end
      for (int index = 0; index < VALUES; index++) begin
        running_next = running_next | (value[index] & {8{running_win[index]}});
        if (|restart_first) begin
          first_next = first_next | (value[index] & {8{first_win[index]}});
        end
        if (|restart_second) begin
          second_next = second_next | (value[index] & {8{second_win[index]}});
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        running[chain+1] <= '0;
        first[chain+1]   <= '0;
        second[chain+1]  <= '0;
      end else begin
        running[chain+1] <= running_next;
        first[chain+1]   <= first_next;
        second[chain+1]  <= second_next;
      end
    end

    if (chain < CHAIN - 1) begin : gen_carry
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          active_stage[chain+1]   <= '0;
          position_stage[chain+1] <= '0;
          exists_stage[chain+1]   <= '0;
        end else begin
          active_stage[chain+1]   <= active_stage[chain];
          position_stage[chain+1] <= position_stage[chain];
          exists_stage[chain+1]   <= exists_stage[chain];
        end
      end
    end
  end

  assign peak_before_first  = first[CHAIN];
  assign peak_before_second = second[CHAIN];
  assign peak_last          = running[CHAIN];

endmodule
