// Query engine

module psi_query_engine (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_slot,
  input  logic         query_start,
  input  logic [1:0]   query_zoom,
  input  logic [51:0]  query_window_start,
  input  logic [51:0]  query_window_end,
  input  logic         query_abort,
  input  logic         query_flush,
  input  logic         segment_read,
  input  logic [7:0]   segment_number,
  input  logic [19:0]  seq_next,
  input  logic         index_armed,
  input  logic [43:0]  arm_count,
  input  logic [4:0]   arm_shift,
  input  logic [63:0]  node_word,
  input  logic         node_nonempty,
  output logic [2:0]   walk_read_full,
  output logic [2:0]   walk_read_empty,
  output logic         walk_child_pick,
  output logic [1:0]   walk_child_level,
  output logic [9:0]   walk_child_index,
  output logic [1:0]   walk_succ_level,
  output logic [9:0]   walk_succ_index,
  output logic         node_load,
  output logic [1:0]   node_level,
  output logic [9:0]   node_index,
  output logic         rd_issue,
  output logic [9:0]   rd_seq,
  output logic         rd_advance,
  input  logic [127:0] rd_data,
  input  logic [44:0]  rd_offset,
  output logic         header_read,
  output logic [7:0]   header_segment,
  input  logic [95:0]  header_data,
  output logic         rsp_valid,
  output logic [31:0]  rsp_data,
  output logic         rsp_last,
  input  logic         rsp_ready,
  output logic         query_busy
);

  typedef enum logic [3:0] {
    IDLE,
    SETUP_START,
    SETUP_END,
    SETUP_HIGH,
    ALIGN,
    WALK,
    FINISH,
    HEADER_ISSUE,
    HEADER_LATCH,
    HEADER_LOAD,
    HEADER_SEND
  } state_t;

  localparam logic [3:0] TYPE_TRAILER = 4'h8;
  localparam logic [3:0] TYPE_HEADER = 4'hC;
  localparam logic [3:0] TYPE_NODE = 4'hD;
  localparam logic [3:0] TYPE_RECORD = 4'hE;
  localparam logic [3:0] TYPE_OFFCHIP = 4'h7;

  logic         query_clk;
  logic         query_clock_enable;
  logic         record_clk;
  logic         record_clock_enable;
  logic         setup_clk;
  logic         setup_clock_enable;
  logic         leaf_clk;
  logic         leaf_clock_enable;
  logic         candidate_clk;
  logic         candidate_clock_enable;
  logic         tag_clk;
  logic         tag_clock_enable;
  logic         aux_clk;
  logic         aux_clock_enable;
  logic         count_clk;
  logic         count_clock_enable;
  logic         latch_edge;
  logic         load_offchip;
  logic         load_node_row;

  state_t       state;
  logic [1:0]   zoom;
  logic [1:0]   target_level;
  logic [51:0]  window_start;
  logic [51:0]  window_end;
  logic         aborting;
  logic [1:0]   status;

  // Window to leaf bounds
  logic [43:0]  unit_value;
  logic         unit_extra;
  logic [45:0]  unit_wide;
  logic [44:0]  unit_difference;
  logic         unit_borrow;
  logic [43:0]  unit_scaled;
  logic         unit_beyond;
  logic [43:0]  record_scaled;
  logic [9:0]   leaf_low;
  logic [9:0]   leaf_high;
  logic         low_beyond;
  logic         high_none;

  // Walk position and candidates
  logic         run;
  logic         active;
  logic         walk_done;
  logic         fresh;
  logic [1:0]   x_level;
  logic [9:0]   x_index;
  logic [9:0]   low_here;
  logic [9:0]   low_below;
  logic [9:0]   high_here;
  logic [1:0]   child_level;
  logic [9:0]   child_index;
  logic [1:0]   succ_level;
  logic [9:0]   succ_index;
  logic         succ_done;
  logic         descend;
  logic [1:0]   next_child_level;
  logic [9:0]   next_child_index;
  logic [1:0]   next_succ_level;
  logic [9:0]   next_succ_index;
  logic         next_succ_done;
  logic         take_child;
  logic         enter_leaf;
  logic         node_row;
  logic         go_next;
  logic         node_read;
  logic         finish_walk;
  logic         record_read;
  logic         walk_read;
  logic [1:0]   walk_level;
  logic [9:0]   walk_index;
  logic         walk_base;
  logic         full_child;
  logic         full_leaf;
  logic         full_next;
  logic         empty_next;
  logic [2:0]   child_select;
  logic [2:0]   succ_select;
  logic         step_valid;
  logic         step_node;
  logic         step_record;
  logic [2:0]   step_add;

  // Record reads
  logic         mode_record;
  logic [14:0]  records_left;
  logic         first_select;
  logic [19:0]  read_seq_reg;
  logic [19:0]  read_seq;
  logic [19:0]  seq_age;
  logic         latch_on_chip;
  logic         read_last;
  logic [9:0]   leaf_index;
  logic [19:0]  leaf_first;
  logic [14:0]  leaf_count;
  logic [2:0]   cycle_stamp;
  logic [2:0]   address_stamp;

  // Tags of the reads between the latch and the record register
  logic         tag1_valid;
  logic         tag1_on_chip;
  logic         tag1_last;
  logic [2:0]   tag1_stamp;
  logic         tag2_valid;
  logic         tag2_on_chip;
  logic         tag2_last;
  logic [2:0]   tag2_stamp;

  // Record register and checks
  logic [127:0] record;
  logic         record_valid;
  logic [19:0]  record_seq;
  logic         record_leaf_start;
  logic         record_on_chip;
  logic         record_in_span;
  logic         record_in_window;
  logic         record_last;
  logic [2:0]   record_latency;
  logic         in_span;
  logic         in_window;
  logic         record_row;
  logic         record_off;
  logic [15:0]  leaf_off;
  logic [15:0]  leaf_off_sum;
  logic         pipeline_empty;

  // Rows and output
  logic         record_pending;
  logic         aux_pending;
  logic         header_pending;
  logic         trailer_pending;
  logic         next_record_pending;
  logic         next_aux_pending;
  logic         aux_offchip;
  logic [11:0]  aux_arg;
  logic [63:0]  aux_word;
  logic [2:0]   word_count;
  logic         out_free;
  logic         start_allowed;
  logic         send;
  logic [31:0]  send_word;
  logic [31:0]  header_word;
  logic [31:0]  trailer_word;
  logic         from_record;
  logic         from_aux;
  logic         shift_record;
  logic         shift_aux;
  logic         data_clk;
  logic         data_clock_enable;
  logic         send_last;
  logic         send_final;
  logic         record_done;
  logic         aux_done;
  logic         header_done;
  logic         trailer_done;

  // Trailer counters
  logic [10:0]  node_reads;
  logic [24:0]  record_reads;
  logic [1:0]   step_cycles;
  logic [26:0]  walk_cycles;
  logic [15:0]  off_total;
  logic [2:0]   latency_max;

  // Stop the clock between commands
  assign query_clock_enable = state != IDLE || rsp_valid || query_start || segment_read || query_flush;

  psi_clock_gate u_query_gate (
    .clk         (clk),
    .enable      (query_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (query_clk)
  );

  assign active = state == WALK && run;
  assign target_level = zoom == 2'd0 ? 2'd0 : zoom - 2'd1;

  // Subtract the arm count from a window bound, one bound per setup cycle
  assign unit_value = state == SETUP_START ? window_start[51:8] : window_end[51:8];
  assign unit_extra = state != SETUP_START && window_end[7:0] == 8'd0;

  // Fold the extra borrow into one subtractor through a guard bit
  assign unit_wide = {1'b0, unit_value, 1'b0} - {1'b0, arm_count, unit_extra};

  // Scale the registered difference in the following cycle
  assign unit_borrow = unit_difference[44];
  assign unit_scaled = unit_difference[43:0] >> arm_shift;
  assign unit_beyond = |unit_scaled[43:10];

  // Candidates of the node just read
  always_comb begin
    case (x_level)
      2'd0: begin
        low_here = leaf_low;
        high_here = leaf_high;
      end
      2'd1: begin
        low_here = {3'd0, leaf_low[9:3]};
        high_here = {3'd0, leaf_high[9:3]};
      end
      default: begin
        low_here = {6'd0, leaf_low[9:6]};
        high_here = {6'd0, leaf_high[9:6]};
      end
    endcase
  end

  assign low_below = x_level == 2'd2 ? {3'd0, leaf_low[9:3]} : leaf_low;
  assign next_child_level = x_level - 2'd1;
  assign next_child_index = x_index == low_here ? low_below : {x_index[6:0], 3'd0};

  always_comb begin
    next_succ_done = x_index == high_here;
    if (x_level == 2'd2 || x_index[2:0] != 3'd7) begin
      next_succ_level = x_level;
      next_succ_index = x_index + 10'd1;
    end else if (x_level == 2'd1 || x_index[5:3] != 3'd7) begin
      next_succ_level = x_level + 2'd1;
      next_succ_index = {3'd0, x_index[9:3]} + 10'd1;
    end else begin
      next_succ_level = 2'd2;
      next_succ_index = {6'd0, x_index[9:6]} + 10'd1;
    end
  end

  // Walk loop: node register to macro address in one cycle
  assign take_child = fresh && node_nonempty && descend;
  assign enter_leaf = fresh && node_nonempty && x_level == 2'd0 && zoom == 2'd0;
  assign node_row = fresh && node_nonempty && !descend && zoom != 2'd0;
  assign go_next = !mode_record && !take_child && !enter_leaf;
  assign node_read = take_child || (go_next && !succ_done);
  assign finish_walk = go_next && succ_done;
  assign record_read = mode_record || enter_leaf;

  assign walk_read = active && !write_slot && !walk_done && node_read;
  assign walk_level = take_child ? child_level : succ_level;
  assign walk_index = take_child ? child_index : succ_index;
  assign node_level = x_level;
  assign node_index = x_index;

  // Decode the read for both outcomes of the node-empty test from registers only.
  // The index memory picks one with its own node_nonempty, next to the macro pins.
  assign walk_base = active && !write_slot && !walk_done;
  assign full_child = fresh && descend;
  assign full_leaf = fresh && x_level == 2'd0 && zoom == 2'd0;
  assign full_next = !mode_record && !full_child && !full_leaf && !succ_done;
  assign empty_next = !mode_record && !succ_done;
  assign child_select = {child_level != 2'd0, child_level == 2'd0 && child_index[9], child_level == 2'd0 && !child_index[9]};
  assign succ_select = {succ_level != 2'd0, succ_level == 2'd0 && succ_index[9], succ_level == 2'd0 && !succ_index[9]};

  assign walk_read_full = full_child ? child_select & {3{walk_base}} : succ_select & {3{walk_base && full_next}};
  assign walk_read_empty = succ_select & {3{walk_base && empty_next}};
  assign walk_child_pick = full_child;
  assign walk_child_level = child_level;
  assign walk_child_index = child_index;
  assign walk_succ_level = succ_level;
  assign walk_succ_index = succ_index;

  // Address the first record of a leaf from the node register, so that it is read in the step after the leaf
  assign read_seq = first_select ? node_word[19:0] : read_seq_reg;
  assign rd_seq = read_seq[9:0];
  assign seq_age = seq_next + ~read_seq;
  assign latch_on_chip = seq_age[19:10] == 10'd0;
  assign read_last = mode_record ? records_left == 15'd1 : node_word[34:20] == 15'd1;

  // Check the record in the bank-mux registers, a cycle before the record register takes it
  assign record_scaled = rd_offset[43:0] >> arm_shift;
  assign in_span = !rd_offset[44] && record_scaled[43:10] == 34'd0 && record_scaled[9:0] == leaf_index;
  assign in_window = rd_data[51:0] >= window_start && rd_data[51:0] < window_end;
  assign record_row = record_valid && record_on_chip && record_in_span && record_in_window;
  assign record_off = record_valid && !(record_on_chip && record_in_span);
  assign leaf_off_sum = leaf_off + {15'd0, record_off && leaf_off != 16'hFFFF};
  assign pipeline_empty = !tag1_valid && !tag2_valid && !record_valid;

  // Output word choice
  assign out_free = !rsp_valid || rsp_ready;
  assign start_allowed = word_count != 3'd0 || !aborting;

  // Rows leave from the top of the record and aux registers, which shift by a word after each data word
  always_comb begin
    send = 1'b0;
    header_word = '0;
    send_last = 1'b0;
    send_final = 1'b0;
    from_record = 1'b0;
    from_aux = 1'b0;
    record_done = 1'b0;
    aux_done = 1'b0;
    header_done = 1'b0;
    trailer_done = 1'b0;
    if (record_pending && start_allowed) begin
      send = 1'b1;
      send_last = word_count == 3'd4;
      record_done = send_last && out_free;
      from_record = 1'b1;
      header_word = {TYPE_RECORD, 4'd4, 4'd0, record_seq};
    end else if (aux_pending && start_allowed) begin
      send = 1'b1;
      send_last = word_count == 3'd2;
      aux_done = send_last && out_free;
      from_aux = 1'b1;
      header_word = {aux_offchip ? TYPE_OFFCHIP : TYPE_NODE, 4'd2, 6'd0, aux_arg[11:10], 6'd0, aux_arg[9:0]};
    end else if (header_pending) begin
      send = 1'b1;
      send_last = word_count == 3'd4;
      send_final = send_last;
      header_done = send_last && out_free;
      from_record = 1'b1;
      header_word = {TYPE_HEADER, 4'd3, 16'd0, header_segment};
    end else if (trailer_pending) begin
      send = 1'b1;
      send_last = word_count == 3'd4;
      send_final = send_last;
      trailer_done = send_last && out_free;
      header_word = {TYPE_TRAILER, 4'd4, 22'd0, status};
    end
  end

  // Trailer payload
  always_comb begin
    case (word_count)
      3'd1: trailer_word = {21'd0, node_reads};
      3'd2: trailer_word = {7'd0, record_reads};
      3'd3: trailer_word = {5'd0, walk_cycles};
      default: trailer_word = {off_total, 8'd0, 5'd0, latency_max};
    endcase
  end

  // Pick the word for the output register
  always_comb begin
    if (word_count == 3'd0) begin
      send_word = header_word;
    end else if (from_record) begin
      send_word = record[127:96];
    end else if (from_aux) begin
      send_word = aux_word[63:32];
    end else begin
      send_word = trailer_word;
    end
  end

  assign shift_record = out_free && from_record && word_count != 3'd0;
  assign shift_aux = out_free && from_aux && word_count != 3'd0;

  // Row flags after this edge
  always_comb begin
    next_record_pending = record_pending;
    next_aux_pending = aux_pending;
    if (active && !write_slot && record_row) begin
      next_record_pending = 1'b1;
    end
    if (load_offchip || load_node_row) begin
      next_aux_pending = 1'b1;
    end
    if (record_done) begin
      next_record_pending = 1'b0;
    end
    if (aux_done) begin
      next_aux_pending = 1'b0;
    end
    if (aborting && word_count == 3'd0) begin
      next_record_pending = 1'b0;
      next_aux_pending = 1'b0;
    end
    if (aborting && record_pending && word_count != 3'd0) begin
      next_aux_pending = 1'b0;
    end
  end

  // Command sequence
  always_ff @(posedge query_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      aborting <= 1'b0;
      status <= '0;
      unit_difference <= '0;
      leaf_low <= '0;
      leaf_high <= '0;
      low_beyond <= 1'b0;
      high_none <= 1'b0;
      run <= 1'b0;
      header_read <= 1'b0;
      header_segment <= '0;
      header_pending <= 1'b0;
      trailer_pending <= 1'b0;
    end else if (query_flush) begin
      state <= IDLE;
      aborting <= 1'b0;
      run <= 1'b0;
      header_read <= 1'b0;
      header_pending <= 1'b0;
      trailer_pending <= 1'b0;
    end else begin
      if (query_abort && (state == SETUP_START || state == SETUP_END || state == SETUP_HIGH || state == ALIGN || state == WALK)) begin
        aborting <= 1'b1;
      end
      if (!write_slot) begin
        run <= !aborting && !query_abort && !next_record_pending && !next_aux_pending;
      end
      if (header_done) begin
        header_pending <= 1'b0;
      end
      if (trailer_done) begin
        trailer_pending <= 1'b0;
      end
      case (state)
        IDLE: begin
          aborting <= 1'b0;
          if (query_start) begin
            if (index_armed) begin
              state <= SETUP_START;
            end else begin
              status <= 2'd2;
              trailer_pending <= 1'b1;
              state <= FINISH;
            end
          end else if (segment_read) begin
            header_segment <= segment_number;
            state <= HEADER_ISSUE;
          end
        end
        SETUP_START: begin
          unit_difference <= unit_wide[45:1];
          state <= SETUP_END;
        end
        SETUP_END: begin
          unit_difference <= unit_wide[45:1];
          leaf_low <= unit_borrow ? 10'd0 : unit_scaled[9:0];
          low_beyond <= !unit_borrow && unit_beyond;
          state <= SETUP_HIGH;
        end
        SETUP_HIGH: begin
          leaf_high <= unit_beyond ? 10'd1023 : unit_scaled[9:0];
          high_none <= unit_borrow;
          state <= ALIGN;
        end
        ALIGN: begin
          if (aborting || query_abort) begin
            status <= 2'd1;
            trailer_pending <= 1'b1;
            state <= FINISH;
          end else if (!write_slot) begin
            state <= WALK;
          end
        end
        WALK: begin
          if (aborting && word_count == 3'd0 && !record_pending) begin
            status <= 2'd1;
            trailer_pending <= 1'b1;
            state <= FINISH;
          end else if (!aborting && walk_done && pipeline_empty && !record_pending && !aux_pending) begin
            status <= 2'd0;
            trailer_pending <= 1'b1;
            state <= FINISH;
          end
        end
        FINISH: begin
          if (trailer_done) begin
            state <= IDLE;
          end
        end
        HEADER_ISSUE: begin
          if (write_slot) begin
            header_read <= 1'b1;
            state <= HEADER_LATCH;
          end
        end
        HEADER_LATCH: begin
          header_read <= 1'b0;
          state <= HEADER_LOAD;
        end
        HEADER_LOAD: begin
          header_pending <= 1'b1;
          state <= HEADER_SEND;
        end
        default: begin
          if (header_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Query parameters
  assign setup_clock_enable = state == IDLE && query_start;

  psi_clock_gate u_setup_gate (
    .clk         (clk),
    .enable      (setup_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (setup_clk)
  );

  always_ff @(posedge setup_clk or negedge rst_n) begin
    if (!rst_n) begin
      zoom <= '0;
      window_start <= '0;
      window_end <= '0;
    end else begin
      zoom <= query_zoom;
      window_start <= query_window_start;
      window_end <= query_window_end;
    end
  end

  assign latch_edge = active && !write_slot && !walk_done;

  // Candidates of the node just read, ready for the loop
  assign candidate_clock_enable = (write_slot && node_load) || state == ALIGN;

  psi_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (candidate_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk or negedge rst_n) begin
    if (!rst_n) begin
      child_level <= '0;
      child_index <= '0;
      succ_level <= '0;
      succ_index <= '0;
      succ_done <= 1'b1;
      descend <= 1'b0;
    end else if (state == ALIGN) begin
      succ_level <= 2'd2;
      succ_index <= {6'd0, leaf_low[9:6]};
      succ_done <= low_beyond || high_none || leaf_low > leaf_high;
    end else begin
      child_level <= next_child_level;
      child_index <= next_child_index;
      succ_level <= next_succ_level;
      succ_index <= next_succ_index;
      succ_done <= next_succ_done;
      descend <= x_level > target_level;
    end
  end

  // Leaf whose records are being read
  assign leaf_clock_enable = latch_edge && enter_leaf;

  psi_clock_gate u_leaf_gate (
    .clk         (clk),
    .enable      (leaf_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (leaf_clk)
  );

  always_ff @(posedge leaf_clk or negedge rst_n) begin
    if (!rst_n) begin
      leaf_index <= '0;
      leaf_first <= '0;
      leaf_count <= '0;
    end else begin
      leaf_index <= x_index;
      leaf_first <= node_word[19:0];
      leaf_count <= node_word[34:20];
    end
  end

  // Register each step's reads, so the counters add from flops a cycle later
  always_ff @(posedge query_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_node <= 1'b0;
      step_record <= 1'b0;
      step_add <= '0;
    end else begin
      step_valid <= latch_edge && state == WALK && (node_read || record_read);
      step_node <= node_read;
      step_record <= record_read;
      step_add <= {1'b0, step_cycles} + 3'd1;
    end
  end

  // Trailer counters
  assign count_clock_enable = (state == IDLE && query_start) || step_valid;

  psi_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (count_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      node_reads <= '0;
      record_reads <= '0;
      walk_cycles <= '0;
    end else if (state == IDLE) begin
      node_reads <= '0;
      record_reads <= '0;
      walk_cycles <= '0;
    end else begin
      node_reads <= node_reads + {10'd0, step_node};
      record_reads <= record_reads + {24'd0, step_record};
      walk_cycles <= walk_cycles + {24'd0, step_add};
    end
  end

  // Count the running cycles of the walk step up to its latch cycle
  // A stalled step has run low in both of its cycles, so waiting for room in
  // the response path is left out. The step that ends the walk reads nothing
  // and adds nothing.
  always_ff @(posedge query_clk or negedge rst_n) begin
    if (!rst_n) begin
      step_cycles <= '0;
    end else if (state != WALK || latch_edge) begin
      step_cycles <= '0;
    end else if (active && step_cycles != 2'd3) begin
      step_cycles <= step_cycles + 2'd1;
    end
  end

  // Walk state, loaded at the latch edges
  always_ff @(posedge query_clk or negedge rst_n) begin
    if (!rst_n) begin
      walk_done <= 1'b0;
      fresh <= 1'b0;
      x_level <= '0;
      x_index <= '0;
      node_load <= 1'b0;
      mode_record <= 1'b0;
      records_left <= '0;
    end else if (query_flush) begin
      walk_done <= 1'b0;
      fresh <= 1'b0;
      node_load <= 1'b0;
      mode_record <= 1'b0;
    end else if (state == IDLE) begin
      node_load <= 1'b0;
    end else if (state == ALIGN) begin
      walk_done <= 1'b0;
      fresh <= 1'b0;
      mode_record <= 1'b0;
    end else begin
      node_load <= walk_read;
      if (latch_edge) begin
        fresh <= node_read;
        if (node_read) begin
          x_level <= walk_level;
          x_index <= walk_index;
        end
        if (finish_walk) begin
          walk_done <= 1'b1;
        end
        if (enter_leaf) begin
          records_left <= node_word[34:20] - 15'd1;
          mode_record <= node_word[34:20] != 15'd1;
        end else if (mode_record) begin
          records_left <= records_left - 15'd1;
          mode_record <= records_left != 15'd1;
        end
      end
    end
  end

  // Read address register and read strobes for the record buffer.
  // The first read of a fresh leaf is issued before its count is known, and its tag drops it if the leaf is empty.
  always_ff @(posedge query_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_issue <= 1'b0;
      rd_advance <= 1'b0;
      first_select <= 1'b0;
      read_seq_reg <= '0;
      cycle_stamp <= '0;
      address_stamp <= '0;
    end else if (query_flush || state != WALK) begin
      rd_issue <= 1'b0;
      rd_advance <= 1'b0;
      first_select <= 1'b0;
    end else begin
      // Advance the stamp in running cycles only, so a stalled step adds no latency
      if (active) begin
        cycle_stamp <= cycle_stamp + 3'd1;
      end
      if (write_slot && active) begin
        address_stamp <= cycle_stamp;
        rd_issue <= !walk_done && (mode_record || (fresh && x_level == 2'd0 && zoom == 2'd0));
        rd_advance <= 1'b1;
        first_select <= !walk_done && !mode_record && fresh && x_level == 2'd0 && zoom == 2'd0;
        if (mode_record) begin
          read_seq_reg <= read_seq + 20'd1;
        end
      end else begin
        rd_issue <= 1'b0;
        rd_advance <= 1'b0;
      end
    end
  end

  // Tags follow the reads through the record buffer
  always_ff @(posedge query_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end else if (query_flush || state != WALK || aborting) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end else if (active && !write_slot) begin
      tag1_valid <= !walk_done && record_read;
      tag2_valid <= tag1_valid;
    end
  end

  assign tag_clock_enable = active && !write_slot;

  psi_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk or negedge rst_n) begin
    if (!rst_n) begin
      tag1_on_chip <= 1'b0;
      tag1_last <= 1'b0;
      tag1_stamp <= '0;
      tag2_on_chip <= 1'b0;
      tag2_last <= 1'b0;
      tag2_stamp <= '0;
    end else begin
      tag1_on_chip <= latch_on_chip;
      tag1_last <= read_last;
      tag1_stamp <= address_stamp;
      tag2_on_chip <= tag1_on_chip;
      tag2_last <= tag1_last;
      tag2_stamp <= tag1_stamp;
    end
  end

  // Checks, sequence number and read latency of the record in the record register
  assign record_clock_enable = (active && write_slot && tag2_valid) || state == ALIGN;

  psi_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_seq <= '0;
      record_leaf_start <= 1'b1;
      record_on_chip <= 1'b0;
      record_in_span <= 1'b0;
      record_in_window <= 1'b0;
      record_last <= 1'b0;
      record_latency <= '0;
    end else if (state == ALIGN) begin
      record_leaf_start <= 1'b1;
    end else begin
      record_seq <= record_leaf_start ? leaf_first : record_seq + 20'd1;
      record_leaf_start <= tag2_last;
      record_on_chip <= tag2_on_chip;
      record_in_span <= in_span;
      record_in_window <= in_window;
      record_last <= tag2_last;
      record_latency <= cycle_stamp - tag2_stamp;
    end
  end

  // Record data, also the header and the shift register of the row being sent
  assign data_clock_enable = (active && write_slot && tag2_valid) || (state == HEADER_LOAD && write_slot) || shift_record;

  psi_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      record <= '0;
    end else if (shift_record) begin
      record <= {record[95:0], 32'd0};
    end else if (state == HEADER_LOAD) begin
      record <= {header_data, 32'd0};
    end else begin
      record <= rd_data;
    end
  end

  // Resolve the record in the second half of the step
  always_ff @(posedge query_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      leaf_off <= '0;
      off_total <= '0;
      latency_max <= '0;
    end else if (query_flush) begin
      record_valid <= 1'b0;
    end else if (state == IDLE) begin
      record_valid <= 1'b0;
      leaf_off <= '0;
      if (query_start) begin
        off_total <= '0;
        latency_max <= '0;
      end
    end else if (state != WALK || aborting) begin
      record_valid <= 1'b0;
    end else if (active && write_slot) begin
      record_valid <= tag2_valid;
    end else if (active && !write_slot && record_valid) begin
      record_valid <= 1'b0;
      leaf_off <= record_last ? 16'd0 : leaf_off_sum;
      if (record_off && off_total != 16'hFFFF) begin
        off_total <= off_total + 16'd1;
      end
      if (record_latency > latency_max) begin
        latency_max <= record_latency;
      end
    end
  end

  // Row registers and the output word register
  always_ff @(posedge query_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_pending <= 1'b0;
      aux_pending <= 1'b0;
      word_count <= '0;
      rsp_valid <= 1'b0;
      rsp_data <= '0;
      rsp_last <= 1'b0;
    end else if (query_flush) begin
      record_pending <= 1'b0;
      aux_pending <= 1'b0;
      word_count <= '0;
      rsp_valid <= 1'b0;
      rsp_last <= 1'b0;
    end else begin
      record_pending <= next_record_pending;
      aux_pending <= next_aux_pending;
      if (out_free) begin
        rsp_valid <= send;
        rsp_data <= send_word;
        rsp_last <= send_final;
        if (send) begin
          if (send_last) begin
            word_count <= '0;
          end else if (header_pending && !record_pending && !aux_pending && word_count == 3'd0) begin
            word_count <= 3'd2;
          end else begin
            word_count <= word_count + 3'd1;
          end
        end
      end
    end
  end

  // Row of a node or of a leaf's off-chip records
  assign load_offchip = active && !write_slot && record_valid && record_last && leaf_off_sum != 16'd0;
  assign load_node_row = latch_edge && node_row;
  assign aux_clock_enable = load_offchip || load_node_row || shift_aux;

  psi_clock_gate u_aux_gate (
    .clk         (clk),
    .enable      (aux_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (aux_clk)
  );

  always_ff @(posedge aux_clk or negedge rst_n) begin
    if (!rst_n) begin
      aux_offchip <= 1'b0;
      aux_arg <= '0;
      aux_word <= '0;
    end else if (shift_aux) begin
      aux_word <= {aux_word[31:0], 32'd0};
    end else if (load_offchip) begin
      aux_offchip <= 1'b1;
      aux_arg <= {2'd0, leaf_index};
      aux_word <= {12'd0, leaf_first, 1'b0, leaf_count, leaf_off_sum};
    end else begin
      aux_offchip <= 1'b0;
      aux_arg <= {x_level, x_index};
      aux_word <= node_word;
    end
  end

  assign query_busy = state != IDLE || rsp_valid;

endmodule
