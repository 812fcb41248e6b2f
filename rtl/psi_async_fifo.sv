// Asynchronous FIFO

module psi_async_fifo #(
  parameter int WIDTH = 34,
  parameter int ADDR_BITS = 4
) (
  input  logic             test_enable,

  // write half
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_clear,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  // read half
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_clear,
  input  logic             read_pop,
  output logic             read_empty,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [ADDR_BITS:0] write_binary;
  logic [ADDR_BITS:0] write_binary_next;
  logic [ADDR_BITS:0] write_gray;
  logic [ADDR_BITS:0] write_gray_seen;
  logic [ADDR_BITS:0] read_binary;
  logic [ADDR_BITS:0] read_binary_next;
  logic [ADDR_BITS:0] read_gray;
  logic [ADDR_BITS:0] read_gray_seen;
  logic               write_enable;
  logic               read_enable;
  logic [WIDTH-1:0]   entry_word [DEPTH];

  // Write pointer
  assign write_enable = write_valid && !write_full && !write_clear;
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Full against the synchronized read pointer
  psi_sync #(
    .WIDTH (ADDR_BITS + 1)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  assign write_full = write_gray == {~read_gray_seen[ADDR_BITS:ADDR_BITS-1],
                                     read_gray_seen[ADDR_BITS-2:0]};

  // Storage, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    psi_clock_gate u_gate (
      .clk         (write_clk),
      .enable      (write_enable && (write_binary[ADDR_BITS-1:0] == i)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge write_rst_n) begin
      if (!write_rst_n) begin
        word <= '0;
      end else begin
        word <= write_data;
      end
    end

    assign entry_word[i] = word;
  end

  // Read pointer
  assign read_enable = read_pop && !read_empty && !read_clear;
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  // Empty against the synchronized write pointer
  psi_sync #(
    .WIDTH (ADDR_BITS + 1)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  assign read_empty = read_gray == write_gray_seen;

  // The reader registers this word when it pops
  assign read_data = entry_word[read_binary[ADDR_BITS-1:0]];

endmodule
