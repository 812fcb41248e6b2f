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

  // Four chain stages of two sample pairs each
  localparam int CHAIN = 4;

  // True when a is further from the idle level than b
  function automatic logic further(input logic [7:0] a, input logic [7:0] b, input logic negative);
    if (negative) begin
      return a < b;
    end
    return a > b;
  endfunction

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
    logic [7:0] running_next;
    logic [7:0] first_next;
    logic [7:0] second_next;

    // Track the running extreme, restarted at each kept leading crossing
    // The value before a restart is the extreme of the run that ended. A
    // leading crossing on the second sample of a pair leaves the first sample
    // inactive, so the value before either sample is the one before the pair,
    // and only one compare per pair lies on the chain.
    always_comb begin
      running_next = running[chain];
      first_next   = first[chain];
      second_next  = second[chain];
      for (int pair = 0; pair < 2; pair++) begin
        int          index;
        logic [7:0]  sample_a;
        logic [7:0]  sample_b;
        logic        active_a;
        logic        active_b;
        logic        first_a;
        logic        first_b;
        logic        second_a;
        logic        second_b;
        logic [7:0]  best;
        index    = 4 * chain + 2 * pair;
        sample_a = spine_peak[8*index +: 8];
        sample_b = spine_peak[8*index+8 +: 8];
        active_a = active_stage[chain][index];
        active_b = active_stage[chain][index+1];
        first_a  = exists_stage[chain][0] & (position_stage[chain][0] == 4'(index));
        first_b  = exists_stage[chain][0] & (position_stage[chain][0] == 4'(index + 1));
        second_a = exists_stage[chain][1] & (position_stage[chain][1] == 4'(index));
        second_b = exists_stage[chain][1] & (position_stage[chain][1] == 4'(index + 1));
        if (active_a & active_b) begin
          best = further(sample_b, sample_a, polarity) ? sample_b : sample_a;
        end else if (active_b) begin
          best = sample_b;
        end else begin
          best = sample_a;
        end
        if (first_a | first_b) begin
          first_next = running_next;
        end
        if (second_a | second_b) begin
          second_next = running_next;
        end
        if (first_b | second_b) begin
          running_next = sample_b;
        end else if (first_a | second_a) begin
          running_next = best;
        end else if ((active_a | active_b) & further(best, running_next, polarity)) begin
          running_next = best;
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
