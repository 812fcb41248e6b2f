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
  output logic [6:0]              insert_key,
  output logic [6:0]              borrow_key,
  input  logic [7:0]              spine_segment,

  // Memory side
  input  logic                    write_slot,
  input  logic                    acc_hold,
  output logic                    acc_valid,
  output logic [127:0]            acc_record,
  output logic [19:0]             acc_seq,
  output logic [19:0]             seq_next,
  output logic                    oldest_valid,
  output logic [7:0]              oldest_segment,
  output logic [7:0]              seg_tag_now,

  // East port
  output logic [127:0]            rec_data,
  output logic                    rec_valid,
  input  logic                    rec_ready
);

  localparam int INDEX_WIDTH = (RULES > 1) ? $clog2(RULES) : 1;

  logic [5:0]             tag_base;
  logic [5:0]             insert_tag;
  logic                   inserted;
  logic [RULES-1:0][6:0]  head_key;
  logic [RULES-1:0]       winner;
  logic [INDEX_WIDTH-1:0] winner_index;
  logic [127:0]           chosen;
  logic                   borrow;
  logic [43:0]            end_count;
  logic [7:0]             segment_delay;
  logic [127:0]           record;

  logic                   pick_valid;
  logic [INDEX_WIDTH-1:0] pick_rule;
  logic [127:0]           pick_record;
  logic                   load_pick;
  logic                   pick_clk;
  logic [19:0]            sequence_number;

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

  // Hand out order keys
  // Every cycle in which some slice inserts takes the next tag, and a pulse
  // gets twice the tag as its key. A pulse whose trailing crossing is sample 0
  // of its word ends in the clock count before, so it gets a key one lower, or
  // two lower to tie with the previous cycle's pulses. The queued keys then
  // span at most 4 * RULES, and a 7-bit difference orders any two of them.
  assign insert_tag = tag_base + 6'(inserted);
  assign insert_key = {insert_tag, 1'b0};
  assign borrow_key = insert_key - (inserted ? 7'd2 : 7'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_base <= '0;
      inserted <= 1'b0;
    end else begin
      tag_base <= insert_tag;
      inserted <= |queue_insert;
    end
  end

  // Find the oldest head, ties to the lower rule
  always_comb begin
    for (int rule = 0; rule < RULES; rule++) begin
      head_key[rule] = {head_entry[rule][127:125], head_entry[rule][111:108]};
    end
    winner = head_valid;
    for (int lower = 0; lower < RULES; lower++) begin
      for (int upper = lower + 1; upper < RULES; upper++) begin
        logic [6:0] difference;
        difference = head_key[upper] - head_key[lower];
        if (head_valid[upper] & difference[6]) begin
          winner[lower] = 1'b0;
        end
        if (head_valid[lower] & ~difference[6]) begin
          winner[upper] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    winner_index = '0;
    for (int rule = 0; rule < RULES; rule++) begin
      if (winner[rule]) begin
        winner_index = winner_index | INDEX_WIDTH'(rule);
      end
    end
  end

  // Build the record of the oldest head, still with the count of the word
  assign chosen = head_entry[winner_index];
  assign record = {3'b000, chosen[124:120], chosen[119:112], 4'(winner_index), chosen[107:0]};

  // Hold the picked pulse
  // The picked pulse stays at its queue head until it is accepted, so it
  // still holds one of its rule's two places.
  assign load_pick = ~pick_valid & (|head_valid);
  assign acc_valid = pick_valid & write_slot & ~acc_hold & fifo_room;

  psi_clock_gate u_pick_gate (
    .clk         (clk),
    .enable      (load_pick),
    .test_enable (scan_en),
    .gated_clk   (pick_clk)
  );

  always_ff @(posedge pick_clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_record <= '0;
      pick_rule   <= '0;
    end else begin
      pick_record <= record;
      pick_rule   <= winner_index;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid      <= 1'b0;
      sequence_number <= '0;
    end else begin
      if (acc_valid) begin
        pick_valid      <= 1'b0;
        sequence_number <= sequence_number + 20'd1;
      end else if (load_pick) begin
        pick_valid <= 1'b1;
      end
    end
  end

  always_comb begin
    head_pop = '0;
    head_pop[pick_rule] = acc_valid;
  end

  // Correct the end time of a crossing at sample 0
  // Sample 0 is the only position whose crossing time has 15 as sample index,
  // and its time lies in the previous clock count. The subtraction sits after
  // the pick register to keep it off the arbitration path.
  assign borrow     = pick_record[7:4] == 4'hF;
  assign end_count  = pick_record[51:8] - 44'(borrow);
  assign acc_record = {pick_record[127:52], end_count, pick_record[7:0]};
  assign acc_seq    = sequence_number;
  assign seq_next   = sequence_number;

  // Report the oldest pending pulse
  // A queued pulse can take two cycles to show at its head and shows here one
  // cycle later, so seg_tag_now trails the queue stage by two cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      oldest_valid   <= 1'b0;
      oldest_segment <= '0;
      segment_delay  <= '0;
      seg_tag_now    <= '0;
    end else begin
      oldest_valid   <= |head_valid;
      oldest_segment <= chosen[119:112];
      segment_delay  <= spine_segment;
      seg_tag_now    <= segment_delay;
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
