// Host link

module psi_host_link (
  input  logic        clk_host,
  input  logic        rst_host_n,
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic        scan_en,

  // north port
  input  logic [31:0] hin_data,
  input  logic        hin_valid,
  output logic        hin_ready,
  output logic [31:0] hout_data,
  output logic        hout_valid,
  input  logic        hout_ready,

  // sample side
  output logic        cmd_valid,
  output logic [33:0] cmd_word,
  input  logic        cmd_ready,
  input  logic        rsp_fifo_valid,
  input  logic [33:0] rsp_fifo_word,
  output logic        rsp_fifo_ready,
  output logic        host_reset_seen
);

  typedef enum logic [1:0] {
    LINK_CLOSED,
    LINK_OPEN,
    LINK_FLUSH,
    LINK_RECOVER
  } link_state_t;

  link_state_t link_state;
  link_state_t link_state_next;
  logic        host_closed;
  logic        host_ack_down;
  logic        smp_closed_seen;
  logic        smp_down_seen;
  logic        smp_ready_seen;
  logic        link_open;
  logic        link_open_next;
  logic        teardown;
  logic        host_clear;
  logic        header_taken;
  logic        header_aborted;
  logic        command_write;
  logic [33:0] command_word;
  logic        command_full;
  logic        response_pop;
  logic        response_empty;
  logic [33:0] response_word;

  logic        smp_closed;
  logic        smp_down;
  logic        smp_ready;
  logic        host_closed_seen;
  logic        ack_down_seen;
  logic        smp_open;
  logic        command_pop;
  logic        command_empty;
  logic [33:0] command_read_word;
  logic        response_full;
  logic        command_clk;

  // The link is opened by a handshake of levels, each crossing through psi_sync.
  // host_closed is set by the host reset and makes the sample side close and
  // clear its halves, which smp_closed reports. smp_ready is low while the sample
  // side is in reset. smp_down is set by the sample reset and holds until the
  // sample side sees host_ack_down, which the host raises only after it has
  // cleared its own halves. Every level resets to the value that keeps the other
  // side closed, so a synchronizer reset with its own domain never opens the link
  // on a stale value.

  // Host side of the handshake
  psi_sync #(
    .WIDTH (3)
  ) u_smp_state_sync (
    .clk   (clk_host),
    .rst_n (rst_host_n),
    .d     ({smp_ready, smp_down, smp_closed}),
    .q     ({smp_ready_seen, smp_down_seen, smp_closed_seen})
  );

  always_comb begin
    link_state_next = link_state;
    case (link_state)
      LINK_CLOSED: begin
        if (smp_closed_seen) begin
          link_state_next = smp_ready_seen ? LINK_OPEN : LINK_RECOVER;
        end
      end
      LINK_OPEN: begin
        if (!smp_ready_seen) begin
          link_state_next = LINK_FLUSH;
        end
      end
      LINK_FLUSH: begin
        if (smp_closed_seen) begin
          link_state_next = LINK_RECOVER;
        end
      end
      default: begin
        if (smp_ready_seen) begin
          link_state_next = LINK_OPEN;
        end
      end
    endcase
  end

  // Keep host_ack_down until the sample side has seen it
  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      link_state <= LINK_CLOSED;
      host_closed <= 1'b1;
      host_ack_down <= 1'b1;
    end else begin
      link_state <= link_state_next;
      host_closed <= (link_state_next == LINK_CLOSED) || (link_state_next == LINK_FLUSH);
      host_ack_down <= (link_state_next != LINK_OPEN) || (host_ack_down && smp_down_seen);
    end
  end

  // Stop transfers in the cycle that the sample reset is seen
  assign link_open = (link_state == LINK_OPEN) && smp_ready_seen;
  assign link_open_next = link_state_next == LINK_OPEN;
  assign teardown = (link_state == LINK_OPEN) && !smp_ready_seen;
  assign host_clear = !link_open;

  // Input skid and command framer
  psi_host_command u_command (
    .clk            (clk_host),
    .rst_n          (rst_host_n),
    .hin_data       (hin_data),
    .hin_valid      (hin_valid),
    .hin_ready      (hin_ready),
    .link_open      (link_open),
    .link_open_next (link_open_next),
    .fifo_full      (command_full),
    .fifo_write     (command_write),
    .fifo_word      (command_word),
    .header_taken   (header_taken),
    .header_aborted (header_aborted)
  );

  // Response output and abort words
  psi_host_response u_response (
    .clk            (clk_host),
    .rst_n          (rst_host_n),
    .test_enable    (scan_en),
    .link_open      (link_open),
    .teardown       (teardown),
    .header_taken   (header_taken),
    .header_aborted (header_aborted),
    .fifo_empty     (response_empty),
    .fifo_word      (response_word),
    .fifo_pop       (response_pop),
    .hout_data      (hout_data),
    .hout_valid     (hout_valid),
    .hout_ready     (hout_ready)
  );

  // Crossing FIFOs
  psi_async_fifo #(
    .WIDTH     (34),
    .ADDR_BITS (4)
  ) u_command_fifo (
    .test_enable (scan_en),
    .write_clk   (clk_host),
    .write_rst_n (rst_host_n),
    .write_clear (host_clear),
    .write_valid (command_write),
    .write_data  (command_word),
    .write_full  (command_full),
    .read_clk    (clk_smp),
    .read_rst_n  (rst_smp_n),
    .read_clear  (!smp_open),
    .read_pop    (command_pop),
    .read_empty  (command_empty),
    .read_data   (command_read_word)
  );

  psi_async_fifo #(
    .WIDTH     (34),
    .ADDR_BITS (4)
  ) u_response_fifo (
    .test_enable (scan_en),
    .write_clk   (clk_smp),
    .write_rst_n (rst_smp_n),
    .write_clear (!smp_open),
    .write_valid (rsp_fifo_valid && smp_open),
    .write_data  (rsp_fifo_word),
    .write_full  (response_full),
    .read_clk    (clk_host),
    .read_rst_n  (rst_host_n),
    .read_clear  (host_clear),
    .read_pop    (response_pop),
    .read_empty  (response_empty),
    .read_data   (response_word)
  );

  // Sample side of the handshake
  psi_sync #(
    .WIDTH (2)
  ) u_host_state_sync (
    .clk   (clk_smp),
    .rst_n (rst_smp_n),
    .d     ({host_ack_down, host_closed}),
    .q     ({ack_down_seen, host_closed_seen})
  );

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      smp_ready <= 1'b0;
    end else begin
      smp_ready <= 1'b1;
    end
  end

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      smp_closed <= 1'b1;
      smp_down <= 1'b1;
    end else if (smp_closed) begin
      if (!host_closed_seen && (!smp_down || ack_down_seen)) begin
        smp_closed <= 1'b0;
        smp_down <= 1'b0;
      end
    end else if (host_closed_seen) begin
      smp_closed <= 1'b1;
    end
  end

  assign smp_open = !smp_closed && !host_closed_seen;
  assign host_reset_seen = !smp_open;

  // Command word register towards control
  assign command_pop = smp_open && !command_empty && (!cmd_valid || cmd_ready);

  always_ff @(posedge clk_smp or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      cmd_valid <= 1'b0;
    end else if (!smp_open) begin
      cmd_valid <= 1'b0;
    end else if (command_pop) begin
      cmd_valid <= 1'b1;
    end else if (cmd_ready) begin
      cmd_valid <= 1'b0;
    end
  end

  psi_clock_gate u_command_gate (
    .clk         (clk_smp),
    .enable      (command_pop),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_smp_n) begin
    if (!rst_smp_n) begin
      cmd_word <= '0;
    end else begin
      cmd_word <= command_read_word;
    end
  end

  // Response words from control
  assign rsp_fifo_ready = smp_open && !response_full;

endmodule
