// Segment table

module psi_segment_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_slot,
  input  logic         marker_valid,
  input  logic [7:0]   marker_segment,
  input  logic [43:0]  marker_count,
  input  logic         hold_valid,
  input  logic [7:0]   hold_segment,
  input  logic [19:0]  hold_seq,
  input  logic [19:0]  seq_next,
  input  logic [7:0]   seg_tag_now,
  input  logic         oldest_valid,
  input  logic [7:0]   oldest_segment,
  input  logic         header_read,
  input  logic [7:0]   header_segment,
  output logic [95:0]  header_data,
  output logic         segment_hold
);

  localparam logic [23:0] COUNT_MAX = 24'hFF_FFFF;

  logic        marker_clk;
  logic        open_clk;
  logic        open_clock_enable;

  // Open segment on the record side
  logic [7:0]  open_segment;
  logic [19:0] open_first;
  logic [23:0] open_count;

  // Newest marker, and whether its trigger still waits for a write slot
  logic        marker_pending;
  logic [7:0]  latest_segment;
  logic [43:0] latest_count;

  // Actions for the coming write slot
  logic        count_record;
  logic        close_by_record;
  logic        close_empty;
  logic        next_count_record;
  logic        next_close_by_record;
  logic        next_close_empty;
  logic [7:0]  segment_after;
  logic [7:0]  segment_ahead;

  // Macro ports
  logic        lo_write;
  logic [7:0]  lo_address;
  logic [47:0] lo_wdata;
  logic        hi_write;
  logic [7:0]  hi_address;
  logic [47:0] hi_wdata;
  logic [47:0] lo_rdata;
  logic [47:0] hi_rdata;
  logic        lo_enable;
  logic        hi_enable;

  // Header read selects
  logic [7:0]  read_distance;
  logic [7:0]  latest_distance;
  logic        read_open;
  logic        read_newer;
  logic        read_marker;

  // Keep the newest marker
  psi_clock_gate u_marker_gate (
    .clk         (clk),
    .enable      (marker_valid),
    .test_enable (scan_en),
    .gated_clk   (marker_clk)
  );

  always_ff @(posedge marker_clk or negedge rst_n) begin
    if (!rst_n) begin
      latest_segment <= '0;
      latest_count <= '0;
    end else begin
      latest_segment <= marker_segment;
      latest_count <= marker_count;
    end
  end

  // The reset value writes segment 0's trigger of 0 in the first write slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_pending <= 1'b1;
    end else begin
      if (marker_valid && !write_slot) begin
        marker_pending <= 1'b1;
      end else if (write_slot) begin
        marker_pending <= 1'b0;
      end
    end
  end

  // Decide in the read slot what the following write slot does
  assign next_count_record = hold_valid && hold_segment == open_segment;
  assign next_close_by_record = hold_valid && hold_segment != open_segment;
  assign next_close_empty = !hold_valid && seg_tag_now != open_segment && !(oldest_valid && oldest_segment == open_segment);

  always_comb begin
    if (next_close_empty) begin
      segment_after = open_segment + 8'd1;
    end else if (next_close_by_record) begin
      segment_after = hold_segment;
    end else begin
      segment_after = open_segment;
    end
  end

  // Hold a record that would skip a segment still to be closed
  assign segment_ahead = oldest_segment - segment_after;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_record <= 1'b0;
      close_by_record <= 1'b0;
      close_empty <= 1'b0;
      segment_hold <= 1'b0;
    end else if (!write_slot) begin
      count_record <= next_count_record;
      close_by_record <= next_close_by_record;
      close_empty <= next_close_empty;
      segment_hold <= oldest_valid && segment_ahead[7:1] != 7'd0 && !segment_ahead[7];
    end
  end

  // Update the open segment at the end of the write slot
  assign open_clock_enable = write_slot && (count_record || close_by_record || close_empty);

  psi_clock_gate u_open_gate (
    .clk         (clk),
    .enable      (open_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (open_clk)
  );

  always_ff @(posedge open_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_segment <= '0;
      open_first <= '0;
      open_count <= '0;
    end else begin
      if (count_record) begin
        open_count <= open_count + {23'd0, open_count != COUNT_MAX};
      end else if (close_by_record) begin
        open_segment <= hold_segment;
        open_first <= hold_seq;
        open_count <= 24'd1;
      end else begin
        open_segment <= open_segment + 8'd1;
        open_first <= seq_next;
        open_count <= '0;
      end
    end
  end

  // Trigger half, written in the marker's write slot or the next one
  assign lo_write = marker_valid || marker_pending;
  assign lo_address = marker_pending ? latest_segment : marker_segment;
  assign lo_wdata = marker_pending ? {4'd0, latest_count} : {4'd0, marker_count};

  // First and count half, written when the segment closes
  assign hi_write = close_by_record || close_empty;
  assign hi_address = open_segment;
  assign hi_wdata = {4'd0, open_count, open_first};

  assign lo_enable = write_slot ? lo_write : header_read;
  assign hi_enable = write_slot ? hi_write : header_read;

  psi_sram_256x48 u_hdr_lo (
    .clk    (clk),
    .enable (lo_enable),
    .write  (write_slot && lo_write),
    .read   (!write_slot && header_read),
    .addr   (write_slot ? lo_address : header_segment),
    .wdata  (lo_wdata),
    .wmask  ({48{1'b1}}),
    .rdata  (lo_rdata)
  );

  psi_sram_256x48 u_hdr_hi (
    .clk    (clk),
    .enable (hi_enable),
    .write  (write_slot && hi_write),
    .read   (!write_slot && header_read),
    .addr   (write_slot ? hi_address : header_segment),
    .wdata  (hi_wdata),
    .wmask  ({48{1'b1}}),
    .rdata  (hi_rdata)
  );

  // Choose running values for the open segment and for segments opened after it
  assign read_distance = header_segment - open_segment;
  assign latest_distance = latest_segment - open_segment;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_open <= 1'b0;
      read_newer <= 1'b0;
      read_marker <= 1'b0;
    end else if (!write_slot && header_read) begin
      read_open <= read_distance == 8'd0;
      read_newer <= read_distance != 8'd0 && read_distance <= latest_distance;
      read_marker <= (marker_valid || marker_pending) && lo_address == header_segment;
    end
  end

  assign header_data[43:0] = read_marker ? latest_count : lo_rdata[43:0];
  assign header_data[47:44] = 4'd0;
  assign header_data[67:48] = read_open ? open_first : (read_newer ? seq_next : hi_rdata[19:0]);
  assign header_data[91:68] = read_open ? open_count : (read_newer ? 24'd0 : hi_rdata[43:20]);
  assign header_data[95:92] = 4'd0;

endmodule
