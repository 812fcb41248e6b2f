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

  logic        node_clk;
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
  logic [63:0] open_word;
  logic [63:0] macro_word;

  // Pick the walk read by the node register's empty test, which is the only late term.
  // Both outcomes arrive decoded, so the test only drives the last multiplexers.
  assign node_nonempty = node_word[34:20] != 15'd0 && node_word[35] == epoch;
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

  // Match the node just latched against the open and pending nodes
  assign leaf_open = node_level == 2'd0 && node_index == open_leaf_index;
  assign l1_open = node_level == 2'd1 && node_index[6:0] == open_l1_index;
  assign l2_open = node_level == 2'd2 && node_index[3:0] == open_l2_index;
  assign pending_open = node_level == 2'd2 && pending_valid && node_index[3:0] == pending_index;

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

  // Select the macro by level and bank, all selects come from registers
  always_comb begin
    if (node_level != 2'd0) begin
      macro_word = upper_rdata;
    end else if (node_index[9]) begin
      macro_word = leaf_rdata_1;
    end else begin
      macro_word = leaf_rdata_0;
    end
  end

  // Node register loads only after a node read, so it holds through stalls
  psi_clock_gate u_node_gate (
    .clk         (clk),
    .enable      (node_load),
    .test_enable (scan_en),
    .gated_clk   (node_clk)
  );

  always_ff @(posedge node_clk or negedge rst_n) begin
    if (!rst_n) begin
      node_word <= '0;
    end else if (leaf_open || l1_open || l2_open || pending_open) begin
      node_word <= open_word;
    end else begin
      node_word <= macro_word;
    end
  end

endmodule
