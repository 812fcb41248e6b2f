// Index builder

module psi_index_builder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_slot,
  input  logic [43:0]  count_now,
  input  logic         acc_valid,
  input  logic [43:0]  acc_count,
  input  logic         hold_valid,
  input  logic [127:0] hold_record,
  input  logic [19:0]  hold_seq,
  input  logic         arm_start,
  input  logic [4:0]   index_shift,
  input  logic         segment_hold,
  output logic         acc_hold,
  output logic         clear_busy,
  output logic         index_armed,
  output logic         index_full,
  output logic         arm_done,
  output logic [43:0]  arm_count,
  output logic [4:0]   arm_shift,
  output logic         epoch,
  output logic [1:0]   leaf_write,
  output logic [8:0]   leaf_addr,
  output logic [63:0]  leaf_data,
  output logic         upper_write,
  output logic [7:0]   upper_addr,
  output logic [63:0]  upper_data,
  output logic [9:0]   open_leaf_index,
  output logic [63:0]  open_leaf_word,
  output logic [6:0]   open_l1_index,
  output logic [63:0]  open_l1_word,
  output logic [3:0]   open_l2_index,
  output logic [63:0]  open_l2_word,
  output logic         pending_valid,
  output logic [3:0]   pending_index,
  output logic [63:0]  pending_word
);

  localparam logic [14:0] COUNT_MAX = 15'h7FFF;

  logic        leaf_clk;
  logic        node_clk;
  logic        pending_clk;
  logic        hold_clk;
  logic        clear_count_enable;
  logic        leaf_clock_enable;
  logic        node_clock_enable;
  logic        pending_clock_enable;
  logic        clearing;
  logic        clear_finish;
  logic        arming;
  logic        arm_now;
  logic        clear_slot;
  logic        index_hold;

  // Record classification
  logic [44:0] acc_offset;
  logic [44:0] offset;
  logic [43:0] scaled;
  logic        before_arm;
  logic        beyond_tree;
  logic [9:0]  record_leaf;
  logic [13:0] float_min;
  logic [13:0] float_max;
  logic        indexable;
  logic        take_record;
  logic        first_record;
  logic        close_leaf;
  logic        close_l1;
  logic        close_l2;
  logic [13:0] width_min;
  logic [13:0] width_max;

  // Stage 2
  logic        stage_valid;
  logic [9:0]  stage_leaf;
  logic        stage_first;
  logic        stage_close_leaf;
  logic        stage_close_l1;
  logic        stage_close_l2;
  logic        stage_stall;
  logic        next_valid;
  logic [9:0]  next_leaf;
  logic        next_first;
  logic        next_close_leaf;
  logic        next_close_l1;
  logic        next_close_l2;
  logic        next_stall;
  logic        accumulate;
  logic        upper_from_l1;
  logic        pending_written;

  // Accumulators
  logic [9:0]  leaf_index;
  logic [19:0] leaf_first;
  logic [14:0] leaf_count;
  logic [13:0] leaf_min;
  logic [13:0] leaf_max;
  logic [19:0] l1_first;
  logic [14:0] l1_count;
  logic [13:0] l1_min;
  logic [13:0] l1_max;
  logic [19:0] l2_first;
  logic [14:0] l2_count;
  logic [13:0] l2_min;
  logic [13:0] l2_max;
  logic [19:0] pending_first;
  logic [14:0] pending_count;
  logic [13:0] pending_min;
  logic [13:0] pending_max;

  // Arm, epoch and clear sequence
  assign clear_busy = clearing || clear_finish;
  assign arm_now = arm_start && !clear_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_finish <= 1'b0;
      arming <= 1'b0;
      index_armed <= 1'b0;
      arm_done <= 1'b0;
      arm_count <= '0;
      arm_shift <= '0;
      epoch <= 1'b0;
    end else begin
      arm_done <= 1'b0;
      clear_finish <= 1'b0;
      if (arm_now) begin
        clearing <= 1'b1;
        arming <= 1'b1;
        index_armed <= 1'b0;
        arm_shift <= index_shift;
        epoch <= ~epoch;
      end else if (clearing && write_slot && clear_slot && leaf_index == 10'd511) begin
        clearing <= 1'b0;
        clear_finish <= 1'b1;
      end else if (clear_finish) begin
        arming <= 1'b0;
        if (arming) begin
          arm_count <= count_now;
          index_armed <= 1'b1;
          arm_done <= 1'b1;
        end
      end
    end
  end

  // Subtract the arm count as the record buffer takes the record, and scale it in the read slot.
  // arm_count only changes at the end of a read slot, so the held difference matches the
  // value that the read slot would see.
  assign acc_offset = {1'b0, acc_count} - {1'b0, arm_count};

  psi_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (acc_valid),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
    end else begin
      offset <= acc_offset;
    end
  end

  assign before_arm = offset[44];
  assign scaled = offset[43:0] >> arm_shift;
  assign beyond_tree = |scaled[43:10];
  assign record_leaf = scaled[9:0];

  assign indexable = hold_valid && index_armed && !index_full && !before_arm;
  assign take_record = indexable && !beyond_tree;
  assign first_record = leaf_count == 15'd0;
  // The open level-1 and level-2 nodes are those of the open leaf
  assign close_l2 = !first_record && record_leaf[9:6] != leaf_index[9:6];
  assign close_l1 = close_l2 || (!first_record && record_leaf[5:3] != leaf_index[5:3]);
  assign close_leaf = close_l1 || (!first_record && record_leaf[2:0] != leaf_index[2:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_full <= 1'b0;
    end else if (arm_now) begin
      index_full <= 1'b0;
    end else if (!write_slot && indexable && beyond_tree) begin
      index_full <= 1'b1;
    end
  end

  // Keep a stalled record in stage 2, otherwise take the new one
  always_comb begin
    if (stage_stall) begin
      next_valid = stage_valid;
      next_leaf = stage_leaf;
      next_first = stage_first;
      next_close_leaf = stage_close_leaf;
      next_close_l1 = stage_close_l1;
      next_close_l2 = stage_close_l2;
    end else begin
      next_valid = take_record;
      next_leaf = record_leaf;
      next_first = first_record;
      next_close_leaf = close_leaf;
      next_close_l1 = close_l1;
      next_close_l2 = close_l2;
    end
  end

  // A second level-2 close while one is pending waits one write slot
  assign next_stall = next_valid && next_close_l2 && pending_valid && !stage_stall;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_leaf <= '0;
      stage_first <= 1'b0;
      stage_close_leaf <= 1'b0;
      stage_close_l1 <= 1'b0;
      stage_close_l2 <= 1'b0;
      stage_stall <= 1'b0;
      index_hold <= 1'b0;
    end else if (arm_now) begin
      stage_valid <= 1'b0;
      stage_stall <= 1'b0;
      index_hold <= 1'b0;
    end else if (!write_slot) begin
      stage_valid <= next_valid;
      stage_leaf <= next_leaf;
      stage_first <= next_first;
      stage_close_leaf <= next_close_leaf;
      stage_close_l1 <= next_close_l1;
      stage_close_l2 <= next_close_l2;
      stage_stall <= next_stall;
      index_hold <= next_stall;
    end else if (!stage_stall) begin
      stage_valid <= 1'b0;
    end
  end

  assign acc_hold = index_hold | segment_hold;

  // Register the write controls for the coming write slot
  // The reset values present the first clear write, because the first cycle after reset is a write slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_slot <= 1'b1;
      leaf_write <= 2'b11;
      upper_write <= 1'b1;
      upper_addr <= '0;
      upper_from_l1 <= 1'b1;
    end else if (!write_slot) begin
      clear_slot <= clearing && !arm_now;
      if (arm_now) begin
        leaf_write <= 2'b00;
        upper_write <= 1'b0;
      end else if (clearing) begin
        leaf_write <= 2'b11;
        upper_write <= leaf_index < 10'd144;
        upper_addr <= leaf_index[7:0];
        upper_from_l1 <= 1'b1;
      end else begin
        leaf_write[0] <= next_valid && !next_stall && next_close_leaf && !leaf_index[9];
        leaf_write[1] <= next_valid && !next_stall && next_close_leaf && leaf_index[9];
        if (next_valid && !next_stall && next_close_l1) begin
          upper_write <= 1'b1;
          upper_addr <= {1'b0, leaf_index[9:3]};
          upper_from_l1 <= 1'b1;
        end else begin
          upper_write <= pending_valid;
          upper_addr <= {4'b1000, pending_index};
          upper_from_l1 <= 1'b0;
        end
      end
    end
  end

  assign leaf_addr = leaf_index[8:0];
  assign leaf_data = open_leaf_word;
  assign upper_data = upper_from_l1 ? open_l1_word : pending_word;
  assign accumulate = write_slot && stage_valid && !stage_stall;
  assign pending_written = write_slot && upper_write && !upper_from_l1;

  // Convert the held width in the read slot, ahead of the write slot that accumulates it
  psi_index_width_float u_width_float (
    .width    (hold_record[75:52]),
    .code_min (float_min),
    .code_max (float_max)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      width_min <= '0;
      width_max <= '0;
    end else if (!write_slot) begin
      width_min <= float_min;
      width_max <= float_max;
    end
  end

  // Clock each accumulator only on the edges that change it
  assign clear_count_enable = arm_now || (clearing && write_slot && clear_slot) || clear_finish;
  assign leaf_clock_enable = clear_count_enable || accumulate;
  assign node_clock_enable = arm_now || accumulate;
  assign pending_clock_enable = arm_now || (accumulate && stage_close_l2);

  psi_clock_gate u_leaf_gate (
    .clk         (clk),
    .enable      (leaf_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (leaf_clk)
  );

  psi_clock_gate u_node_gate (
    .clk         (clk),
    .enable      (node_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (node_clk)
  );

  psi_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (pending_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  // Leaf index, which also counts the clear
  always_ff @(posedge leaf_clk or negedge rst_n) begin
    if (!rst_n) begin
      leaf_index <= '0;
    end else if (arm_now || clear_finish) begin
      leaf_index <= '0;
    end else if (clearing) begin
      leaf_index <= leaf_index + 10'd1;
    end else if (stage_first || stage_close_leaf) begin
      leaf_index <= stage_leaf;
    end
  end

  // Leaf, level-1 and level-2 accumulators
  always_ff @(posedge node_clk or negedge rst_n) begin
    if (!rst_n) begin
      leaf_first <= '0;
      leaf_count <= '0;
      leaf_min <= '0;
      leaf_max <= '0;
      l1_first <= '0;
      l1_count <= '0;
      l1_min <= '0;
      l1_max <= '0;
      l2_first <= '0;
      l2_count <= '0;
      l2_min <= '0;
      l2_max <= '0;
    end else if (arm_now) begin
      leaf_first <= '0;
      leaf_count <= '0;
      leaf_min <= '0;
      leaf_max <= '0;
      l1_first <= '0;
      l1_count <= '0;
      l1_min <= '0;
      l1_max <= '0;
      l2_first <= '0;
      l2_count <= '0;
      l2_min <= '0;
      l2_max <= '0;
    end else begin
      if (stage_first || stage_close_leaf) begin
        leaf_first <= hold_seq;
        leaf_count <= 15'd1;
        leaf_min <= width_min;
        leaf_max <= width_max;
      end else begin
        leaf_count <= leaf_count + {14'd0, leaf_count != COUNT_MAX};
        leaf_min <= width_min < leaf_min ? width_min : leaf_min;
        leaf_max <= width_max > leaf_max ? width_max : leaf_max;
      end
      if (stage_first || stage_close_l1) begin
        l1_first <= hold_seq;
        l1_count <= 15'd1;
        l1_min <= width_min;
        l1_max <= width_max;
      end else begin
        l1_count <= l1_count + {14'd0, l1_count != COUNT_MAX};
        l1_min <= width_min < l1_min ? width_min : l1_min;
        l1_max <= width_max > l1_max ? width_max : l1_max;
      end
      if (stage_first || stage_close_l2) begin
        l2_first <= hold_seq;
        l2_count <= 15'd1;
        l2_min <= width_min;
        l2_max <= width_max;
      end else begin
        l2_count <= l2_count + {14'd0, l2_count != COUNT_MAX};
        l2_min <= width_min < l2_min ? width_min : l2_min;
        l2_max <= width_max > l2_max ? width_max : l2_max;
      end
    end
  end

  // Level-2 node waiting for a write slot without a level-1 write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (arm_now) begin
      pending_valid <= 1'b0;
    end else if (accumulate && stage_close_l2) begin
      pending_valid <= 1'b1;
    end else if (pending_written) begin
      pending_valid <= 1'b0;
    end
  end

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_index <= '0;
      pending_first <= '0;
      pending_count <= '0;
      pending_min <= '0;
      pending_max <= '0;
    end else begin
      pending_index <= leaf_index[9:6];
      pending_first <= l2_first;
      pending_count <= l2_count;
      pending_min <= l2_min;
      pending_max <= l2_max;
    end
  end

  // Node words as the walk and the writes see them
  assign open_leaf_index = leaf_index;
  assign open_leaf_word = {leaf_max, leaf_min, epoch, leaf_count, leaf_first};
  assign open_l1_index = leaf_index[9:3];
  assign open_l1_word = {l1_max, l1_min, epoch, l1_count, l1_first};
  assign open_l2_index = leaf_index[9:6];
  assign open_l2_word = {l2_max, l2_min, epoch, l2_count, l2_first};
  assign pending_word = {pending_max, pending_min, epoch, pending_count, pending_first};

endmodule
