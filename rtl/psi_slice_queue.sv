// Pending pulse queue

module psi_slice_queue (
  input  logic             clk,
  input  logic             slice_clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Qualified pulses of the word at the queue stage, in sample order
  input  logic [1:0]       request,
  input  logic [1:0][127:0] candidate,
  input  logic             word_lost,
  output logic             queue_insert,

  // Record builder
  output logic             occupied,
  output logic             head_valid,
  output logic [127:0]     head_entry,
  input  logic             head_pop,

  // Segment lap
  input  logic             supersede_valid,
  input  logic [7:0]       supersede_tag,

  // Drop counter, saturating
  output logic [15:0]      drop_count
);

  // Flag positions in the entry, as in the record
  localparam int DROP_BIT = 120;
  localparam int LOST_BIT = 121;

  // Superseded flag in the spare top bit, and the segment tag
  localparam int SUPERSEDED_BIT = 127;
  localparam int SEGMENT_LSB = 112;

  logic [1:0]   count;
  logic [127:0] entry_0;
  logic [127:0] entry_1;
  logic         drop_pending;
  logic         lost_pending;

  logic         pop;
  logic [1:0]   remaining;
  logic [1:0]   space;
  logic         take_0;
  logic         take_1;
  logic         took;
  logic         drop_0;
  logic         drop_1;
  logic [1:0]   dropped;
  logic [127:0] flagged_0;
  logic [127:0] flagged_1;
  logic [127:0] first_new;
  logic         promote;
  logic         load_0;
  logic         load_1;
  logic [127:0] data_0;
  logic [127:0] data_1;
  logic         entry_clk_0;
  logic         entry_clk_1;
  logic [1:0]   dropped_last;
  logic [16:0]  drop_sum;
  logic         superseded_0;
  logic         superseded_1;
  logic         passed_0;
  logic         passed_1;

  // Count the free places before this cycle's pop
  // A place that the builder frees in this cycle is used from the next
  // cycle on, so the pop only steers the entry loads and never the take.
  assign pop       = head_pop & (count != 2'd0);
  assign remaining = count - 2'(pop);
  assign space     = 2'd2 - count;
  assign take_0    = request[0] & (space != 2'd0);
  assign take_1    = request[1] & (request[0] ? (space == 2'd2) : (space != 2'd0));
  assign took      = take_0 | take_1;
  assign drop_0    = request[0] & ~take_0;
  assign drop_1    = request[1] & ~take_1;
  assign dropped   = 2'(drop_0) + 2'(drop_1);

  // Flag the first pulse kept with what was dropped or lost before it
  always_comb begin
    flagged_0           = candidate[0];
    flagged_0[DROP_BIT] = candidate[0][DROP_BIT] | drop_pending;
    flagged_0[LOST_BIT] = candidate[0][LOST_BIT] | lost_pending;
    flagged_1           = candidate[1];
    flagged_1[DROP_BIT] = candidate[1][DROP_BIT] | drop_pending;
    flagged_1[LOST_BIT] = candidate[1][LOST_BIT] | lost_pending;
  end

  assign first_new = take_0 ? flagged_0 : flagged_1;

  // Load the entries
  assign promote = pop & (count == 2'd2);
  assign load_0  = promote | ((remaining == 2'd0) & took);
  assign load_1  = ((remaining == 2'd0) & take_0 & take_1) | ((remaining == 2'd1) & took);
  assign data_0  = promote ? entry_1 : first_new;
  assign data_1  = (remaining == 2'd0) ? candidate[1] : first_new;

  psi_clock_gate u_gate_0 (
    .clk         (clk),
    .enable      (load_0),
    .test_enable (scan_en),
    .gated_clk   (entry_clk_0)
  );

  psi_clock_gate u_gate_1 (
    .clk         (clk),
    .enable      (load_1),
    .test_enable (scan_en),
    .gated_clk   (entry_clk_1)
  );

  always_ff @(posedge entry_clk_0 or negedge rst_n) begin
    if (!rst_n) begin
      entry_0 <= '0;
    end else begin
      entry_0 <= data_0;
    end
  end

  always_ff @(posedge entry_clk_1 or negedge rst_n) begin
    if (!rst_n) begin
      entry_1 <= '0;
    end else begin
      entry_1 <= data_1;
    end
  end

  // Update occupancy, pending flags and drop counter
  // The counter adds the drops of the cycle before, to keep the take
  // decision off the increment.
  assign drop_sum = {1'b0, drop_count} + 17'(dropped_last);

  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      count        <= '0;
      drop_pending <= 1'b0;
      lost_pending <= 1'b0;
      dropped_last <= '0;
      drop_count   <= '0;
    end else begin
      count        <= remaining + 2'(take_0) + 2'(take_1);
      drop_pending <= (drop_pending & ~took) | (dropped != 2'd0);
      lost_pending <= (lost_pending & ~took) | word_lost;
      dropped_last <= dropped;
      drop_count   <= drop_sum[16] ? 16'hFFFF : drop_sum[15:0];
    end
  end

  // Flag entries whose segment falls 256 segments behind
  // The flags run on the free clock, because a lap can pass while the slice clock is stopped.
  // A new entry carries the current tag, which the lap of this edge never matches.
  assign passed_0 = superseded_0 | (supersede_valid & (entry_0[SEGMENT_LSB +: 8] == supersede_tag));
  assign passed_1 = superseded_1 | (supersede_valid & (entry_1[SEGMENT_LSB +: 8] == supersede_tag));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      superseded_0 <= 1'b0;
      superseded_1 <= 1'b0;
    end else begin
      superseded_0 <= load_0 ? (promote & passed_1) : passed_0;
      superseded_1 <= load_1 ? 1'b0 : passed_1;
    end
  end

  // Offer the head
  assign queue_insert = took;
  assign occupied     = count != 2'd0;
  assign head_valid   = occupied;

  always_comb begin
    head_entry                 = entry_0;
    head_entry[SUPERSEDED_BIT] = superseded_0;
  end

endmodule
