// Command control

module psi_control
  import psi_pkg::*;
#(
  parameter int RULES = psi_pkg::RULES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // host link
  input  logic                   cmd_valid,
  input  logic [33:0]            cmd_word,
  output logic                   cmd_ready,
  output logic                   rsp_fifo_valid,
  output logic [33:0]            rsp_fifo_word,
  input  logic                   rsp_fifo_ready,
  input  logic                   host_reset_seen,

  // configuration bus
  output logic                   cfg_wr,
  output logic                   cfg_rd,
  output logic [11:0]            cfg_addr,
  output logic [31:0]            cfg_wdata,
  input  logic [RULES-1:0]       cfg_rvalid,
  input  logic [RULES-1:0][31:0] cfg_rdata,
  output logic [RULES-1:0]       rule_enable,
  output logic [4:0]             index_shift,

  // status
  input  logic [19:0]            seq_next,
  input  logic                   marker_ignored,
  input  logic [7:0]             segment_latest,

  // index
  input  logic                   clear_busy,
  input  logic                   index_armed,
  input  logic                   index_full,
  input  logic                   arm_done,
  input  logic [43:0]            arm_count,
  output logic                   arm_start,

  // query engine
  output logic                   query_start,
  output logic [1:0]             query_zoom,
  output logic [51:0]            query_window_start,
  output logic [51:0]            query_window_end,
  output logic                   query_abort,
  output logic                   query_flush,
  output logic                   segment_read,
  output logic [7:0]             segment_number,
  input  logic                   query_busy,
  input  logic                   rsp_valid,
  input  logic [31:0]            rsp_data,
  input  logic                   rsp_last,
  output logic                   rsp_ready
);

  typedef enum logic [2:0] {
    KIND_BAD,
    KIND_WRITE,
    KIND_READ,
    KIND_ARM,
    KIND_QUERY,
    KIND_SEGMENT
  } command_kind_t;

  typedef enum logic [2:0] {
    EXEC_IDLE,
    EXEC_BUS_READ,
    EXEC_REPLY,
    EXEC_ARM_WAIT,
    EXEC_ARM_RUN,
    EXEC_QUERY_WAIT,
    EXEC_STREAM
  } exec_state_t;

  typedef enum logic [1:0] {
    REPLY_ACK,
    REPLY_DATA,
    REPLY_ERROR,
    REPLY_ARMED
  } reply_kind_t;

  logic          take;
  logic          word_sop;
  logic          word_eop;
  command_kind_t header_kind;
  logic          collecting;
  logic          held_valid;
  logic          held_settled;
  logic          held_ready;
  command_kind_t held_kind;
  logic [23:0]   held_arg;
  logic [2:0]    payload_index;
  logic [31:0]   payload_0;
  logic [31:0]   payload_1;
  logic [19:0]   payload_2;
  logic [31:0]   payload_3;
  logic          consume;

  logic          global_address;
  logic          rule_address;
  logic          global_writable;
  logic          rule_writable;
  logic [31:0]   global_value;
  logic          marker_sticky;
  logic          register_write;
  logic          register_clk;
  logic [31:0]   bus_value;
  logic [31:0]   bus_capture;
  logic          bus_hit;

  exec_state_t   exec_state;
  reply_kind_t   reply_kind;
  logic [1:0]    reply_index;
  logic [1:0]    reply_length;
  logic [31:0]   reply_word;
  logic [31:0]   reply_value;
  logic [1:0]    error_code;
  logic          reply_done;
  logic          reply_frees_command;
  logic          stream_query;
  logic          abort_sent;
  logic [1:0]    bus_wait;
  logic          streaming;
  logic          stream_take;
  logic          stream_in_packet;
  logic [3:0]    stream_words_left;
  logic          stream_sop;
  logic          stream_eop;

  // Command intake
  assign cmd_ready = !held_valid;
  assign take = cmd_valid && cmd_ready;
  assign word_sop = cmd_word[33];
  assign word_eop = cmd_word[32];

  always_comb begin
    case ({cmd_word[31:28], cmd_word[27:24]})
      {PACKET_WRITE, 4'd1}:   header_kind = KIND_WRITE;
      {PACKET_READ, 4'd0}:    header_kind = KIND_READ;
      {PACKET_ARM, 4'd0}:     header_kind = KIND_ARM;
      {PACKET_QUERY, 4'd4}:   header_kind = KIND_QUERY;
      {PACKET_SEGMENT, 4'd0}: header_kind = KIND_SEGMENT;
      default:                header_kind = KIND_BAD;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      held_valid <= 1'b0;
      held_kind <= KIND_BAD;
      held_arg <= '0;
      payload_index <= '0;
    end else if (host_reset_seen) begin
      collecting <= 1'b0;
      held_valid <= 1'b0;
    end else if (consume) begin
      held_valid <= 1'b0;
    end else if (take && word_sop) begin
      held_kind <= header_kind;
      held_arg <= cmd_word[23:0];
      payload_index <= '0;
      collecting <= !word_eop;
      held_valid <= word_eop;
    end else if (take && collecting) begin
      if (payload_index != 3'd4) begin
        payload_index <= payload_index + 1'b1;
      end
      collecting <= !word_eop;
      held_valid <= word_eop;
    end
  end

  // A word read from the FIFO as the host reset cleared its storage can be
  // corrupt. host_reset_seen rises within two cycles of such a read, so a
  // command is carried out only from the second cycle after its last word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_settled <= 1'b0;
    end else begin
      held_settled <= held_valid && !consume && !host_reset_seen;
    end
  end

  assign held_ready = held_valid && held_settled && !host_reset_seen;

  // Payload words, one clock gate each
  for (genvar k = 0; k < 4; k++) begin : gen_payload
    logic payload_clk;

    psi_clock_gate u_gate (
      .clk         (clk),
      .enable      (take && collecting && !word_sop && (payload_index == k)),
      .test_enable (scan_en),
      .gated_clk   (payload_clk)
    );

    if (k == 0) begin : gen_word_0
      always_ff @(posedge payload_clk or negedge rst_n) begin
        if (!rst_n) begin
          payload_0 <= '0;
        end else begin
          payload_0 <= cmd_word[31:0];
        end
      end
    end else if (k == 1) begin : gen_word_1
      always_ff @(posedge payload_clk or negedge rst_n) begin
        if (!rst_n) begin
          payload_1 <= '0;
        end else begin
          payload_1 <= cmd_word[31:0];
        end
      end
    end else if (k == 2) begin : gen_word_2
      always_ff @(posedge payload_clk or negedge rst_n) begin
        if (!rst_n) begin
          payload_2 <= '0;
        end else begin
          payload_2 <= cmd_word[19:0];
        end
      end
    end else begin : gen_word_3
      always_ff @(posedge payload_clk or negedge rst_n) begin
        if (!rst_n) begin
          payload_3 <= '0;
        end else begin
          payload_3 <= cmd_word[31:0];
        end
      end
    end
  end

  // Address decode
  assign global_address = held_arg[23:3] == '0;
  assign rule_address = (held_arg[23:8] == 16'h0001)
                     && (32'(held_arg[7:4]) < RULES)
                     && (held_arg[3:0] <= 4'd6);
  assign global_writable = global_address && (held_arg[2:1] == 2'b01);
  assign rule_writable = rule_address && (held_arg[3:0] != 4'd6);

  // Global register values
  always_comb begin
    case (held_arg[2:0])
      3'd0:    global_value = ID_BASE + RULES;
      3'd1:    global_value = {27'd0, query_busy, marker_sticky, index_full, clear_busy, index_armed};
      3'd2:    global_value = 32'(rule_enable);
      3'd3:    global_value = {27'd0, index_shift};
      3'd4:    global_value = {12'd0, seq_next};
      3'd5:    global_value = arm_count[31:0];
      3'd6:    global_value = {20'd0, arm_count[43:32]};
      default: global_value = {24'd0, segment_latest};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      marker_sticky <= 1'b0;
    end else if (marker_ignored) begin
      marker_sticky <= 1'b1;
    end
  end

  // Writable global registers
  psi_clock_gate u_register_gate (
    .clk         (clk),
    .enable      (register_write),
    .test_enable (scan_en),
    .gated_clk   (register_clk)
  );

  always_ff @(posedge register_clk or negedge rst_n) begin
    if (!rst_n) begin
      rule_enable <= '0;
      index_shift <= '0;
    end else if (held_arg[0]) begin
      index_shift <= payload_0[4:0];
    end else begin
      rule_enable <= payload_0[RULES-1:0];
    end
  end

  // Configuration bus, addressed from the held command
  assign cfg_addr = held_arg[11:0];
  assign cfg_wdata = payload_0;

  always_comb begin
    bus_value = '0;
    for (int r = 0; r < RULES; r++) begin
      bus_value = bus_value | cfg_rdata[r];
    end
  end

  // Capture the slices' answer before it reaches the reply mux, because it comes from across the die
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_capture <= '0;
      bus_hit <= 1'b0;
    end else begin
      bus_capture <= bus_value;
      bus_hit <= |cfg_rvalid;
    end
  end

  // Query engine arguments, taken with the start strobes
  assign query_zoom = held_arg[1:0];
  assign query_window_start = {payload_0[19:0], payload_1};
  assign query_window_end = {payload_2, payload_3};
  assign segment_number = held_arg[7:0];

  // Executor
  assign reply_done = (exec_state == EXEC_REPLY) && rsp_fifo_ready && (reply_index == reply_length);
  assign consume = (reply_done && reply_frees_command)
                || ((exec_state == EXEC_ARM_WAIT) && !clear_busy)
                || ((exec_state == EXEC_QUERY_WAIT) && !query_busy
                    && ((held_kind == KIND_SEGMENT) || !clear_busy));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exec_state <= EXEC_IDLE;
      reply_kind <= REPLY_ACK;
      reply_index <= '0;
      reply_value <= '0;
      error_code <= '0;
      reply_frees_command <= 1'b0;
      stream_query <= 1'b0;
      abort_sent <= 1'b0;
      bus_wait <= '0;
      cfg_wr <= 1'b0;
      cfg_rd <= 1'b0;
      register_write <= 1'b0;
      arm_start <= 1'b0;
      query_start <= 1'b0;
      segment_read <= 1'b0;
      query_abort <= 1'b0;
      query_flush <= 1'b0;
    end else begin
      cfg_wr <= 1'b0;
      cfg_rd <= 1'b0;
      register_write <= 1'b0;
      arm_start <= 1'b0;
      query_start <= 1'b0;
      segment_read <= 1'b0;
      query_abort <= 1'b0;
      query_flush <= 1'b0;

      if (host_reset_seen) begin
        // Drop the command in hand and stop the query engine at once
        query_flush <= exec_state == EXEC_STREAM;
        exec_state <= EXEC_IDLE;
        abort_sent <= 1'b0;
      end else begin
        case (exec_state)
          EXEC_IDLE: begin
            reply_index <= '0;
            reply_frees_command <= 1'b1;
            if (held_ready) begin
              case (held_kind)
                KIND_WRITE: begin
                  exec_state <= EXEC_REPLY;
                  if (global_address || rule_address) begin
                    reply_kind <= REPLY_ACK;
                    register_write <= global_writable;
                    cfg_wr <= rule_writable;
                  end else begin
                    reply_kind <= REPLY_ERROR;
                    error_code <= ERROR_ADDRESS[1:0];
                  end
                end
                KIND_READ: begin
                  if (global_address) begin
                    exec_state <= EXEC_REPLY;
                    reply_kind <= REPLY_DATA;
                    reply_value <= global_value;
                  end else if (rule_address) begin
                    exec_state <= EXEC_BUS_READ;
                    cfg_rd <= 1'b1;
                    bus_wait <= 2'd2;
                  end else begin
                    exec_state <= EXEC_REPLY;
                    reply_kind <= REPLY_ERROR;
                    error_code <= ERROR_ADDRESS[1:0];
                  end
                end
                KIND_ARM: begin
                  exec_state <= EXEC_ARM_WAIT;
                end
                KIND_QUERY,
                KIND_SEGMENT: begin
                  exec_state <= EXEC_QUERY_WAIT;
                end
                default: begin
                  exec_state <= EXEC_REPLY;
                  reply_kind <= REPLY_ERROR;
                  error_code <= ERROR_COMMAND[1:0];
                end
              endcase
            end
          end

          // The slices answer in the cycle after cfg_rd, and the capture registers a cycle later
          EXEC_BUS_READ: begin
            if (bus_wait != 2'd0) begin
              bus_wait <= bus_wait - 2'd1;
            end else begin
              exec_state <= EXEC_REPLY;
              if (bus_hit) begin
                reply_kind <= REPLY_DATA;
                reply_value <= bus_capture;
              end else begin
                reply_kind <= REPLY_ERROR;
                error_code <= ERROR_ADDRESS[1:0];
              end
            end
          end

          EXEC_REPLY: begin
            if (rsp_fifo_ready) begin
              reply_index <= reply_index + 1'b1;
              if (reply_index == reply_length) begin
                exec_state <= EXEC_IDLE;
              end
            end
          end

          EXEC_ARM_WAIT: begin
            if (!clear_busy) begin
              arm_start <= 1'b1;
              exec_state <= EXEC_ARM_RUN;
            end
          end

          EXEC_ARM_RUN: begin
            if (arm_done) begin
              exec_state <= EXEC_REPLY;
              reply_kind <= REPLY_ARMED;
              reply_frees_command <= 1'b0;
            end
          end

          EXEC_QUERY_WAIT: begin
            if (consume) begin
              query_start <= held_kind == KIND_QUERY;
              segment_read <= held_kind == KIND_SEGMENT;
              stream_query <= held_kind == KIND_QUERY;
              exec_state <= EXEC_STREAM;
            end
          end

          EXEC_STREAM: begin
            // An ARM behind a running QUERY cuts it short after the current row
            if (stream_query && held_ready && (held_kind == KIND_ARM) && !abort_sent) begin
              query_abort <= 1'b1;
              abort_sent <= 1'b1;
            end
            if (stream_take && rsp_last) begin
              exec_state <= EXEC_IDLE;
              abort_sent <= 1'b0;
            end
          end

          default: begin
            exec_state <= EXEC_IDLE;
          end
        endcase
      end
    end
  end

  // Own replies
  always_comb begin
    case (reply_kind)
      REPLY_ACK:   reply_length = 2'd0;
      REPLY_DATA:  reply_length = 2'd1;
      REPLY_ERROR: reply_length = 2'd0;
      default:     reply_length = 2'd2;
    endcase
  end

  always_comb begin
    case ({reply_kind, reply_index})
      {REPLY_ACK, 2'd0}:   reply_word = {PACKET_ACK, 4'd0, held_arg};
      {REPLY_DATA, 2'd0}:  reply_word = {PACKET_DATA, 4'd1, held_arg};
      {REPLY_DATA, 2'd1}:  reply_word = reply_value;
      {REPLY_ERROR, 2'd0}: reply_word = {PACKET_ERROR, 4'd0, 22'd0, error_code};
      {REPLY_ARMED, 2'd0}: reply_word = {PACKET_ARMED, 4'd2, 24'd0};
      {REPLY_ARMED, 2'd1}: reply_word = {20'd0, arm_count[43:32]};
      default:             reply_word = arm_count[31:0];
    endcase
  end

  // Response FIFO, own replies or the query engine's stream
  assign streaming = exec_state == EXEC_STREAM;
  assign rsp_ready = streaming && rsp_fifo_ready;
  assign stream_take = rsp_valid && rsp_ready;
  assign stream_sop = !stream_in_packet;
  assign stream_eop = stream_in_packet ? (stream_words_left == 4'd1) : (rsp_data[27:24] == 4'd0);

  assign rsp_fifo_valid = streaming ? rsp_valid : (exec_state == EXEC_REPLY);
  assign rsp_fifo_word = streaming ? {stream_sop, stream_eop, rsp_data}
                                   : {reply_index == 2'd0, reply_index == reply_length, reply_word};

  // Packet boundaries in the query engine's stream
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_in_packet <= 1'b0;
      stream_words_left <= '0;
    end else if (host_reset_seen) begin
      stream_in_packet <= 1'b0;
      stream_words_left <= '0;
    end else if (stream_take) begin
      stream_in_packet <= !stream_eop;
      if (stream_sop) begin
        stream_words_left <= rsp_data[27:24];
      end else begin
        stream_words_left <= stream_words_left - 1'b1;
      end
    end
  end

endmodule
