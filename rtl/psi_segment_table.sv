// Segment table

module psi_segment_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         write_slot,
  input  logic         marker_valid,
  input  logic [43:0]  marker_count,
  input  logic [9:0]   latest_segment,
  input  logic [9:0]   spine_segment,
  input  logic         supersede_valid,
  input  logic [7:0]   supersede_tag,
  input  logic         acc_valid,
  input  logic         acc_superseded,
  input  logic         hold_valid,
  input  logic [7:0]   hold_segment,
  input  logic [19:0]  hold_seq,
  input  logic [19:0]  seq_next,
  input  logic [9:0]   seg_tag_now,
  input  logic         oldest_valid,
  input  logic [7:0]   oldest_segment,
  input  logic         oldest_superseded,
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
  // Segment numbers here have two bits more than a pulse tag. The open segment is closed
  // by force once it falls 256 segments behind the queue stage, so every distance below
  // stays under 512 however long rec_ready stalls.
  logic [9:0]  open_segment;
  logic [19:0] open_first;
  logic [23:0] open_count;

  // Newest trigger and whether it still waits for a write slot
  logic        marker_pending;
  logic [43:0] latest_count;

  // Record not yet applied, in the hold register of the record buffer
  logic        record_waiting;
  logic        record_present;
  logic        hold_superseded;
  logic        record_live;
  logic        record_stale;
  logic [9:0]  spine_distance;
  logic [9:0]  tag_distance;
  logic [9:0]  record_distance;
  logic [9:0]  oldest_distance;
  logic        open_superseded;
  logic        tag_past;
  logic        oldest_past;

  // Actions for the coming write slot
  logic        count_record;
  logic        close_segment;
  logic        close_record;
  logic        skip_record;
  logic [19:0] next_first;

  // Macro ports
  logic [47:0] lo_rdata;
  logic [47:0] hi_rdata;

  // Header read selects
  logic [9:0]  latest_distance;
  logic [9:0]  read_distance;
  logic        read_closed;
  logic        read_open;
  logic        read_newer;
  logic        read_record;
  logic        read_pending;
  logic        read_marker;
  logic [19:0] newer_first;
  logic [19:0] open_read_first;
  logic [23:0] open_read_count;
  logic        read_clk;
  logic        read_running;
  logic [19:0] read_first;
  logic [23:0] read_count;
  logic        read_late_marker;
  logic        marker_at_read;

  // Keep the newest trigger until its write slot
  psi_clock_gate u_marker_gate (
    .clk         (clk),
    .enable      (marker_valid),
    .test_enable (scan_en),
    .gated_clk   (marker_clk)
  );

  always_ff @(posedge marker_clk or negedge rst_n) begin
    if (!rst_n) begin
      latest_count <= '0;
    end else begin
      latest_count <= marker_count;
    end
  end

  // Start pending so that segment 0 gets its trigger of 0 in the first write slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_pending <= 1'b1;
    end else begin
      marker_pending <= marker_valid || (marker_pending && !write_slot);
    end
  end

  // Flag the held record once its segment falls 256 segments behind
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_superseded <= 1'b0;
    end else if (acc_valid) begin
      hold_superseded <= acc_superseded;
    end else begin
      hold_superseded <= hold_superseded | (supersede_valid & (hold_segment == supersede_tag));
    end
  end

  // Measure the pending record and the acquisition state from the open segment
  // A tag without its flag lies at most 255 segments behind the spine segment that it is
  // read with, which recovers its full number from the eight bits.
  assign record_present = hold_valid || record_waiting;
  assign record_live = record_present && !hold_superseded;
  assign record_stale = record_present && hold_superseded;
  assign spine_distance = spine_segment - open_segment;
  assign tag_distance = seg_tag_now - open_segment;
  assign record_distance = spine_distance - {2'd0, spine_segment[7:0] - hold_segment};
  assign oldest_distance = tag_distance - {2'd0, seg_tag_now[7:0] - oldest_segment};
  assign open_superseded = spine_distance >= 10'd256 && !spine_distance[9];
  assign tag_past = tag_distance != 10'd0 && !tag_distance[9];
  assign oldest_past = !oldest_valid
                    || (!oldest_superseded && oldest_distance != 10'd0 && !oldest_distance[9]);

  // Decide in the read slot what the following write slot does.
  // A record more than one segment ahead waits in the record buffer's hold register, which
  // keeps its value because acceptance is held, while the segments before it close one by one.
  // A superseded record counts nowhere and only moves the open segment's first past it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_record <= 1'b0;
      close_segment <= 1'b0;
      close_record <= 1'b0;
      skip_record <= 1'b0;
      segment_hold <= 1'b0;
    end else if (!write_slot) begin
      count_record <= record_live && record_distance == 10'd0;
      close_segment <= open_superseded
                    || (record_live ? record_distance != 10'd0 : tag_past && oldest_past);
      close_record <= record_live && record_distance == 10'd1;
      skip_record <= record_stale;
      segment_hold <= record_live && record_distance[9:1] != 9'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_waiting <= 1'b0;
    end else if (write_slot) begin
      record_waiting <= segment_hold;
    end
  end

  // Update the open segment at the end of the write slot
  assign open_clock_enable = write_slot && (count_record || close_segment || skip_record);
  assign next_first = record_live ? hold_seq : seq_next;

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
    end else if (close_segment) begin
      open_segment <= open_segment + 10'd1;
      open_first <= next_first;
      open_count <= {23'd0, close_record};
    end else if (count_record) begin
      open_count <= open_count + {23'd0, open_count != COUNT_MAX};
    end else begin
      open_first <= seq_next;
    end
  end

  // Write the trigger half after each marker, the first and count half at each close
  psi_sram_256x48 u_hdr_lo (
    .clk    (clk),
    .enable (write_slot ? marker_pending : header_read),
    .write  (write_slot && marker_pending),
    .read   (!write_slot && header_read),
    .addr   (write_slot ? latest_segment[7:0] : header_segment),
    .wdata  ({4'd0, latest_count}),
    .wmask  ({48{1'b1}}),
    .rdata  (lo_rdata)
  );

  psi_sram_256x48 u_hdr_hi (
    .clk    (clk),
    .enable (write_slot ? close_segment : header_read),
    .write  (write_slot && close_segment),
    .read   (!write_slot && header_read),
    .addr   (write_slot ? open_segment[7:0] : header_segment),
    .wdata  ({4'd0, open_count, open_first}),
    .wmask  ({48{1'b1}}),
    .rdata  (hi_rdata)
  );

  // Select the running first and count at the read edge
  // The address holds the newest segment of its number, and a record accepted before the read
  // but not yet applied is counted in its segment. Nothing that these values depend on changes
  // at the read edge except a marker, which the cycle after the read checks.
  assign latest_distance = latest_segment - open_segment;
  assign read_distance = latest_distance - {2'd0, latest_segment[7:0] - header_segment};
  assign read_closed = read_distance[9];
  assign read_open = read_distance == 10'd0;
  assign read_newer = !read_closed && !read_open;
  assign read_record = record_live && record_distance == read_distance;
  assign read_pending = record_live && record_distance >= read_distance;
  assign newer_first = read_pending ? hold_seq : seq_next;
  assign open_read_first = record_stale ? seq_next : open_first;
  assign open_read_count = open_count + {23'd0, read_record && open_count != COUNT_MAX};

  psi_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (header_read && !write_slot),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_running <= 1'b0;
      read_first <= '0;
      read_count <= '0;
      marker_at_read <= 1'b0;
    end else begin
      read_running <= !read_closed;
      read_first <= read_open ? open_read_first : newer_first;
      read_count <= read_open ? open_read_count : {23'd0, read_record};
      marker_at_read <= marker_valid;
    end
  end

  // Replace stale words in the cycle after the read. A marker at the read edge that takes
  // the address opens a segment that has no record yet, and its trigger is still in the register.
  assign read_marker = marker_pending && latest_segment[7:0] == header_segment;
  assign read_late_marker = marker_at_read && latest_segment[7:0] == header_segment;

  assign header_data[43:0] = read_marker ? latest_count : lo_rdata[43:0];
  assign header_data[47:44] = 4'd0;
  assign header_data[67:48] = read_late_marker ? seq_next : (read_running ? read_first : hi_rdata[19:0]);
  assign header_data[91:68] = read_late_marker ? 24'd0 : (read_running ? read_count : hi_rdata[43:20]);
  assign header_data[95:92] = 4'd0;

endmodule
