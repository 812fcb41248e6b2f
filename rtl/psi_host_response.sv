// Host response output

module psi_host_response
  import psi_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  // link state
  input  logic        link_open,
  input  logic        teardown,
  input  logic        header_taken,
  input  logic        header_aborted,

  // response FIFO read half
  input  logic        fifo_empty,
  input  logic [33:0] fifo_word,
  output logic        fifo_pop,

  // north port
  output logic [31:0] hout_data,
  output logic        hout_valid,
  input  logic        hout_ready
);

  localparam logic [31:0] ABORT_WORD = {PACKET_ERROR, 4'd0, ERROR_RESET};

  logic [2:0]  guard_valid;
  logic [33:0] guard_word [3];
  logic [2:0]  guard_free;
  logic [2:0]  guard_load;
  logic [1:0]  entry_valid;
  logic [31:0] entry_word [2];
  logic        head;
  logic        tail;
  logic        room;
  logic        taken;
  logic        load_pad;
  logic        load_error;
  logic        load_response;
  logic        load;
  logic [31:0] load_word;
  logic        response_sop;
  logic        response_eop;
  logic [3:0]  response_type;
  logic        response_final;
  logic        in_packet;
  logic        in_packet_next;
  logic [3:0]  words_left;
  logic [3:0]  words_left_next;
  logic        padding;
  logic [5:0]  pending;
  logic [7:0]  abort_errors;

  // Output entries, presented in turn
  assign hout_valid = head ? entry_valid[1] : entry_valid[0];
  assign hout_data = head ? entry_word[1] : entry_word[0];
  assign taken = hout_valid && hout_ready;
  assign room = tail ? !entry_valid[1] : !entry_valid[0];

  // Pad a started packet first, then send the ERROR packets, then the FIFO stream
  assign load_pad = room && padding;
  assign load_error = room && !padding && (abort_errors != '0);
  assign load_response = room && !padding && (abort_errors == '0) && guard_valid[2] && link_open;
  assign load = load_pad || load_error || load_response;
  assign load_word = load_response ? guard_word[2][31:0] : ABORT_WORD;

  // Words popped from the FIFO wait three cycles in the guard stages before they
  // can reach the port. A sample reset clears the FIFO storage asynchronously, and
  // the synchronized reset request arrives within those three cycles, so a word
  // read while the storage was being cleared is always flushed here.
  assign guard_free[2] = !guard_valid[2] || load_response;
  assign guard_free[1] = !guard_valid[1] || guard_free[2];
  assign guard_free[0] = !guard_valid[0] || guard_free[1];
  assign guard_load[2] = guard_valid[1] && guard_free[2];
  assign guard_load[1] = guard_valid[0] && guard_free[1];
  assign fifo_pop = link_open && !fifo_empty && guard_free[0];
  assign guard_load[0] = fifo_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_valid <= '0;
    end else if (!link_open) begin
      guard_valid <= '0;
    end else begin
      guard_valid[0] <= guard_load[0] || (guard_valid[0] && !guard_free[1]);
      guard_valid[1] <= guard_load[1] || (guard_valid[1] && !guard_free[2]);
      guard_valid[2] <= guard_load[2] || (guard_valid[2] && !load_response);
    end
  end

  for (genvar i = 0; i < 3; i++) begin : gen_guard
    logic        stage_clk;
    logic [33:0] stage_input;
    logic [33:0] stage_word;

    if (i == 0) begin : gen_first
      assign stage_input = fifo_word;
    end else begin : gen_next
      assign stage_input = guard_word[i-1];
    end

    psi_clock_gate u_gate (
      .clk         (clk),
      .enable      (guard_load[i]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_word <= '0;
      end else begin
        stage_word <= stage_input;
      end
    end

    assign guard_word[i] = stage_word;
  end

  for (genvar i = 0; i < 2; i++) begin : gen_entry
    logic        entry_clk;
    logic [31:0] word;

    psi_clock_gate u_gate (
      .clk         (clk),
      .enable      (load && (tail == 1'(i))),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= load_word;
      end
    end

    assign entry_word[i] = word;
  end

  // hout_ready loads only the entry flags and the head pointer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      head <= 1'b0;
      tail <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (load && (tail == 1'(i))) begin
          entry_valid[i] <= 1'b1;
        end else if (taken && (head == 1'(i))) begin
          entry_valid[i] <= 1'b0;
        end
      end
      if (taken) begin
        head <= !head;
      end
      if (load) begin
        tail <= !tail;
      end
    end
  end

  // Response framing, counted as words enter the output entries
  assign response_sop = guard_word[2][33];
  assign response_eop = guard_word[2][32];
  assign response_type = guard_word[2][31:28];
  assign response_final = (response_type == PACKET_TRAILER)
                       || (response_type == PACKET_ACK)
                       || (response_type == PACKET_DATA)
                       || (response_type == PACKET_ARMED)
                       || (response_type == PACKET_HEADER)
                       || (response_type == PACKET_ERROR);

  always_comb begin
    in_packet_next = in_packet;
    words_left_next = words_left;
    if (load_response) begin
      in_packet_next = !response_eop;
      if (response_sop) begin
        words_left_next = guard_word[2][27:24];
      end else begin
        words_left_next = words_left - 1'b1;
      end
    end else if (load_pad) begin
      in_packet_next = words_left != 4'd1;
      words_left_next = words_left - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_packet <= 1'b0;
      words_left <= '0;
    end else begin
      in_packet <= in_packet_next;
      words_left <= words_left_next;
    end
  end

  // Commands waiting for their final response header
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (teardown) begin
      pending <= '0;
    end else begin
      pending <= pending + header_taken - (load_response && response_sop && response_final);
    end
  end

  // Abort words after a sample reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      padding <= 1'b0;
      abort_errors <= '0;
    end else begin
      padding <= teardown ? in_packet_next : (padding && in_packet_next);
      abort_errors <= abort_errors + (teardown ? 8'(pending) : 8'd0) + header_aborted - load_error;
    end
  end

endmodule
