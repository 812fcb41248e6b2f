// Record buffer

module psi_record_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_slot,
  input  logic         acc_valid,
  input  logic [127:0] acc_record,
  input  logic [19:0]  acc_seq,
  input  logic         rd_issue,
  input  logic [9:0]   rd_seq,
  input  logic         rd_advance,
  input  logic [43:0]  arm_count,
  output logic [127:0] rd_data,
  output logic [44:0]  rd_offset,
  output logic         hold_valid,
  output logic [127:0] hold_record,
  output logic [19:0]  hold_seq
);

  logic        hold_clk;
  logic        mux_clk;
  logic [1:0]  bank_write;
  logic [1:0]  bank_read;
  logic [1:0]  bank_enable;
  logic [1:0]  bank_macro_write;
  logic [1:0]  bank_macro_read;
  logic [8:0]  address;
  logic [63:0] lo_rdata_0;
  logic [63:0] lo_rdata_1;
  logic [63:0] hi_rdata_0;
  logic [63:0] hi_rdata_1;
  logic [63:0] dout_lo_0;
  logic [63:0] dout_lo_1;
  logic [63:0] dout_hi_0;
  logic [63:0] dout_hi_1;
  logic        read_bank;
  logic        read_bank_n;
  logic        read_latched;
  logic        dout_clk;
  logic [63:0] mux_lo;
  logic [63:0] mux_hi;
  logic [63:0] read_lo;

  // Hold the accepted record for the write slot two cycles later
  psi_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (acc_valid),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
    end else if (write_slot) begin
      hold_valid <= acc_valid;
    end
  end

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_record <= '0;
      hold_seq <= '0;
    end else begin
      hold_record <= acc_record;
      hold_seq <= acc_seq;
    end
  end

  // Select the bank by sequence bit 9
  assign bank_write[0] = hold_valid & ~hold_seq[9];
  assign bank_write[1] = hold_valid & hold_seq[9];
  assign bank_read[0] = rd_issue & ~rd_seq[9];
  assign bank_read[1] = rd_issue & rd_seq[9];

  // Give write slots to the writer and the other cycles to the query
  assign bank_enable = write_slot ? bank_write : bank_read;
  assign bank_macro_write = write_slot ? bank_write : 2'b00;
  assign bank_macro_read = write_slot ? 2'b00 : bank_read;
  assign address = write_slot ? hold_seq[8:0] : rd_seq[8:0];

  psi_sram_512x64 u_rb_lo_0 (
    .clk    (clk),
    .enable (bank_enable[0]),
    .write  (bank_macro_write[0]),
    .read   (bank_macro_read[0]),
    .addr   (address),
    .wdata  (hold_record[63:0]),
    .wmask  ({64{1'b1}}),
    .rdata  (lo_rdata_0)
  );

  psi_sram_512x64 u_rb_lo_1 (
    .clk    (clk),
    .enable (bank_enable[1]),
    .write  (bank_macro_write[1]),
    .read   (bank_macro_read[1]),
    .addr   (address),
    .wdata  (hold_record[63:0]),
    .wmask  ({64{1'b1}}),
    .rdata  (lo_rdata_1)
  );

  psi_sram_512x64 u_rb_hi_0 (
    .clk    (clk),
    .enable (bank_enable[0]),
    .write  (bank_macro_write[0]),
    .read   (bank_macro_read[0]),
    .addr   (address),
    .wdata  (hold_record[127:64]),
    .wmask  ({64{1'b1}}),
    .rdata  (hi_rdata_0)
  );

  psi_sram_512x64 u_rb_hi_1 (
    .clk    (clk),
    .enable (bank_enable[1]),
    .write  (bank_macro_write[1]),
    .read   (bank_macro_read[1]),
    .addr   (address),
    .wdata  (hold_record[127:64]),
    .wmask  ({64{1'b1}}),
    .rdata  (hi_rdata_1)
  );

  // Remember the bank of the read that the macros latch.
  // Keep it twice, once inverted, so each copy drives only half of the bank multiplexers.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_bank <= 1'b0;
      read_bank_n <= 1'b1;
    end else if (!write_slot && rd_issue) begin
      read_bank <= rd_seq[9];
      read_bank_n <= ~rd_seq[9];
    end
  end

  // Register every DOUT with nothing in front, once after each read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_latched <= 1'b0;
    end else begin
      read_latched <= !write_slot && rd_issue;
    end
  end

  psi_clock_gate u_dout_gate (
    .clk         (clk),
    .enable      (read_latched),
    .test_enable (scan_en),
    .gated_clk   (dout_clk)
  );

  always_ff @(posedge dout_clk or negedge rst_n) begin
    if (!rst_n) begin
      dout_lo_0 <= '0;
      dout_lo_1 <= '0;
      dout_hi_0 <= '0;
      dout_hi_1 <= '0;
    end else begin
      dout_lo_0 <= lo_rdata_0;
      dout_lo_1 <= lo_rdata_1;
      dout_hi_0 <= hi_rdata_0;
      dout_hi_1 <= hi_rdata_1;
    end
  end

  // Bank mux registers, frozen while the query stalls
  psi_clock_gate u_mux_gate (
    .clk         (clk),
    .enable      (rd_advance),
    .test_enable (scan_en),
    .gated_clk   (mux_clk)
  );

  // Subtract the arm count from the end clock count alongside, for the query's span check
  assign read_lo = read_bank_n ? dout_lo_0 : dout_lo_1;

  always_ff @(posedge mux_clk or negedge rst_n) begin
    if (!rst_n) begin
      mux_lo <= '0;
      mux_hi <= '0;
      rd_offset <= '0;
    end else begin
      mux_lo <= read_lo;
      mux_hi <= read_bank ? dout_hi_1 : dout_hi_0;
      rd_offset <= {1'b0, read_lo[51:8]} - {1'b0, arm_count};
    end
  end

  assign rd_data = {mux_hi, mux_lo};

endmodule
