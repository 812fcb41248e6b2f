// Host command framer

module psi_host_command (
  input  logic        clk,
  input  logic        rst_n,

  // north port
  input  logic [31:0] hin_data,
  input  logic        hin_valid,
  output logic        hin_ready,

  // link state
  input  logic        link_open,
  input  logic        link_open_next,

  // command FIFO write half
  input  logic        fifo_full,
  output logic        fifo_write,
  output logic [33:0] fifo_word,
  output logic        header_taken,
  output logic        header_aborted
);

  logic [31:0] capture_word;
  logic        capture_valid;
  logic        capture_open;
  logic [31:0] held_word;
  logic        held_valid;
  logic [31:0] port_word;
  logic        port_valid;
  logic [31:0] skid_word;
  logic        skid_valid;
  logic        head_valid;
  logic [31:0] head_word;
  logic        pop;
  logic        pop_port;
  logic        pop_skid;
  logic        move_to_skid;
  logic        skid_valid_next;
  logic        port_busy_next;
  logic        in_packet;
  logic        in_packet_next;
  logic [3:0]  words_left;
  logic        dropping;
  logic        discard;
  logic        forward;
  logic        head_sop;
  logic        head_eop;

  // Head of the two-word input queue, skid word first
  assign head_valid = skid_valid || port_valid;
  assign head_word = skid_valid ? skid_word : port_word;

  // Forward to the FIFO, or discard the words of aborted commands
  // Every word still queued while the link is closed is discarded. Its command
  // was bound for a FIFO that the sample reset clears, so it counts as aborted.
  assign discard = !link_open || dropping;
  assign forward = link_open && !fifo_full && !dropping;
  assign pop = head_valid && (forward || discard);
  assign pop_skid = pop && skid_valid;
  assign pop_port = pop && !skid_valid;

  // Mark packet boundaries from the header length
  assign head_sop = !in_packet;
  assign head_eop = in_packet ? (words_left == 4'd1) : (head_word[27:24] == 4'd0);
  assign in_packet_next = pop ? !head_eop : in_packet;

  assign fifo_write = head_valid && forward;
  assign fifo_word = {head_sop, head_eop, head_word};
  assign header_taken = fifo_write && head_sop;
  assign header_aborted = pop && head_sop && discard;

  // Port register
  // The pins go straight to flop inputs with no logic in front. The testbench drives hin_data and
  // hin_valid from class tasks, and Verilator does not re-evaluate combinational logic on such
  // writes, so a mux ahead of the flop would pass a stale word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_word <= '0;
      capture_valid <= 1'b0;
      capture_open <= 1'b0;
    end else begin
      capture_word <= hin_data;
      capture_valid <= hin_valid;
      capture_open <= hin_ready;
    end
  end

  // Keep the port word while the port is closed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_word <= '0;
      held_valid <= 1'b0;
    end else begin
      if (capture_open) begin
        held_word <= capture_word;
      end
      held_valid <= port_valid && !pop_port;
    end
  end

  assign port_word = capture_open ? capture_word : held_word;
  assign port_valid = capture_open ? capture_valid : held_valid;
  assign move_to_skid = port_valid && !pop_port && hin_ready;
  assign skid_valid_next = move_to_skid || (skid_valid && !pop_skid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_word <= '0;
      skid_valid <= 1'b0;
    end else begin
      if (move_to_skid) begin
        skid_word <= port_word;
      end
      skid_valid <= skid_valid_next;
    end
  end

  // Offer the port only with room for a word in the next cycle
  assign port_busy_next = hin_ready || (port_valid && !pop_port);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hin_ready <= 1'b0;
    end else begin
      hin_ready <= link_open_next && !(skid_valid_next && port_busy_next);
    end
  end

  // Packet framer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      words_left <= '0;
    end else if (pop) begin
      in_packet <= in_packet_next;
      if (head_sop) begin
        words_left <= head_word[27:24];
      end else begin
        words_left <= words_left - 1'b1;
      end
    end
  end

  // Drop what remains of a command cut by a sample reset, also after the port reopens
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dropping <= 1'b0;
    end else if (!link_open) begin
      dropping <= in_packet_next;
    end else if (pop && head_eop) begin
      dropping <= 1'b0;
    end
  end

endmodule
