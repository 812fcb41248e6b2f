// Index memory

module psi_index_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_slot,
  input  logic        epoch,
  input  logic [1:0]  leaf_write,
  input  logic [8:0]  leaf_addr,
  input  logic [63:0] leaf_data,
  input  logic        upper_write,
  input  logic [7:0]  upper_addr,
  input  logic [63:0] upper_data,
  input  logic [9:0]  open_leaf_index,
  input  logic [63:0] open_leaf_word,
  input  logic [6:0]  open_l1_index,
  input  logic [63:0] open_l1_word,
  input  logic [3:0]  open_l2_index,
  input  logic [63:0] open_l2_word,
  input  logic        pending_valid,
  input  logic [3:0]  pending_index,
  input  logic [63:0] pending_word,
  input  logic [2:0]  walk_read_full,
  input  logic [2:0]  walk_read_empty,
  input  logic        walk_child_pick,
  input  logic [1:0]  walk_child_level,
  input  logic [9:0]  walk_child_index,
  input  logic [1:0]  walk_succ_level,
  input  logic [9:0]  walk_succ_index,
  input  logic        node_load,
  input  logic [1:0]  node_level,
  input  logic [9:0]  node_index,
  output logic [63:0] node_word,
  output logic        node_nonempty
);

  logic        select_clk;
  logic        leaf_0_clk;
  logic        leaf_1_clk;
  logic        upper_clk;
  logic        open_clk;
  logic [1:0]  leaf_read;
  logic        upper_read;
  logic [1:0]  leaf_enable;
  logic [1:0]  leaf_macro_write;
  logic [1:0]  leaf_macro_read;
  logic [8:0]  leaf_address;
  logic        upper_enable;
  logic        upper_macro_write;
  logic        upper_macro_read;
  logic [7:0]  upper_walk_address;
  logic [7:0]  child_upper_address;
  logic [7:0]  succ_upper_address;
  logic [8:0]  leaf_walk_address;
  logic [2:0]  walk_select;
  logic        use_child;
  logic [7:0]  upper_address;
  logic [63:0] leaf_rdata_0;
  logic [63:0] leaf_rdata_1;
  logic [63:0] upper_rdata;
  logic        leaf_open;
  logic        l1_open;
  logic        l2_open;
  logic        pending_open;
  logic        open_hit;
  logic [63:0] open_word;
  logic [3:0]  next_select;
  logic        leaf_0_load;
  logic        leaf_1_load;
  logic        upper_load;
  logic        open_load;
  logic [63:0] leaf_word_0;
  logic [63:0] leaf_word_1;
  logic [63:0] upper_word;
  logic [63:0] open_node_word;
  logic [3:0]  node_select;
  logic [3:0]  test_select_n;
  logic [3:0]  word_nonempty;

  // Pick the walk read by the node's empty test, which is the only late term.
  // Both outcomes arrive decoded, so the test only drives the last multiplexers.
  assign use_child = node_nonempty && walk_child_pick;
  assign walk_select = node_nonempty ? walk_read_full : walk_read_empty;

  assign leaf_read = walk_select[1:0];
  assign upper_read = walk_select[2];
  assign child_upper_address = walk_child_level == 2'd1 ? {1'b0, walk_child_index[6:0]} : {4'b1000, walk_child_index[3:0]};
  assign succ_upper_address = walk_succ_level == 2'd1 ? {1'b0, walk_succ_index[6:0]} : {4'b1000, walk_succ_index[3:0]};
  assign upper_walk_address = use_child ? child_upper_address : succ_upper_address;
  assign leaf_walk_address = use_child ? walk_child_index[8:0] : walk_succ_index[8:0];

  // Give write slots to the builder and the other cycles to the walk
  assign leaf_enable = write_slot ? leaf_write : leaf_read;
  assign leaf_macro_write = write_slot ? leaf_write : 2'b00;
  assign leaf_macro_read = write_slot ? 2'b00 : leaf_read;
  assign leaf_address = write_slot ? leaf_addr : leaf_walk_address;
  assign upper_enable = write_slot ? upper_write : upper_read;
  assign upper_macro_write = write_slot && upper_write;
  assign upper_macro_read = !write_slot && upper_read;
  assign upper_address = write_slot ? upper_addr : upper_walk_address;

  psi_sram_512x64 u_leaf_0 (
    .clk    (clk),
    .enable (leaf_enable[0]),
    .write  (leaf_macro_write[0]),
    .read   (leaf_macro_read[0]),
    .addr   (leaf_address),
    .wdata  (leaf_data),
    .wmask  ({64{1'b1}}),
    .rdata  (leaf_rdata_0)
  );

  psi_sram_512x64 u_leaf_1 (
    .clk    (clk),
    .enable (leaf_enable[1]),
    .write  (leaf_macro_write[1]),
    .read   (leaf_macro_read[1]),
    .addr   (leaf_address),
    .wdata  (leaf_data),
    .wmask  ({64{1'b1}}),
    .rdata  (leaf_rdata_1)
  );

  psi_sram_256x64 u_upper (
    .clk    (clk),
    .enable (upper_enable),
    .write  (upper_macro_write),
    .read   (upper_macro_read),
    .addr   (upper_address),
    .wdata  (upper_data),
    .wmask  ({64{1'b1}}),
    .rdata  (upper_rdata)
  );

  // Match the node being read against the open and pending nodes
  assign leaf_open = node_level == 2'd0 && node_index == open_leaf_index;
  assign l1_open = node_level == 2'd1 && node_index[6:0] == open_l1_index;
  assign l2_open = node_level == 2'd2 && node_index[3:0] == open_l2_index;
  assign pending_open = node_level == 2'd2 && pending_valid && node_index[3:0] == pending_index;
  assign open_hit = leaf_open || l1_open || l2_open || pending_open;

  always_comb begin
    if (leaf_open) begin
      open_word = open_leaf_word;
    end else if (l1_open) begin
      open_word = open_l1_word;
    end else if (l2_open) begin
      open_word = open_l2_word;
    end else begin
      open_word = pending_word;
    end
  end

  // Decode the word to take, in the order open, upper, leaf bank 1, leaf bank 0
  assign next_select[3] = open_hit;
  assign next_select[2] = !open_hit && node_level != 2'd0;
  assign next_select[1] = !open_hit && node_level == 2'd0 && node_index[9];
  assign next_select[0] = !open_hit && node_level == 2'd0 && !node_index[9];

  // Clock only the register that takes the node
  assign leaf_0_load = node_load && next_select[0];
  assign leaf_1_load = node_load && next_select[1];
  assign upper_load = node_load && next_select[2];
  assign open_load = node_load && next_select[3];

  psi_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (node_load),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  psi_clock_gate u_leaf_0_gate (
    .clk         (clk),
    .enable      (leaf_0_load),
    .test_enable (scan_en),
    .gated_clk   (leaf_0_clk)
  );

  psi_clock_gate u_leaf_1_gate (
    .clk         (clk),
    .enable      (leaf_1_load),
    .test_enable (scan_en),
    .gated_clk   (leaf_1_clk)
  );

  psi_clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (upper_load),
    .test_enable (scan_en),
    .gated_clk   (upper_clk)
  );

  psi_clock_gate u_open_gate (
    .clk         (clk),
    .enable      (open_load),
    .test_enable (scan_en),
    .gated_clk   (open_clk)
  );

  // Register each DOUT with nothing in front, at the edge after its read.
  // The SRAM access leaves too little of the cycle for any gate on these paths.
  always_ff @(posedge leaf_0_clk or negedge rst_n) begin
    if (!rst_n) begin
      leaf_word_0 <= '0;
    end else begin
      leaf_word_0 <= leaf_rdata_0;
    end
  end

  always_ff @(posedge leaf_1_clk or negedge rst_n) begin
    if (!rst_n) begin
      leaf_word_1 <= '0;
    end else begin
      leaf_word_1 <= leaf_rdata_1;
    end
  end

  always_ff @(posedge upper_clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_word <= '0;
    end else begin
      upper_word <= upper_rdata;
    end
  end

  // Running value of an open node, taken at the same edge
  always_ff @(posedge open_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_node_word <= '0;
    end else begin
      open_node_word <= open_word;
    end
  end

  // Load the select with the word, so the node word holds until the next node read.
  // The query engine still reads the word in the write slot after the loop cycle.
  // An inverted copy drives only the empty test, away from the 64-bit multiplexer.
  always_ff @(posedge select_clk or negedge rst_n) begin
    if (!rst_n) begin
      node_select <= 4'b0001;
      test_select_n <= 4'b1110;
    end else begin
      node_select <= next_select;
      test_select_n <= ~next_select;
    end
  end

  // Test every register for a live node, then select, to keep the loop short
  assign word_nonempty[0] = leaf_word_0[34:20] != 15'd0 && leaf_word_0[35] == epoch;
  assign word_nonempty[1] = leaf_word_1[34:20] != 15'd0 && leaf_word_1[35] == epoch;
  assign word_nonempty[2] = upper_word[34:20] != 15'd0 && upper_word[35] == epoch;
  assign word_nonempty[3] = open_node_word[34:20] != 15'd0 && open_node_word[35] == epoch;
  assign node_nonempty = |(word_nonempty & ~test_select_n);

  // Select the node word
  assign node_word = (leaf_word_0 & {64{node_select[0]}}) | (leaf_word_1 & {64{node_select[1]}}) | (upper_word & {64{node_select[2]}}) | (open_node_word & {64{node_select[3]}});

endmodule
