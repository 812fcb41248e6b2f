// Sample input and slice spine

module psi_sample_in (
  input  logic         clk,
  input  logic         rst_n,

  // West port
  input  logic [127:0] smp_data,
  input  logic         smp_valid,
  input  logic         smp_seg,

  // Input register
  output logic [127:0] word_data,
  output logic         word_valid,
  output logic [43:0]  word_count,
  output logic [43:0]  count_now,
  output logic         write_slot,

  // Segment markers
  output logic         marker_valid,
  output logic [9:0]   marker_segment,
  output logic [43:0]  marker_count,
  output logic         marker_ignored,
  output logic [9:0]   segment_latest,

  // Delayed copies for the rule slices
  output logic [127:0] spine_early,
  output logic [7:0]   spine_previous,
  output logic [127:0] spine_peak,
  output logic [43:0]  spine_count,
  output logic [9:0]   spine_segment,

  // Pulse tags that fall 256 segments behind at this edge
  output logic         supersede_valid,
  output logic [7:0]   supersede_tag
);

  // Slice stage that reads the previous sample, and the stage that writes the queues
  localparam int INTERPOLATE_STAGE = 4;
  localparam int QUEUE_STAGE = 8;

  logic                word_seg;
  logic                count_started;
  logic                word_carry;
  logic                spine_carry;
  logic                marker_prior;
  logic [127:0]        data_stage [1:INTERPOLATE_STAGE];
  logic [INTERPOLATE_STAGE:1] valid_stage;
  logic [63:0]         data_stage_5;
  logic [31:0]         data_stage_6;
  logic [7:0]          previous_sample;
  logic [QUEUE_STAGE-1:1] marker_stage;

  // Register the word at the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_data  <= '0;
      word_valid <= 1'b0;
      word_seg   <= 1'b0;
    end else begin
      word_data  <= smp_data;
      word_valid <= smp_valid;
      word_seg   <= smp_seg;
    end
  end

  // Count clocks and toggle the slot phase
  // Both counts add in two halves. The upper half takes a carry registered one
  // edge ahead, when the lower half is one short of all ones, which keeps the
  // 22-bit AND out of the upper adder's path.
  // The first edge out of reset loads the first word, which must get count 0,
  // so the count holds for that one edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_started <= 1'b0;
      word_count    <= '0;
      word_carry    <= 1'b0;
      write_slot    <= 1'b1;
    end else begin
      count_started <= 1'b1;
      write_slot    <= ~write_slot;
      word_carry    <= count_started & (word_count[21:0] == 22'h3FFFFE);
      word_count    <= {word_count[43:22] + 22'(word_carry),
                        word_count[21:0] + 22'(count_started)};
    end
  end

  assign count_now = word_count;

  // Accept markers and number the segments
  assign marker_valid   = word_valid & word_seg & ~marker_prior;
  assign marker_ignored = word_valid & word_seg & marker_prior;
  assign marker_segment = segment_latest + 10'd1;
  assign marker_count   = word_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_prior   <= 1'b0;
      segment_latest <= '0;
    end else begin
      if (word_valid) begin
        marker_prior <= word_seg;
      end
      if (marker_valid) begin
        segment_latest <= marker_segment;
      end
    end
  end

  // Delay the word for the slices
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= INTERPOLATE_STAGE; stage++) begin
        data_stage[stage] <= '0;
      end
      valid_stage     <= '0;
      data_stage_5    <= '0;
      data_stage_6    <= '0;
      previous_sample <= '0;
    end else begin
      data_stage[1]  <= word_data;
      valid_stage[1] <= word_valid;
      for (int stage = 2; stage <= INTERPOLATE_STAGE; stage++) begin
        data_stage[stage]  <= data_stage[stage-1];
        valid_stage[stage] <= valid_stage[stage-1];
      end
      data_stage_5 <= data_stage[INTERPOLATE_STAGE][127:64];
      data_stage_6 <= data_stage_5[63:32];
      if (valid_stage[INTERPOLATE_STAGE]) begin
        previous_sample <= data_stage[INTERPOLATE_STAGE][127:120];
      end
    end
  end

  assign spine_early    = data_stage[INTERPOLATE_STAGE-1];
  assign spine_previous = previous_sample;

  // Take each group of four samples from the copy at the stage where the peak
  // chain reads it, stages 3 to 6
  assign spine_peak[31:0]   = data_stage[3][31:0];
  assign spine_peak[63:32]  = data_stage[4][63:32];
  assign spine_peak[95:64]  = data_stage_5[31:0];
  assign spine_peak[127:96] = data_stage_6;

  // Track count and segment of the word at the queue stage
  // The count runs QUEUE_STAGE behind word_count, so it starts from the
  // negative stage number and holds on the edge that loads the first word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spine_count   <= 44'd0 - 44'(QUEUE_STAGE);
      spine_carry   <= 1'b0;
      marker_stage  <= '0;
      spine_segment <= '0;
    end else begin
      spine_carry   <= count_started & (spine_count[21:0] == 22'h3FFFFE);
      spine_count   <= {spine_count[43:22] + 22'(spine_carry),
                        spine_count[21:0] + 22'(count_started)};
      marker_stage  <= {marker_stage[QUEUE_STAGE-2:1], marker_valid};
      if (marker_stage[QUEUE_STAGE-1]) begin
        spine_segment <= spine_segment + 10'd1;
      end
    end
  end

  // Mark the tag that the next queue-stage segment leaves 256 segments behind
  assign supersede_valid = marker_stage[QUEUE_STAGE-1];
  assign supersede_tag   = spine_segment[7:0] + 8'd1;

endmodule
