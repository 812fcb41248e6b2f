// Rule configuration registers

module psi_slice_config #(
  parameter int RULE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Configuration bus
  input  logic        cfg_wr,
  input  logic        cfg_rd,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_rvalid,
  output logic [31:0] cfg_rdata,

  // Register values
  input  logic [15:0] drop_count,
  output logic        polarity,
  output logic [8:0]  set_level,
  output logic [8:0]  clear_level,
  output logic [7:0]  level_high,
  output logic [7:0]  level_low,
  output logic [23:0] width_min,
  output logic [23:0] width_max,
  output logic [7:0]  amp_min,
  output logic [7:0]  amp_max,
  output logic [23:0] interval_min,
  output logic [23:0] interval_max
);

  localparam logic [11:0] BASE = 12'h100 + 12'(16 * RULE);
  localparam int WRITABLE = 6;

  logic                in_range;
  logic [3:0]          offset;
  logic [WRITABLE-1:0] write_enable;
  logic [WRITABLE-1:0] register_clk;
  logic [31:0]         read_value;
  logic [3:0]          read_offset;
  logic [7:0]          write_lo;
  logic [7:0]          write_hi;
  logic                write_polarity;
  logic [7:0]          read_lo;
  logic [7:0]          read_hi;

  assign in_range = cfg_addr[11:4] == BASE[11:4];
  assign offset   = cfg_addr[3:0];

  // Clock each register only on its own write
  for (genvar index = 0; index < WRITABLE; index++) begin : gen_gate
    assign write_enable[index] = cfg_wr & in_range & (offset == 4'(index));

    psi_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable[index]),
      .test_enable (scan_en),
      .gated_clk   (register_clk[index])
    );
  end

  // LEVELS
  // The register keeps the levels in the forms that the slice compares with,
  // so no arithmetic sits between the register and the sample compares.
  // Raw samples are compared against the set and clear thresholds, and the
  // interpolators work on y = 255 - x for a negative rule, with the levels
  // mirrored the same way.
  assign write_lo       = cfg_wdata[7:0];
  assign write_hi       = cfg_wdata[15:8];
  assign write_polarity = cfg_wdata[16];

  always_ff @(posedge register_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      polarity    <= 1'b0;
      set_level   <= '0;
      clear_level <= '0;
      level_high  <= '0;
      level_low   <= '0;
    end else begin
      polarity <= write_polarity;
      if (write_polarity) begin
        set_level   <= {1'b0, write_lo} + 9'd1;
        clear_level <= {1'b0, write_hi} + 9'd1;
        level_high  <= ~write_lo;
        level_low   <= ~write_hi;
      end else begin
        set_level   <= {1'b0, write_hi};
        clear_level <= {1'b0, write_lo};
        level_high  <= write_hi;
        level_low   <= write_lo;
      end
    end
  end

  assign read_lo = polarity ? ~level_high : level_low;
  assign read_hi = polarity ? ~level_low : level_high;

  // WIDTH_MIN
  always_ff @(posedge register_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      width_min <= '0;
    end else begin
      width_min <= cfg_wdata[23:0];
    end
  end

  // WIDTH_MAX
  always_ff @(posedge register_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      width_max <= '1;
    end else begin
      width_max <= cfg_wdata[23:0];
    end
  end

  // AMPLITUDE
  always_ff @(posedge register_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      amp_min <= '0;
      amp_max <= '1;
    end else begin
      amp_min <= cfg_wdata[7:0];
      amp_max <= cfg_wdata[15:8];
    end
  end

  // INTERVAL_MIN
  always_ff @(posedge register_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      interval_min <= '0;
    end else begin
      interval_min <= cfg_wdata[23:0];
    end
  end

  // INTERVAL_MAX
  always_ff @(posedge register_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      interval_max <= '1;
    end else begin
      interval_max <= cfg_wdata[23:0];
    end
  end

  // Select the read value
  always_comb begin
    case (read_offset)
      4'd0:    read_value = {15'd0, polarity, read_hi, read_lo};
      4'd1:    read_value = {8'd0, width_min};
      4'd2:    read_value = {8'd0, width_max};
      4'd3:    read_value = {16'd0, amp_max, amp_min};
      4'd4:    read_value = {8'd0, interval_min};
      4'd5:    read_value = {8'd0, interval_max};
      4'd6:    read_value = {16'd0, drop_count};
      default: read_value = '0;
    endcase
  end

  // Answer in the next cycle, zero when not addressed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rvalid  <= 1'b0;
      read_offset <= '0;
    end else begin
      cfg_rvalid  <= cfg_rd & in_range & (offset <= 4'd6);
      read_offset <= offset;
    end
  end

  assign cfg_rdata = cfg_rvalid ? read_value : 32'd0;

endmodule
