// Record builder

module psi_record_builder #(
  parameter int RULES = psi_pkg::RULES
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Slice queues
  input  logic [RULES-1:0]        head_valid,
  input  logic [RULES-1:0][127:0] head_entry,
  output logic [RULES-1:0]        head_pop,
  input  logic [RULES-1:0]        queue_insert,
  output logic [5:0]              arrival_tag,
  input  logic [9:0]              spine_segment,
  input  logic                    supersede_valid,
  input  logic [7:0]              supersede_tag,

  // Memory side
  input  logic                    write_slot,
  input  logic                    acc_hold,
  output logic                    acc_valid,
  output logic [127:0]            acc_record,
  output logic [19:0]             acc_seq,
  output logic                    acc_superseded,
  output logic [19:0]             seq_next,
  output logic                    oldest_valid,
  output logic [7:0]              oldest_segment,
  output logic                    oldest_superseded,
  output logic [9:0]              seg_tag_now,

  // East port
  output logic [127:0]            rec_data,
  output logic                    rec_valid,
  input  logic                    rec_ready
);

  localparam int INDEX_WIDTH = (RULES > 1) ? $clog2(RULES) : 1;

  logic [5:0]             tag_base;
  logic                   inserted;
  logic [RULES-1:0][5:0]  head_tag;
  logic [RULES-1:0]       winner;
  logic [INDEX_WIDTH-1:0] winner_index;
  logic [127:0]           chosen;
  logic [RULES-1:0]       pop_winner;
  logic [INDEX_WIDTH-1:0] pop_index;
  logic [127:0]           popped;
  logic [127:0]           record;
  logic                   pick_empty_next;
  logic [RULES-1:0]       pop_next;

  logic                   pick_valid;
  logic [127:0]           pick_record;
  logic                   load_pick;
  logic                   pick_clk;
  logic [19:0]            sequence_number;
  logic                   pick_superseded;
  logic                   pick_passed;
  logic                   popped_passed;

  logic [1:0]             buffer_valid;
  logic [127:0]           buffer_data_0;
  logic [127:0]           buffer_data_1;
  logic [127:0]           buffer_next;
  logic                   buffer_head;
  logic                   buffer_tail;
  logic [1:0]             out_valid;
  logic [127:0]           out_data_0;
  logic [127:0]           out_data_1;
  logic                   out_write;
  logic                   out_read;
  logic                   fifo_room;
  logic                   move;
  logic [1:0]             buffer_load;
  logic [1:0]             out_load;
  logic [1:0]             buffer_clk;
  logic [1:0]             out_clk;
  logic                   transfer;

  // Tag the arrivals
  // Every cycle in which some slice inserts takes the next tag. A rule queues
  // at most two pulses and the oldest is always taken first, so the queued
  // tags span fewer than 2 * RULES values and a 6-bit difference orders any
  // two of them for up to 12 rules.
  assign arrival_tag = tag_base + 6'(inserted);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_base <= '0;
      inserted <= 1'b0;
    end else begin
      tag_base <= arrival_tag;
      inserted <= |queue_insert;
    end
  end

  // Find the oldest head, ties to the lower rule
  always_comb begin
    for (int rule = 0; rule < RULES; rule++) begin
      head_tag[rule] = {head_entry[rule][126:125], head_entry[rule][111:108]};
    end
    winner = head_valid;
    for (int lower = 0; lower < RULES; lower++) begin
      for (int upper = lower + 1; upper < RULES; upper++) begin
        logic [5:0] difference;
        difference = head_tag[upper] - head_tag[lower];
        if (head_valid[upper] & difference[5]) begin
          winner[lower] = 1'b0;
        end
        if (head_valid[lower] & ~difference[5]) begin
          winner[upper] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    winner_index = '0;
    pop_index    = '0;
    for (int rule = 0; rule < RULES; rule++) begin
      if (winner[rule]) begin
        winner_index = winner_index | INDEX_WIDTH'(rule);
      end
      if (head_pop[rule]) begin
        pop_index = pop_index | INDEX_WIDTH'(rule);
      end
    end
  end

  assign chosen = head_entry[winner_index];

  // Decide the pop one cycle ahead
  // The pop is a register, set when the pick register will be empty in the
  // next cycle. The oldest head of this cycle stays the oldest in the next
  // one, because an insert always carries a newer tag. After a pop the pick
  // register is full for at least one cycle, so a stale winner is never used.
  assign acc_valid       = pick_valid & write_slot & ~acc_hold & fifo_room;
  assign pick_empty_next = pick_valid ? acc_valid : ~load_pick;
  assign pop_next        = winner & {RULES{pick_empty_next}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_pop <= '0;
    end else begin
      head_pop <= pop_next;
    end
  end

  // Restore the rule field of the popped head
  assign load_pick = |head_pop;
  assign popped    = head_entry[pop_index];
  assign record    = {3'b000, popped[124:112], 4'(pop_index), popped[107:0]};

  // Take the popped head into the pick register
  // The register reloads in the cycle after the one that accepts its record,
  // which still fills it before the next write slot.
  psi_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (load_pick),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge pick_clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_record <= '0;
    end else begin
      pick_record <= record;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid      <= 1'b0;
      sequence_number <= '0;
    end else begin
      if (load_pick) begin
        pick_valid <= 1'b1;
      end else if (acc_valid) begin
        pick_valid <= 1'b0;
      end
      if (acc_valid) begin
        sequence_number <= sequence_number + 20'd1;
      end
    end
  end

  // Carry the superseded flag of the queue entry beside the record
  assign popped_passed = popped[127] | (supersede_valid & (popped[119:112] == supersede_tag));
  assign pick_passed   = pick_superseded | (supersede_valid & (pick_record[119:112] == supersede_tag));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_superseded <= 1'b0;
    end else begin
      pick_superseded <= load_pick ? popped_passed : pick_passed;
    end
  end

  assign acc_record     = pick_record;
  assign acc_superseded = pick_passed;
  assign acc_seq        = sequence_number;
  assign seq_next       = sequence_number;

  // Report the oldest pending pulse
  // Both outputs describe the cycle before, so seg_tag_now is the tag that
  // the queue stage gave one cycle earlier. Every pulse tagged before that is
  // then in a queue or in the pick register, where the oldest one is seen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_valid      <= 1'b0;
      oldest_segment    <= '0;
      oldest_superseded <= 1'b0;
      seg_tag_now       <= '0;
    end else begin
      oldest_valid      <= pick_valid | (|head_valid);
      oldest_segment    <= pick_valid ? pick_record[119:112] : chosen[119:112];
      oldest_superseded <= pick_valid ? pick_superseded : chosen[127];
      seg_tag_now       <= spine_segment;
    end
  end

  // Queue accepted records towards the east port
  // Two buffer places feed two output registers read alternately. Only the
  // read select and the two output valid bits see the raw rec_ready.
  assign fifo_room = ~(&buffer_valid & &out_valid);
  assign move      = buffer_valid[buffer_head] & ~out_valid[out_write];
  assign transfer  = rec_ready & out_valid[out_read];

  assign buffer_load = {acc_valid & buffer_tail, acc_valid & ~buffer_tail};
  assign out_load    = {move & out_write, move & ~out_write};
  assign buffer_next = buffer_head ? buffer_data_1 : buffer_data_0;

  psi_clock_gate u_buffer_gate_0 (
    .clk         (clk),
    .enable      (buffer_load[0]),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk[0])
  );

  psi_clock_gate u_buffer_gate_1 (
    .clk         (clk),
    .enable      (buffer_load[1]),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk[1])
  );

  psi_clock_gate u_out_gate_0 (
    .clk         (clk),
    .enable      (out_load[0]),
    .test_enable (scan_en),
    .gated_clk   (out_clk[0])
  );

  psi_clock_gate u_out_gate_1 (
    .clk         (clk),
    .enable      (out_load[1]),
    .test_enable (scan_en),
    .gated_clk   (out_clk[1])
  );

  always_ff @(posedge buffer_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      buffer_data_0 <= '0;
    end else begin
      buffer_data_0 <= acc_record;
    end
  end

  always_ff @(posedge buffer_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      buffer_data_1 <= '0;
    end else begin
      buffer_data_1 <= acc_record;
    end
  end

  always_ff @(posedge out_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      out_data_0 <= '0;
    end else begin
      out_data_0 <= buffer_next;
    end
  end

  always_ff @(posedge out_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      out_data_1 <= '0;
    end else begin
      out_data_1 <= buffer_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= '0;
      buffer_head  <= 1'b0;
      buffer_tail  <= 1'b0;
      out_write    <= 1'b0;
    end else begin
      buffer_valid <= (buffer_valid & ~(2'(move) << buffer_head)) | buffer_load;
      if (acc_valid) begin
        buffer_tail <= ~buffer_tail;
      end
      if (move) begin
        buffer_head <= ~buffer_head;
        out_write   <= ~out_write;
      end
    end
  end

  // Hand records to the east port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= '0;
      out_read  <= 1'b0;
    end else begin
      out_valid <= (out_valid & ~(2'(transfer) << out_read)) | out_load;
      if (transfer) begin
        out_read <= ~out_read;
      end
    end
  end

  assign rec_valid = out_valid[out_read];
  assign rec_data  = out_read ? out_data_1 : out_data_0;

endmodule
