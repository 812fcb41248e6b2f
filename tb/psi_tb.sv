// Sebastopol-PSI top-level testbench

`timescale 1ns/1ps

module psi_tb;

  import psi_pkg::*;
  import psi_tb_model_pkg::*;

  // Register map
  localparam int ADDR_ID = 'h000;
  localparam int ADDR_STATUS = 'h001;
  localparam int ADDR_RULE_ENABLE = 'h002;
  localparam int ADDR_INDEX_SHIFT = 'h003;
  localparam int ADDR_RECORD_COUNT = 'h004;
  localparam int ADDR_ARM_COUNT_LO = 'h005;
  localparam int ADDR_ARM_COUNT_HI = 'h006;
  localparam int ADDR_SEGMENT = 'h007;
  localparam int ADDR_RULE_BASE = 'h100;
  localparam int REG_LEVELS = 0;
  localparam int REG_WIDTH_MIN = 1;
  localparam int REG_WIDTH_MAX = 2;
  localparam int REG_AMPLITUDE = 3;
  localparam int REG_INTERVAL_MIN = 4;
  localparam int REG_INTERVAL_MAX = 5;
  localparam int REG_DROPS = 6;

  localparam logic [31:0] STATUS_ARMED = 32'h01;
  localparam logic [31:0] STATUS_CLEARING = 32'h02;
  localparam logic [31:0] STATUS_INDEX_FULL = 32'h04;
  localparam logic [31:0] STATUS_MARKER_IGNORED = 32'h08;

  // Packet types
  localparam logic [3:0] CMD_WRITE = 4'h1;
  localparam logic [3:0] CMD_READ = 4'h2;
  localparam logic [3:0] CMD_ARM = 4'h3;
  localparam logic [3:0] CMD_QUERY = 4'h4;
  localparam logic [3:0] CMD_SEGMENT = 4'h5;
  localparam logic [3:0] RSP_OFFCHIP = 4'h7;
  localparam logic [3:0] RSP_TRAILER = 4'h8;
  localparam logic [3:0] RSP_ACK = 4'h9;
  localparam logic [3:0] RSP_DATA = 4'hA;
  localparam logic [3:0] RSP_ARMED = 4'hB;
  localparam logic [3:0] RSP_HEADER = 4'hC;
  localparam logic [3:0] RSP_NODE = 4'hD;
  localparam logic [3:0] RSP_RECORD = 4'hE;
  localparam logic [3:0] RSP_ERROR = 4'hF;
  localparam logic [31:0] ABORT_WORD = 32'hF0000001;

  localparam longint WINDOW_ALL = (64'd1 << 52) - 1;
  localparam int CASE_MAX_WORDS = 131072;
  localparam int CASE_MAX_RECORDS = 65536;
  localparam int CASE_MAX_CONFIG = 1024;
  localparam int HIT_DELAY = 11;

  // Ports
  logic               clk_smp = 1'b0;
  logic               rst_smp_n = 1'b1;
  logic [127:0]       smp_data = '0;
  logic               smp_valid = 1'b0;
  logic               smp_seg = 1'b0;
  logic [127:0]       rec_data;
  logic               rec_valid;
  logic               rec_ready = 1'b0;
  logic               clk_host = 1'b0;
  logic               rst_host_n = 1'b1;
  logic [31:0]        hin_data = '0;
  logic               hin_valid = 1'b0;
  logic               hin_ready;
  logic [31:0]        hout_data;
  logic               hout_valid;
  logic               hout_ready = 1'b0;
  logic [RULES-1:0]   rule_hit;
  logic               scan_en = 1'b0;
  logic               scan_mode = 1'b0;
  logic [7:0]         scan_in = '0;
  logic [7:0]         scan_out;

  psi dut (
    .clk_smp    (clk_smp),
    .rst_smp_n  (rst_smp_n),
    .smp_data   (smp_data),
    .smp_valid  (smp_valid),
    .smp_seg    (smp_seg),
    .rec_data   (rec_data),
    .rec_valid  (rec_valid),
    .rec_ready  (rec_ready),
    .clk_host   (clk_host),
    .rst_host_n (rst_host_n),
    .hin_data   (hin_data),
    .hin_valid  (hin_valid),
    .hin_ready  (hin_ready),
    .hout_data  (hout_data),
    .hout_valid (hout_valid),
    .hout_ready (hout_ready),
    .rule_hit   (rule_hit),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run control
  string test_name = "qualifier";
  string case_root = "tests/cases";
  real period_ns = 8.70;
  int errors = 0;
  int error_limit = 20;
  int seed = 1;

  // Sample port
  typedef struct packed {
    logic         valid;
    logic         seg;
    logic [127:0] data;
  } sample_word_t;

  longint       smp_edge = 0;
  int           smp_high = 0;
  bit           smp_live = 1'b0;
  bit           smp_in_reset = 1'b0;
  longint       smp_count = -1;
  sample_word_t smp_queue[$];
  int           smp_tag_queue[$];
  sample_word_t smp_pins = '0;
  int           smp_pins_tag = -1;

  // Word repeated ahead of the queue, for long pulses
  sample_word_t smp_held = '0;
  int           smp_hold = 0;

  // Word events that change the model's rule enables
  int           event_rule[$];
  bit           event_enable[$];
  int           event_slack[$];

  qualifier_model model;
  bit           model_active = 1'b0;
  bit           model_tracks_writes = 1'b1;
  int           slack_next[MAX_RULES];
  int           slack_records[MAX_RULES];

  // Rule pair checked against each other across a disable
  int           cut_rule = -1;
  int           cut_partner = -1;
  logic [127:0] cut_want[$];
  logic [127:0] cut_got[$];
  longint       cut_hit_want[$];
  longint       cut_hit_seen[$];

  // Case files
  logic [131:0] case_samples[0:CASE_MAX_WORDS-1];
  logic [127:0] case_records[0:CASE_MAX_RECORDS-1];
  logic [31:0]  case_hits[0:CASE_MAX_WORDS-1];
  logic [43:0]  case_config[0:CASE_MAX_CONFIG-1];
  logic [31:0]  case_counts[0:1];
  int           case_words = 0;
  int           case_record_count = 0;
  int           case_config_lines = 0;
  logic [127:0] case_model_records[$];
  bit           case_active = 1'b0;
  longint       case_base = 0;

  // Expected and received records
  logic [127:0] exp_rec[$];
  int           exp_slack[$];
  bit           tolerant = 1'b0;
  int           rule_events[MAX_RULES][$];
  int           lost_expected[MAX_RULES];
  int           lost_received[MAX_RULES];
  logic [127:0] rx_rec[$];
  logic [127:0] word_log[longint];
  longint       rx_edge[$];
  int           unexpected_records = 0;

  // rule_hit schedule, by edge
  logic [31:0]  hit_expect[longint];
  int           hits_seen = 0;

  // Segments of the current reset period
  logic [7:0]   seg_current = '0;
  longint       seg_history[$];
  bit           seg_prev_marker = 1'b0;
  bit           seg_ignored_seen = 1'b0;
  int           rx_seg[$];

  // East port
  int           ready_mode = 0;
  int           ready_percent = 100;
  bit           rec_hold = 1'b0;
  logic [127:0] rec_held = '0;

  // Waveform under construction
  byte unsigned wave[$];
  int wave_base = 40;

  // Host port
  int          host_high = 0;
  bit          host_live = 1'b0;
  int          host_edges_in_smp_reset = 0;
  logic [31:0] resp_q[$];
  bit          hout_hold = 1'b0;
  logic [31:0] hout_held = '0;
  int          hout_mode = 0;
  int          hout_credit = 0;
  int          hout_percent = 100;
  int          hin_gap_percent = 0;
  bit          hin_busy = 1'b0;
  int          response_timeout_cycles = 20000;
  int          mid_packet_stalls = 0;
  bit          sender_stop = 1'b0;
  bit          sender_done = 1'b1;
  bit          sender_cut = 1'b0;

  // Configuration shadow
  logic [31:0] shadow_enable = '0;
  logic [31:0] shadow_shift = '0;
  logic [31:0] shadow_rule[MAX_RULES][6];

  // Index and queries
  bit          armed = 1'b0;
  longint      arm_a = 0;
  int          arm_b = 0;
  bit          epoch_known = 1'b0;
  bit          epoch_value = 1'b0;
  real         walk_ratio_max = 0.0;
  int          zone_rows = 0;
  int          zone_off = 0;
  int          latency_max = 0;
  int          trailers = 0;
  index_image  image_send;
  index_image  image_end;

  // Procedures are held in one class so that Verilator compiles each of them once instead of
  // copying it into every caller.
  class psi_bench;

    // -------------------------------------------------------------------
    // Reporting and sample-side bookkeeping
    // -------------------------------------------------------------------

    function automatic void fail(string message);
      errors++;
      $display("ERROR at %0.1f ns: %s", $realtime, message);
      if (errors >= error_limit) begin
        $display("BENCH FAIL (%0d errors, run %s stopped)", errors, test_name);
        $finish;
      end
    endfunction

    function automatic void note(string message);
      $display("[%0.1f ns] %s", $realtime, message);
    endfunction

    function automatic void sample_reset_state();
      exp_rec.delete();
      exp_slack.delete();
      rx_rec.delete();
      rx_edge.delete();
      word_log.delete();
      hit_expect.delete();
      for (int r = 0; r < MAX_RULES; r++) begin
        rule_events[r].delete();
        lost_expected[r] = 0;
        lost_received[r] = 0;
        slack_next[r] = 0;
        slack_records[r] = 0;
      end
      seg_history.delete();
      seg_history.push_back(0);
      rx_seg.delete();
      seg_current = '0;
      seg_prev_marker = 1'b0;
      seg_ignored_seen = 1'b0;
      smp_count = -1;
      if (model != null) model.reset();
      case_active = 1'b0;
      unexpected_records = 0;
      index_reset_state();
    endfunction

    function automatic bit record_equal(logic [127:0] got, logic [127:0] want, int slack,
                                        bit ignore_flags);
      logic [127:0] mask;
      mask = '1;
      if (ignore_flags) begin
        mask[120 + FLAG_DROP] = 1'b0;
        mask[120 + FLAG_LOST] = 1'b0;
      end
      // a rule enabled inside a pulse moves its leading crossing by whole clock counts
      if (slack > 0) begin
        longint width_diff;
        longint interval_diff;
        mask[75:52] = '0;
        mask[107:84] = '0;
        width_diff = longint'(got[75:52]) - longint'(want[75:52]);
        interval_diff = longint'(got[107:84]) - longint'(want[107:84]);
        if (width_diff > slack || width_diff < -slack || width_diff % 256 != 0) return 1'b0;
        if (interval_diff > slack || interval_diff < -slack || interval_diff % 256 != 0)
          return 1'b0;
      end
      return (got & mask) == (want & mask);
    endfunction

    function automatic void remove_expected(int index);
      exp_rec.delete(index);
      exp_slack.delete(index);
    endfunction

    function automatic void record_received(logic [127:0] r);
      int rule;
      int index;
      rule = record_rule(r);
      rx_rec.push_back(r);
      rx_edge.push_back(smp_edge);
      begin
        // segment numbers wrap, so count openings from reset
        int last;
        int opening;
        last = (rx_seg.size() > 0) ? rx_seg[rx_seg.size() - 1] : 0;
        opening = last + int'(8'(record_segment(r) - 8'(last)));
        // A stalled east port lets 256 or more markers pass between two records, so step on
        // by whole laps while a later opening of the number precedes the record's word.
        while (opening + 256 < seg_history.size() &&
               seg_history[opening + 256] <= longint'(record_clock(r)))
          opening += 256;
        rx_seg.push_back(opening);
      end
      if (cut_rule >= 0) begin
        cut_got.push_back(r);
        return;
      end
      for (index = 0; index < exp_rec.size(); index++) begin
        if (record_equal(r, exp_rec[index], exp_slack[index], tolerant)) break;
        if (!tolerant && index > 8) begin
          index = exp_rec.size();
          break;
        end
      end
      if (index == exp_rec.size() || (!tolerant && index > 0)) begin
        int nearest;
        nearest = -1;
        foreach (exp_rec[j])
          if (record_rule(exp_rec[j]) == rule && nearest < 0) nearest = j;
        unexpected_records++;
        if (!tolerant && exp_rec.size() > 0)
          fail($sformatf("record %0d\n    expected %s\n    received %s", rx_rec.size() - 1,
                         record_text(exp_rec[0]), record_text(r)));
        else
          fail($sformatf("record %0d is not in the expected stream: %s\n    next expected of its rule: %s",
                         rx_rec.size() - 1, record_text(r),
                         (nearest >= 0) ? record_text(exp_rec[nearest]) : "none"));
        for (int j = rx_rec.size() - 3; j < rx_rec.size() - 1; j++)
          if (j >= 0) $display("    received before it: %s", record_text(rx_rec[j]));
        show_words(longint'(record_clock(r)));
        if (!tolerant && exp_rec.size() > 0 && index == exp_rec.size()) remove_expected(0);
        else if (!tolerant && index < exp_rec.size()) remove_expected(index);
        return;
      end

      // expected records passed over were dropped
      while (index > 0) begin
        int skipped_rule;
        skipped_rule = record_rule(exp_rec[0]);
        rule_events[skipped_rule].push_back(-1);
        if (exp_rec[0][120 + FLAG_LOST]) lost_expected[skipped_rule]++;
        remove_expected(0);
        index--;
      end
      if (exp_rec[index][120 + FLAG_LOST]) lost_expected[rule]++;
      remove_expected(index);
      if (r[120 + FLAG_LOST]) lost_received[rule]++;
      rule_events[rule].push_back(int'(r[120 + FLAG_DROP]));
    endfunction

    // Print the valid words around a clock count, sample 0 first
    function automatic void show_words(longint t);
      if (unexpected_records > 5) return;
      for (longint c = t - 2; c <= t + 1; c++)
        if (word_log.exists(c)) begin
          string line;
          line = "";
          for (int k = 0; k < 16; k++) line = {line, $sformatf(" %3d", word_log[c][8*k +: 8])};
          $display("    word %0d:%s", c, line);
        end
    endfunction

    function automatic void accept_word(sample_word_t w, int tag);
      logic [127:0] records[$];
      logic [31:0] hits;
      if (tag <= -2) begin
        int e;
        e = -2 - tag;
        model.set_enable(event_rule[e], event_enable[e]);
        if (event_slack[e] > 0) begin
          slack_next[event_rule[e]] = event_slack[e];
          slack_records[event_rule[e]] = 2;
        end
      end
      if (w.valid) begin
        word_log[smp_count] = w.data;
        if (w.seg) begin
          if (seg_prev_marker) seg_ignored_seen = 1'b1;
          else begin
            seg_current = seg_current + 8'd1;
            seg_history.push_back(smp_count);
          end
        end
        seg_prev_marker = w.seg;
        if (model_active) begin
          model.process_word(smp_count, seg_current, w.data, records, hits);
          if (cut_rule >= 0) begin
            foreach (records[i]) cut_want.push_back(records[i]);
            if (hits[cut_partner]) cut_hit_want.push_back(smp_edge + HIT_DELAY);
            records.delete();
            hits = '0;
          end
          foreach (records[i]) begin
            int rule;
            rule = record_rule(records[i]);
            exp_rec.push_back(records[i]);
            exp_slack.push_back(slack_next[rule]);
            if (slack_records[rule] > 0) slack_records[rule]--;
            if (slack_records[rule] == 0) slack_next[rule] = 0;
          end
          if (hits != 0) hit_expect[smp_edge + HIT_DELAY] = hits;
        end
      end
      if (tag >= 0 && case_active) begin
        if (tag == 0) begin
          case_base = smp_count;
          foreach (case_model_records[i]) begin
            logic [127:0] r;
            r = case_model_records[i];
            r[51:0] = r[51:0] + (52'(case_base) << 8);
            exp_rec.push_back(r);
            exp_slack.push_back(0);
          end
        end
        if (case_hits[tag] != 0) hit_expect[smp_edge + HIT_DELAY] = case_hits[tag];
      end
    endfunction

    // -------------------------------------------------------------------
    // Sample stimulus
    // -------------------------------------------------------------------

    task automatic smp_cycles(int n);
      repeat (n) @(posedge clk_smp);
    endtask

    function automatic void queue_word(logic valid, logic seg, logic [127:0] data, int tag = -1);
      sample_word_t w;
      w.valid = valid;
      w.seg = seg;
      w.data = data;
      smp_queue.push_back(w);
      smp_tag_queue.push_back(tag);
    endfunction

    // Schedule a model enable change on the next queued word
    function automatic int enable_event(int rule, bit enable, int slack);
      event_rule.push_back(rule);
      event_enable.push_back(enable);
      event_slack.push_back(slack);
      return -2 - (event_rule.size() - 1);
    endfunction

    // Wait for n records since reset, failing the run if they do not come
    task automatic wait_records(int n, int limit_cycles = 20000);
      int waited;
      waited = 0;
      while (rx_rec.size() < n) begin
        smp_cycles(10);
        waited += 10;
        if (waited > limit_cycles) begin
          fail($sformatf("only %0d of %0d records arrived", rx_rec.size(), n));
          $display("BENCH FAIL (record stream stopped, run %s)", test_name);
          $finish;
        end
      end
    endtask

    task automatic wait_queue_empty();
      while (smp_queue.size() > 0) @(posedge clk_smp);
      smp_cycles(2);
    endtask

    // -------------------------------------------------------------------
    // Waveforms
    // -------------------------------------------------------------------

    function automatic void wave_flat(int level, int n, int noise = 0);
      for (int i = 0; i < n; i++) begin
        int v;
        v = level + ((noise > 0) ? $urandom_range(0, 2 * noise) - noise : 0);
        if (v < 0) v = 0;
        if (v > 255) v = 255;
        wave.push_back(v[7:0]);
      end
    endfunction

    function automatic void wave_pulse(int base, int peak, int rise, int top, int fall);
      for (int i = 1; i <= rise; i++) wave.push_back(8'(base + (peak - base) * i / (rise + 1)));
      for (int i = 0; i < top; i++) begin
        int v;
        v = peak;
        if (top > 2 && i % 3 == 1) v = (peak >= base) ? peak - 3 : peak + 3;
        wave.push_back(8'(v));
      end
      for (int i = fall; i >= 1; i--) wave.push_back(8'(base + (peak - base) * i / (fall + 1)));
    endfunction

    // Pack the waveform into valid words, padded with the baseline
    function automatic void wave_flush(bit marker_first = 1'b0, int marker_at = -1);
      int n;
      n = 0;
      while (wave.size() % 16 != 0) wave.push_back(8'(wave_base));
      while (wave.size() > 0) begin
        logic [127:0] d;
        for (int k = 0; k < 16; k++) d[8*k +: 8] = wave.pop_front();
        queue_word(1'b1, (marker_first && n == 0) || n == marker_at, d);
        n++;
      end
    endfunction

    // Sparse pulses, one every 12 or more words, well inside the builder's rate
    function automatic void wave_sparse(int words, int long_percent = 10);
      int target;
      target = wave.size() + 16 * words;
      while (wave.size() < target) begin
        int kind;
        wave_flat(wave_base, 16 * $urandom_range(12, 18) + $urandom_range(0, 15), 3);
        kind = $urandom_range(0, 99);
        if (kind < 15) wave_pulse(wave_base, $urandom_range(0, 12), $urandom_range(0, 3),
                                  $urandom_range(1, 20), $urandom_range(0, 3));
        else if (kind < 15 + long_percent)
          wave_pulse(wave_base, $urandom_range(120, 250), $urandom_range(1, 6),
                     $urandom_range(64, 400), $urandom_range(1, 6));
        else wave_pulse(wave_base, $urandom_range(70, 255), $urandom_range(0, 5),
                        $urandom_range(0, 40), $urandom_range(0, 5));
      end
    endfunction

    // Dense pulses, about two in every word, far beyond the builder's rate
    function automatic void wave_dense(int words);
      int target;
      target = wave.size() + 16 * words;
      while (wave.size() < target) begin
        wave_flat(wave_base, $urandom_range(2, 6), 2);
        if ($urandom_range(0, 9) == 0) wave_pulse(wave_base, $urandom_range(0, 10), 0, 2, 0);
        else wave_pulse(wave_base, $urandom_range(100, 255), $urandom_range(0, 2),
                        $urandom_range(0, 3), $urandom_range(0, 2));
      end
    endfunction

    // -------------------------------------------------------------------
    // Host port and registers
    // -------------------------------------------------------------------

    task automatic host_cycles(int n);
      repeat (n) @(posedge clk_host);
    endtask

    // Send one packet, word by word, holding the port for the whole packet
    task automatic host_send(logic [31:0] words[$]);
      while (hin_busy) @(posedge clk_host);
      hin_busy = 1'b1;
      foreach (words[i]) begin
        if (hin_gap_percent > 0)
          while ($urandom_range(0, 99) < hin_gap_percent) @(posedge clk_host);
        hin_data <= words[i];
        hin_valid <= 1'b1;
        @(posedge clk_host);
        while (!(hin_ready === 1'b1 && rst_host_n === 1'b1)) @(posedge clk_host);
        hin_valid <= 1'b0;
      end
      hin_busy = 1'b0;
    endtask

    task automatic next_word(output logic [31:0] w);
      int waited;
      waited = 0;
      while (resp_q.size() == 0) begin
        @(posedge clk_host);
        waited++;
        if (waited > response_timeout_cycles) begin
          fail("no response from the host port");
          $display("BENCH FAIL (response time-out, run %s)", test_name);
          $finish;
        end
      end
      w = resp_q.pop_front();
    endtask

    task automatic get_packet(output host_packet p);
      logic [31:0] w;
      int length;
      p = new();
      next_word(w);
      p.words.push_back(w);
      p.arrival = $realtime;
      length = int'(w[27:24]);
      for (int i = 0; i < length; i++) begin
        next_word(w);
        p.words.push_back(w);
      end
    endtask

    function automatic logic [31:0] header(logic [3:0] kind, int length, int arg);
      return {kind, 4'(length), 24'(arg)};
    endfunction

    function automatic void shadow_reset();
      shadow_enable = '0;
      shadow_shift = '0;
      for (int r = 0; r < MAX_RULES; r++) begin
        shadow_rule[r][REG_LEVELS] = 32'h0;
        shadow_rule[r][REG_WIDTH_MIN] = 32'h0;
        shadow_rule[r][REG_WIDTH_MAX] = 32'hFFFFFF;
        shadow_rule[r][REG_AMPLITUDE] = 32'hFF00;
        shadow_rule[r][REG_INTERVAL_MIN] = 32'h0;
        shadow_rule[r][REG_INTERVAL_MAX] = 32'hFFFFFF;
      end
    endfunction

    function automatic logic [31:0] register_mask(int addr);
      if (addr == ADDR_RULE_ENABLE) return (32'd1 << RULES) - 1;
      if (addr == ADDR_INDEX_SHIFT) return 32'h1F;
      case ((addr - ADDR_RULE_BASE) % 16)
        REG_LEVELS: return 32'h1FFFF;
        REG_AMPLITUDE: return 32'hFFFF;
        default: return 32'hFFFFFF;
      endcase
    endfunction

    // Register write as the qualifier sees it
    function automatic void apply_config(qualifier_model m, int addr, logic [31:0] value);
      int r;
      if (addr == ADDR_RULE_ENABLE) begin
        m.set_enable_mask(value);
        return;
      end
      if (addr < ADDR_RULE_BASE || (addr - ADDR_RULE_BASE) / 16 >= RULES) return;
      r = (addr - ADDR_RULE_BASE) / 16;
      case ((addr - ADDR_RULE_BASE) % 16)
        REG_LEVELS: begin
          m.cfg[r].level_lo = value[7:0];
          m.cfg[r].level_hi = value[15:8];
          m.cfg[r].polarity = value[16];
        end
        REG_WIDTH_MIN: m.cfg[r].width_min = value[23:0];
        REG_WIDTH_MAX: m.cfg[r].width_max = value[23:0];
        REG_AMPLITUDE: begin
          m.cfg[r].amp_min = value[7:0];
          m.cfg[r].amp_max = value[15:8];
        end
        REG_INTERVAL_MIN: m.cfg[r].interval_min = value[23:0];
        REG_INTERVAL_MAX: m.cfg[r].interval_max = value[23:0];
        default: ;
      endcase
    endfunction

    function automatic void shadow_write(int addr, logic [31:0] data);
      logic [31:0] value;
      value = data & register_mask(addr);
      if (addr == ADDR_RULE_ENABLE) begin
        shadow_enable = value;
        if (model_tracks_writes) apply_config(model, addr, value);
      end else if (addr == ADDR_INDEX_SHIFT) begin
        shadow_shift = value;
      end else if (addr >= ADDR_RULE_BASE && (addr - ADDR_RULE_BASE) / 16 < RULES &&
                   (addr - ADDR_RULE_BASE) % 16 < 6) begin
        int r;
        int offset;
        r = (addr - ADDR_RULE_BASE) / 16;
        offset = (addr - ADDR_RULE_BASE) % 16;
        shadow_rule[r][offset] = value;
        if (model_tracks_writes) apply_config(model, addr, value);
      end
    endfunction

    task automatic expect_packet(logic [31:0] want_header, string what, output host_packet p);
      get_packet(p);
      if (p.words[0] !== want_header)
        fail($sformatf("%s: response header %08h, expected %08h (packet%s)", what, p.words[0],
                       want_header, p.text()));
    endtask

    task automatic reg_write(int addr, logic [31:0] data);
      host_packet p;
      host_send('{header(CMD_WRITE, 1, addr), data});
      expect_packet(header(RSP_ACK, 0, addr), $sformatf("WRITE %03h", addr), p);
      shadow_write(addr, data);
    endtask

    task automatic reg_read(int addr, output logic [31:0] data);
      host_packet p;
      host_send('{header(CMD_READ, 0, addr)});
      expect_packet(header(RSP_DATA, 1, addr), $sformatf("READ %03h", addr), p);
      data = (p.words.size() > 1) ? p.words[1] : 32'hX;
    endtask

    task automatic reg_check(int addr, logic [31:0] want, logic [31:0] mask = '1);
      logic [31:0] got;
      reg_read(addr, got);
      if ((got & mask) !== (want & mask))
        fail($sformatf("register %03h reads %08h, expected %08h (mask %08h)", addr, got, want,
                       mask));
    endtask

    task automatic expect_error(logic [31:0] words[$], int code, string what);
      host_packet p;
      host_send(words);
      expect_packet(header(RSP_ERROR, 0, code), what, p);
    endtask

    function automatic int rule_addr(int r, int offset);
      return ADDR_RULE_BASE + 16 * r + offset;
    endfunction

    // Check every configuration register against the shadow
    task automatic check_config();
      reg_check(ADDR_RULE_ENABLE, shadow_enable);
      reg_check(ADDR_INDEX_SHIFT, shadow_shift);
      for (int r = 0; r < RULES; r++)
        for (int offset = 0; offset < 6; offset++)
          reg_check(rule_addr(r, offset), shadow_rule[r][offset]);
    endtask

    // -------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------

    task automatic smp_reset(int cycles, bit asynchronous = 1'b1);
      if (asynchronous) begin
        @(posedge clk_smp);
        #(period_ns * 0.37);
        rst_smp_n = 1'b0;
      end else begin
        @(posedge clk_smp);
        rst_smp_n <= 1'b0;
      end
      smp_cycles(cycles);
      rst_smp_n <= 1'b1;
      armed = 1'b0;
      epoch_known = 1'b0;
      shadow_reset();
    endtask

    task automatic wait_hin_ready(int limit = 20000);
      int waited;
      waited = 0;
      while (hin_ready !== 1'b1) begin
        @(posedge clk_host);
        waited++;
        if (waited > limit) begin
          fail("hin_ready never rises");
          $display("BENCH FAIL (run %s)", test_name);
          $finish;
        end
      end
    endtask

    // -------------------------------------------------------------------
    // Command streams across full FIFOs and resets
    // -------------------------------------------------------------------

    // Commands whose responses do not depend on the sample side's state. Kinds 6 and 7 use
    // INDEX_SHIFT, so keep them out of a list that crosses a sample reset.
    function automatic host_command stream_command(int kind, ref logic [31:0] shift);
      logic [31:0] value;
      int address;
      host_command c;
      value = $urandom;
      address = 'h0F0 + $urandom_range(0, 15);
      case (kind)
        0: c = new('{header(CMD_READ, 0, ADDR_ID)}, '{header(RSP_DATA, 1, ADDR_ID),
                                                     32'h50534900 + RULES});
        1: c = new('{header(4'h6, 2, address), value, ~value}, '{header(RSP_ERROR, 0, 2)});
        2: c = new('{header(CMD_READ, 0, address)}, '{header(RSP_ERROR, 0, 3)});
        3: c = new('{header(CMD_WRITE, 1, address), value}, '{header(RSP_ERROR, 0, 3)});
        4: c = new('{header(CMD_SEGMENT, 0, 0)}, '{header(RSP_HEADER, 3, 0), 0, 0, 0});
        5: c = new('{header(CMD_READ, 1, ADDR_ID), value}, '{header(RSP_ERROR, 0, 2)});
        6: c = new('{header(CMD_READ, 0, ADDR_INDEX_SHIFT)},
                   '{header(RSP_DATA, 1, ADDR_INDEX_SHIFT), shift});
        default: begin
          c = new('{header(CMD_WRITE, 1, ADDR_INDEX_SHIFT), value},
                  '{header(RSP_ACK, 0, ADDR_INDEX_SHIFT)});
          shift = value & 32'h1F;
        end
      endcase
      // header payload unchecked
      if (kind == 4) for (int i = 1; i < 4; i++) c.care[i] = '0;
      return c;
    endfunction

    function automatic void build_commands(int count, bit with_shift, ref host_command list[$]);
      logic [31:0] shift;
      shift = shadow_shift;
      list.delete();
      for (int n = 0; n < count; n++) begin
        int kind;
        kind = $urandom_range(0, with_shift ? 7 : 5);
        list.push_back(stream_command(kind, shift));
      end
    endfunction

    // Offer the words back to back and note when each header is taken. Stop at a host reset,
    // because the rest of a cut packet would read as a new command.
    task automatic send_commands(host_command list[$]);
      while (hin_busy) @(posedge clk_host);
      hin_busy = 1'b1;
      sender_done = 1'b0;
      foreach (list[n]) begin
        foreach (list[n].words[i]) begin
          bit stalled;
          hin_data <= list[n].words[i];
          hin_valid <= 1'b1;
          stalled = 1'b0;
          @(posedge clk_host);
          while (!(hin_ready === 1'b1 && rst_host_n === 1'b1) && !sender_stop) begin
            if (i > 0 && rst_host_n === 1'b1 && !stalled) begin
              mid_packet_stalls++;
              stalled = 1'b1;
              sender_cut = 1'b1;
            end
            @(posedge clk_host);
          end
          sender_cut = 1'b0;
          if (sender_stop) break;
          if (i == 0) begin
            list[n].started = 1'b1;
            list[n].taken = $realtime;
          end
        end
        if (sender_stop) break;
      end
      hin_valid <= 1'b0;
      hin_busy = 1'b0;
      sender_done = 1'b1;
    endtask

    // Check responses in command order. A command taken before the sample reset's release may
    // end in abort words, and after the first one every older command gets ERROR 1. With two
    // resets, earlier is the first release, and the abort run starts afresh after it.
    task automatic check_commands(host_command list[$], realtime reopened, string what,
                                  output int exact, output int aborted, input realtime earlier = 0);
      bit aborting;
      bit epoch;
      aborting = 1'b0;
      epoch = 1'b0;
      exact = 0;
      aborted = 0;
      foreach (list[n]) begin
        host_packet p;
        bit old;
        if (!list[n].started) continue;
        if (list[n].taken >= earlier && !epoch) begin
          epoch = 1'b1;
          aborting = 1'b0;
        end
        old = list[n].taken < reopened;
        get_packet(p);
        if (old && aborting) begin
          if (p.words.size() != 1 || p.words[0] != ABORT_WORD)
            fail($sformatf("%s: command %0d (taken at %0.1f ns, reset released at %0.1f ns) got%s after the abort, expected ERROR 1",
                           what, n, list[n].taken, reopened, p.text()));
          aborted++;
        end else if (list[n].fits(p)) exact++;
        else if (old && p.words.size() == 1 && p.words[0] == ABORT_WORD) begin
          aborting = 1'b1;
          aborted++;
        end else if (old && list[n].padded(p, ABORT_WORD)) begin
          aborting = 1'b1;
          aborted++;
        end else begin
          string sent;
          sent = "";
          foreach (list[n].words[i]) sent = {sent, $sformatf(" %08h", list[n].words[i])};
          fail($sformatf("%s: command %0d (%s, taken at %0.1f ns) got%s, expected %08h", what, n,
                         sent, list[n].taken, p.text(), list[n].want[0]));
        end
      end
      host_cycles(60);
      if (resp_q.size() > 0)
        fail($sformatf("%s: %0d response words beyond the last command, the first %08h", what,
                       resp_q.size(), resp_q[0]));
      resp_q.delete();
    endtask

    // Command stream against a stalled response port
    task automatic command_stream(int count, int percent);
      host_command list[$];
      int exact;
      int aborted;
      note($sformatf("%0d commands against a stalled response port", count));
      build_commands(count, 1'b1, list);
      mid_packet_stalls = 0;
      hout_credit = 0;
      hout_mode = 2;
      fork
        send_commands(list);
      join_none
      host_cycles(300);
      if (sender_done) fail("every command was taken while no response could leave");
      hout_mode = 1;
      hout_percent = percent;
      while (!sender_done) host_cycles(1);
      check_commands(list, 0, "stalled response port", exact, aborted);
      hout_mode = 0;
      if (mid_packet_stalls == 0) fail("hin_ready never fell while a packet was arriving");
      for (int n = list.size() - 1; n >= 0; n--)
        if (list[n].words[0] == header(CMD_WRITE, 1, ADDR_INDEX_SHIFT)) begin
          shadow_write(ADDR_INDEX_SHIFT, list[n].words[1]);
          break;
        end
      note($sformatf("%0d responses exact, hin_ready fell inside %0d packets", exact,
                     mid_packet_stalls));
      reg_check(ADDR_INDEX_SHIFT, shadow_shift);
    endtask

    // Sample reset with commands queued on both sides
    task automatic reset_in_stream(int count, bit inside_packet);
      host_command list[$];
      realtime reopened;
      int exact;
      int aborted;
      note($sformatf("sample reset with the command FIFO full, %s",
                     inside_packet ? "inside a packet" : "between packets"));
      build_commands(count, 1'b0, list);
      mid_packet_stalls = 0;
      hout_credit = 0;
      hout_mode = 2;
      fork
        send_commands(list);
      join_none
      host_cycles(300);
      // free one response word at a time until hin_ready stops a packet halfway
      if (inside_packet) begin
        for (int i = 0; i < 400 && !(sender_cut && hout_credit == 0); i++) begin
          if (hout_credit == 0) hout_credit = 1;
          host_cycles(4);
        end
        if (!sender_cut) fail("no packet was cut by hin_ready before the reset");
      end
      smp_reset(12);
      reopened = $realtime;
      host_cycles(20);
      hout_mode = 1;
      hout_percent = 35;
      while (!sender_done) host_cycles(1);
      check_commands(list, reopened, "sample reset in a full command stream", exact, aborted);
      hout_mode = 0;
      if (aborted == 0) fail("the sample reset aborted no command");
      note($sformatf("%0d responses exact, %0d commands aborted", exact, aborted));
      check_config();
    endtask

    // Host reset with both FIFOs full
    task automatic host_reset_in_stream(int count);
      host_command list[$];
      host_packet p;
      note("host reset with both FIFOs full");
      build_commands(count, 1'b0, list);
      hout_credit = 0;
      hout_mode = 2;
      fork
        send_commands(list);
      join_none
      host_cycles(300);
      @(posedge clk_host);
      #2.71;
      rst_host_n = 1'b0;
      sender_stop = 1'b1;
      host_cycles(6);
      while (!sender_done) host_cycles(1);
      sender_stop = 1'b0;
      hout_mode = 0;
      resp_q.delete();
      @(posedge clk_host);
      rst_host_n <= 1'b1;
      wait_hin_ready();
      host_cycles(40);
      if (resp_q.size() > 0)
        fail($sformatf("%0d response words of commands from before the host reset, the first %08h",
                       resp_q.size(), resp_q[0]));
      resp_q.delete();
      reg_check(ADDR_ID, 32'h50534900 + RULES);
      check_config();
    endtask

    // Overlapping resets with commands in flight
    task automatic overlapping_resets(bit sample_first, bit sample_released_first);
      host_command list[$];
      host_packet p;
      realtime released;
      int edges;
      string order;
      order = "host reset first";
      if (sample_first) order = "sample reset first";
      if (sample_released_first) order = {order, ", sample reset released first"};
      else order = {order, ", host reset released first"};
      note($sformatf("overlapping resets, %s", order));
      build_commands(24, 1'b0, list);
      hout_credit = 0;
      hout_mode = 2;
      fork
        send_commands(list);
      join_none
      host_cycles(120);
      hout_credit = 3;
      host_cycles(2);
      if (sample_first) begin
        @(posedge clk_smp);
        #(period_ns * 0.37);
        rst_smp_n = 1'b0;
        host_cycles(3);
        #1.9;
        rst_host_n = 1'b0;
        sender_stop = 1'b1;
      end else begin
        @(posedge clk_host);
        #2.71;
        rst_host_n = 1'b0;
        sender_stop = 1'b1;
        smp_cycles(3);
        #(period_ns * 0.29);
        rst_smp_n = 1'b0;
      end
      armed = 1'b0;
      epoch_known = 1'b0;
      shadow_reset();
      hout_mode = 0;
      while (!sender_done) host_cycles(1);
      sender_stop = 1'b0;
      hin_busy = 1'b1;
      hin_data <= header(CMD_READ, 0, ADDR_ID);
      hin_valid <= 1'b1;
      smp_cycles(10);
      resp_q.delete();

      // release in order
      if (sample_released_first) begin
        @(posedge clk_smp);
        rst_smp_n <= 1'b1;
        smp_cycles(9);
        @(posedge clk_host);
        rst_host_n <= 1'b1;
      end else begin
        @(posedge clk_host);
        rst_host_n <= 1'b1;
        host_cycles(9);
        @(posedge clk_smp);
        rst_smp_n <= 1'b1;
      end
      released = $realtime;

      // Count edges to the first taken word. hin_ready is sampled before each edge, so the edge
      // that raised it is one earlier.
      edges = 0;
      forever begin
        @(posedge clk_host);
        edges++;
        if (hin_ready === 1'b1) break;
        if (edges > 2000) begin
          fail("hin_ready never rises after both resets");
          $display("BENCH FAIL (run %s)", test_name);
          $finish;
        end
      end
      hin_valid <= 1'b0;
      hin_busy = 1'b0;
      if (edges - 1 > 12)
        fail($sformatf("hin_ready rose %0d clk_host edges after both resets, at most 12 allowed",
                       edges - 1));
      expect_packet(header(RSP_DATA, 1, ADDR_ID), "READ offered across both resets", p);
      if (p.words.size() == 2 && p.words[1] != 32'h50534900 + RULES)
        fail($sformatf("ID after both resets reads %08h", p.words[1]));

      // port stays open
      for (int i = 0; i < 40; i++) begin
        @(posedge clk_host);
        if (hin_ready !== 1'b1) begin
          fail("hin_ready fell again after both resets");
          break;
        end
      end
      if (resp_q.size() > 0)
        fail($sformatf("%0d response words after the read, the first %08h", resp_q.size(),
                       resp_q[0]));
      resp_q.delete();
      note($sformatf("hin_ready rose %0d clk_host edges after the later release", edges - 1));
      check_config();
      reg_check(ADDR_RECORD_COUNT, 32'h0);
      reg_check(ADDR_SEGMENT, 32'h0);
    endtask

    // Sample reset while ARM waits for the clear
    task automatic reset_during_arm();
      host_packet p;
      note("sample reset while ARM waits for the clear");
      smp_reset(6);
      wait_hin_ready();
      host_send('{header(CMD_ARM, 0, 0)});
      host_send('{header(CMD_READ, 0, ADDR_ID)});
      host_cycles(40);
      if (resp_q.size() > 0) fail($sformatf("ARM answered %08h during the clear", resp_q[0]));
      smp_reset(6);
      expect_packet(ABORT_WORD, "ARM aborted by the sample reset", p);
      expect_packet(ABORT_WORD, "READ behind the aborted ARM", p);
      wait_hin_ready();
      reg_check(ADDR_STATUS, STATUS_CLEARING, STATUS_CLEARING | STATUS_ARMED);
      smp_cycles(1100);
      reg_check(ADDR_STATUS, 32'h0, ~STATUS_MARKER_IGNORED);
      query_static(3, 0, WINDOW_ALL);
      host_cycles(40);
      if (resp_q.size() > 0) fail($sformatf("response word %08h after the query", resp_q[0]));
      resp_q.delete();
    endtask

    // Sample reset while control holds the first words of a command. The rest is taken and
    // discarded, the command gets ERROR 1, and the first command after the reset runs normally.
    task automatic reset_inside_command();
      for (int n = 0; n < 4; n++) begin
        logic [31:0] words[$];
        logic [31:0] rest[$];
        host_packet p;
        int sent;
        if (n == 0) words = '{header(CMD_WRITE, 1, ADDR_INDEX_SHIFT), 32'h1B};
        else query_words(n - 1, 0, WINDOW_ALL, words);
        sent = (n == 0) ? 1 : n;
        rest = words[sent:words.size() - 1];
        words = words[0:sent - 1];
        note($sformatf("sample reset after %0d of %0d words of a command", sent,
                       sent + rest.size()));
        host_send(words);
        host_cycles(60);
        if (resp_q.size() > 0)
          fail($sformatf("response word %08h to a partial command", resp_q[0]));
        smp_reset(8);
        host_send(rest);
        expect_packet(ABORT_WORD, "partial command cut by the sample reset", p);
        wait_hin_ready();
        reg_check(ADDR_ID, 32'h50534900 + RULES);
        reg_write(ADDR_INDEX_SHIFT, 32'h10 + n);
        reg_check(ADDR_INDEX_SHIFT, 32'h10 + n);
        reg_check(ADDR_RECORD_COUNT, 32'h0);
        host_cycles(20);
        if (resp_q.size() > 0)
          fail($sformatf("response word %08h beyond the commands", resp_q[0]));
        resp_q.delete();
      end

      // QUERY waiting for the clear
      note("sample reset while a query waits for the clear");
      begin
        logic [31:0] words[$];
        host_packet p;
        smp_reset(6);
        wait_hin_ready();
        query_words(2, 0, WINDOW_ALL, words);
        host_send(words);
        host_cycles(40);
        if (resp_q.size() > 0) fail($sformatf("QUERY answered %08h during the clear", resp_q[0]));
        smp_reset(6);
        expect_packet(ABORT_WORD, "QUERY aborted in the clear", p);
        wait_hin_ready();
        reg_check(ADDR_ID, 32'h50534900 + RULES);
        query_static(1, 0, WINDOW_ALL);
        check_config();
      end
    endtask

    // Two sample resets close together in a command stream, the host holding an offered word
    // through the first and, every second pass, through both
    task automatic reset_twice_in_stream();
      for (int pass = 0; pass < 10; pass++) begin
        host_command list[$];
        realtime first_release;
        realtime reopened;
        int gap;
        int exact;
        int aborted;
        string port;
        gap = 4 * (pass / 2);
        port = "draining between them";
        if (pass % 2) port = "stalled throughout";
        note($sformatf("two sample resets %0d clk_host cycles apart, response port %s", gap,
                       port));
        build_commands(40, 1'b0, list);
        hout_credit = 0;
        hout_mode = 2;
        fork
          send_commands(list);
        join_none
        host_cycles(80);
        smp_reset(4);
        first_release = $realtime;
        if (pass % 2 == 0) begin
          hout_mode = 1;
          hout_percent = 50;
        end
        host_cycles(gap);
        smp_reset(4);
        reopened = $realtime;
        host_cycles(10);
        hout_mode = 1;
        hout_percent = 50;
        while (!sender_done) host_cycles(1);
        check_commands(list, reopened, "two sample resets", exact, aborted, first_release);
        hout_mode = 0;
        if (aborted == 0) fail("the sample resets aborted no command");
        reg_check(ADDR_ID, 32'h50534900 + RULES);
      end
      check_config();
    endtask

    // Sample resets in dense pulses on every rule
    task automatic resets_in_dense_traffic();
      // Start from a reset, because the model has not seen the case's pulses.
      smp_reset(6, 1'b0);
      wait_hin_ready();
      for (int n = 0; n < 4; n++) begin
        bit stale_in_reset;
        int first_sample;
        string during;
        stale_in_reset = (n % 2) == 0;
        first_sample = (n < 2) ? 230 : 0;
        during = "no word during the reset";
        if (stale_in_reset) during = "valid words during the reset";
        note($sformatf("sample reset in dense pulses, %s, first sample %0d", during,
                       first_sample));
        configure_rules(all_rules());
        tolerant = 1'b1;
        model_active = 1'b1;
        ready_mode = 1;
        ready_percent = 40;
        wave_dense(400);
        wave_flush();
        while (smp_queue.size() > 200) smp_cycles(1);

        // middle values around the reset
        smp_queue.delete();
        smp_tag_queue.delete();
        queue_word(1'b1, 1'b0, {16{8'd50}});
        queue_word(1'b1, 1'b1, {16{8'd50}});
        smp_cycles(3);
        @(posedge clk_smp);
        #(period_ns * 0.37);
        rst_smp_n = 1'b0;
        armed = 1'b0;
        epoch_known = 1'b0;
        shadow_reset();
        if (stale_in_reset)
          for (int i = 0; i < 8; i++) queue_word(1'b1, i % 3 == 0, {16{8'd50 + 8'(i)}});
        smp_cycles(12);
        rst_smp_n <= 1'b1;
        ready_mode = 0;
        wait_hin_ready();

        // reset values
        smp_cycles(20);
        reg_check(ADDR_RECORD_COUNT, 32'h0);
        reg_check(ADDR_SEGMENT, 32'h0);
        for (int r = 0; r < RULES; r++) reg_check(rule_addr(r, REG_DROPS), 32'h0);
        check_config();
        check_header(0, 1'b0);

        // Send no valid word until every rule is enabled, so that a stale previous sample
        // would move the first crossing, at sample 0.
        tolerant = 1'b0;
        configure_rules(all_rules());
        smp_cycles(20);
        wave_flat(first_sample, 9, 0);
        wave_flat(wave_base, 16 * 3 - 9, 0);
        wave_sparse(40);
        wave_flush();
        drain();
        finish_stream("after a reset in dense pulses");
        reg_check(ADDR_RECORD_COUNT, 32'(rx_rec.size()), 32'hFFFFF);
        if (rx_rec.size() == 0) fail("no record after the reset in dense pulses");
        else begin
          logic [51:0] lead;
          lead = record_end(rx_rec[0]) - 52'(record_width(rx_rec[0]));
          if (lead[7:4] != 4'd0 || !rx_rec[0][120 + FLAG_NO_PREV])
            fail($sformatf("the first record after the reset does not start at sample 0: %s",
                           record_text(rx_rec[0])));
        end
      end
    endtask

    // -------------------------------------------------------------------
    // Index, arm and queries
    // -------------------------------------------------------------------

    function automatic void index_reset_state();
      armed = 1'b0;
      epoch_known = 1'b0;
    endfunction

    task automatic arm(output longint a);
      host_packet p;
      longint count_send;
      count_send = smp_count;
      host_send('{header(CMD_ARM, 0, 0)});
      expect_packet(header(RSP_ARMED, 2, 0), "ARM", p);
      a = {p.words[1][11:0], p.words[2]};
      take_arm(a, count_send);
    endtask

    function automatic void take_arm(longint a, longint count_send);
      if (a < count_send + 1023 || a > smp_count)
        fail($sformatf("arm count %0d outside [%0d, %0d]", a, count_send + 1023, smp_count));
      armed = 1'b1;
      arm_a = a;
      arm_b = int'(shadow_shift[4:0]);
      if (epoch_known) epoch_value = ~epoch_value;
      note($sformatf("armed, A = %0d, B = %0d", arm_a, arm_b));
    endfunction

    function automatic void query_words(int zoom, longint window_start, longint window_end,
                                        ref logic [31:0] words[$]);
      words.delete();
      words.push_back(header(CMD_QUERY, 4, zoom));
      words.push_back({12'd0, window_start[51:32]});
      words.push_back(window_start[31:0]);
      words.push_back({12'd0, window_end[51:32]});
      words.push_back(window_end[31:0]);
    endfunction

    // Collect rows up to the final packet of a query. With record_limit at 0 or more, a
    // RECORD row beyond that many fails at once and stops the run.
    task automatic collect_query(ref host_packet rows[$], output host_packet final_packet,
                                 input int record_limit = -1);
      host_packet p;
      int record_rows;
      rows.delete();
      record_rows = 0;
      forever begin
        get_packet(p);
        if (p.kind() == RSP_NODE || p.kind() == RSP_RECORD || p.kind() == RSP_OFFCHIP) begin
          rows.push_back(p);
          if (p.kind() == RSP_RECORD) record_rows++;
          if (record_limit >= 0 && record_rows > record_limit) begin
            fail($sformatf("query gave %0d record rows, at most %0d can be on chip; row %0d:%s",
                           record_rows, record_limit, rows.size() - 1, p.text()));
            $display("BENCH FAIL (record rows over %0d, run %s)", record_limit, test_name);
            // Under Verilator 5.046 a $finish written here leaves the loop and runs the caller
            // on, with no final packet, up to its next wait. $finish therefore runs in a
            // process of its own while this one waits.
            fork
              $finish;
            join_none
            forever @(posedge clk_host);
          end
          continue;
        end
        final_packet = p;
        break;
      end
    endtask

    function automatic void check_epoch(host_packet p);
      bit e;
      e = p.words[1][3];
      if (!epoch_known) begin
        epoch_known = 1'b1;
        epoch_value = e;
      end else if (e != epoch_value)
        fail($sformatf("node epoch %0d, expected %0d: %s", e, epoch_value, p.text()));
    endfunction

    function automatic void check_trailer(host_packet t, int status, int node_reads_want,
                                          int record_reads_want, int offchip_want);
      int node_reads;
      int record_reads;
      int walk;
      int latency;
      int reads;
      if (t.words.size() != 5 || t.kind() != RSP_TRAILER) begin
        fail($sformatf("query ended with%s instead of a trailer", t.text()));
        return;
      end
      if (int'(t.arg()) != status)
        fail($sformatf("trailer status %0d, expected %0d", t.arg(), status));
      node_reads = int'(t.words[1]);
      record_reads = int'(t.words[2]);
      walk = int'(t.words[3]);
      latency = int'(t.words[4][7:0]);
      reads = node_reads + record_reads;
      trailers++;
      if (node_reads_want >= 0 && node_reads != node_reads_want)
        fail($sformatf("trailer node reads %0d, expected %0d", node_reads, node_reads_want));
      if (record_reads_want >= 0 && record_reads != record_reads_want)
        fail($sformatf("trailer record reads %0d, expected %0d", record_reads,
                       record_reads_want));
      if (offchip_want >= 0 && int'(t.words[4][31:16]) != offchip_want)
        fail($sformatf("trailer off-chip records %0d, expected %0d", t.words[4][31:16],
                       offchip_want));
      if (status == 0) begin
        if (walk > 2 * reads || walk < 2 * reads - 2)
          fail($sformatf("trailer walk cycles %0d for %0d reads", walk, reads));
        if (record_reads > 0 && latency != 4)
          fail($sformatf("trailer record-read latency %0d, expected 4", latency));
        if (record_reads == 0 && latency != 0)
          fail($sformatf("trailer record-read latency %0d with no record read", latency));
        if (reads > 0 && real'(walk) / real'(reads) > walk_ratio_max)
          walk_ratio_max = real'(walk) / real'(reads);
        if (latency > latency_max) latency_max = latency;
      end
    endfunction

    // Rows that a query of a settled index returns. The walk reads the overlapping level-2
    // nodes and the overlapping children of every non-empty node that it enters.
    function automatic void expected_rows(int zoom, longint ws, longint we, int accepted,
                                          ref host_packet rows[$], output int node_reads,
                                          output int record_reads, output int offchip_total);
      rows.delete();
      node_reads = 0;
      record_reads = 0;
      offchip_total = 0;
      for (int m = 0; m < 16; m++) begin
        if (!node_overlaps(arm_a, arm_b, 2, m, ws, we)) continue;
        node_reads++;
        if (image_end.count[2][m] == 0) continue;
        if (zoom == 3) begin
          rows.push_back(node_row(2, m));
          continue;
        end
        for (int j = 8 * m; j < 8 * m + 8; j++) begin
          if (!node_overlaps(arm_a, arm_b, 1, j, ws, we)) continue;
          node_reads++;
          if (image_end.count[1][j] == 0) continue;
          if (zoom == 2) begin
            rows.push_back(node_row(1, j));
            continue;
          end
          for (int i = 8 * j; i < 8 * j + 8; i++) begin
            int first;
            int count;
            int off;
            if (!node_overlaps(arm_a, arm_b, 0, i, ws, we)) continue;
            node_reads++;
            if (image_end.count[0][i] == 0) continue;
            if (zoom == 1) begin
              rows.push_back(node_row(0, i));
              continue;
            end
            first = image_end.first[0][i];
            count = (image_end.count[0][i] > 32767) ? 32767 : image_end.count[0][i];
            off = 0;
            for (int s = first; s < first + count; s++) begin
              record_reads++;
              if (s >= accepted - 1024) begin
                longint stamp;
                stamp = longint'(record_end(rx_rec[s]));
                if (stamp >= ws && stamp < we) rows.push_back(record_row(s));
              end else off++;
            end
            if (off > 0) begin
              host_packet p;
              p = new();
              p.words.push_back(header(RSP_OFFCHIP, 2, i));
              p.words.push_back({12'd0, 20'(first)});
              p.words.push_back({1'b0, 15'(count), 16'(off)});
              rows.push_back(p);
              offchip_total += off;
            end
          end
        end
      end
    endfunction

    function automatic host_packet node_row(int level, int index);
      host_packet p;
      logic [63:0] n;
      p = new();
      n = image_end.node(level, index);
      p.words.push_back(header(RSP_NODE, 2, (level << 16) | index));
      p.words.push_back(n[63:32]);
      p.words.push_back(n[31:0]);
      return p;
    endfunction

    function automatic host_packet record_row(int s);
      host_packet p;
      p = new();
      p.words.push_back(header(RSP_RECORD, 4, s & 'hFFFFF));
      p.words.push_back(rx_rec[s][127:96]);
      p.words.push_back(rx_rec[s][95:64]);
      p.words.push_back(rx_rec[s][63:32]);
      p.words.push_back(rx_rec[s][31:0]);
      return p;
    endfunction

    // Query of a settled index: every row and the trailer are exact
    task automatic query_static(int zoom, longint ws, longint we);
      logic [31:0] words[$];
      host_packet rows[$];
      host_packet t;
      query_words(zoom, ws, we, words);
      host_send(words);
      collect_query(rows, t);
      check_static(zoom, ws, we, rows, t);
    endtask

    // compare rows and trailer with the settled index
    function automatic void check_static(int zoom, longint ws, longint we, ref host_packet rows[$],
                                         input host_packet t);
      host_packet want[$];
      int node_reads;
      int record_reads;
      int offchip_total;
      int shown;
      image_end.build(rx_rec, rx_rec.size(), armed, arm_a, arm_b);
      expected_rows(zoom, ws, we, rx_rec.size(), want, node_reads, record_reads, offchip_total);
      shown = 0;
      for (int i = 0; i < rows.size() || i < want.size(); i++) begin
        bit same;
        if (i >= rows.size() || i >= want.size()) same = 1'b0;
        else begin
          same = rows[i].words.size() == want[i].words.size();
          if (rows[i].kind() == RSP_NODE) begin
            if (rows[i].words.size() == 3) check_epoch(rows[i]);
            same = same && rows[i].words[0] == want[i].words[0] &&
                   (rows[i].words[1] & ~32'h8) == want[i].words[1] &&
                   rows[i].words[2] == want[i].words[2];
          end else if (same) begin
            foreach (want[i].words[k]) same = same && rows[i].words[k] === want[i].words[k];
          end
        end
        if (!same && shown < 6) begin
          shown++;
          fail($sformatf("query zoom %0d row %0d:\n    expected%s\n    received%s", zoom, i,
                         (i < want.size()) ? want[i].text() : " nothing",
                         (i < rows.size()) ? rows[i].text() : " nothing"));
        end
      end
      check_trailer(t, armed ? 0 : 2, armed ? node_reads : -1, armed ? record_reads : -1,
                    armed ? offchip_total : -1);
      note($sformatf("query zoom %0d [%0d, %0d): %0d rows, trailer%s", zoom, ws, we,
                     rows.size(), t.text()));
    endfunction

    // Query while records arrive: rows are checked against what was seen before and after
    task automatic query_dynamic(int zoom, longint ws, longint we, bit complete = 1'b1,
                                 int status = 0, bit wait_response = 1'b1);
      logic [31:0] words[$];
      host_packet rows[$];
      host_packet t;
      int seen_send;
      query_words(zoom, ws, we, words);
      seen_send = rx_rec.size();
      host_send(words);
      collect_query(rows, t);
      smp_cycles(30);
      check_dynamic(zoom, ws, we, seen_send, rx_rec.size(), rows, t, complete, status);
    endtask

    task automatic check_dynamic(int zoom, longint ws, longint we, int seen_send, int seen_end,
                                 ref host_packet rows[$], input host_packet t, input bit complete,
                                 input int status);
      int level;
      longint last_key;
      int offchip_sum;
      int record_rows;
      bit appeared[1024];
      int leaf_rows[1024];
      int surely_off_below;
      int surely_on_from;
      level = (zoom == 0) ? 0 : zoom - 1;
      image_send.build(rx_rec, seen_send, armed, arm_a, arm_b);
      image_end.build(rx_rec, seen_end, armed, arm_a, arm_b);
      surely_off_below = seen_send - 1024;
      surely_on_from = seen_end + 8 - 1024;
      last_key = -1;
      offchip_sum = 0;
      record_rows = 0;
      for (int i = 0; i < 1024; i++) begin
        appeared[i] = 1'b0;
        leaf_rows[i] = 0;
      end

      foreach (rows[n]) begin
        host_packet p;
        longint key;
        p = rows[n];
        if (p.kind() == RSP_NODE && zoom > 0 && p.words.size() == 3) begin
          int index;
          int count;
          int first;
          logic [63:0] node;
          logic [23:0] wmin;
          logic [23:0] wmax;
          index = int'(p.arg()[9:0]);
          node = {p.words[1], p.words[2]};
          count = int'(node[34:20]);
          first = int'(node[19:0]);
          check_epoch(p);
          key = index;
          if (int'(p.arg()[17:16]) != level || p.arg()[23:18] != 0 || p.arg()[15:10] != 0 ||
              index >= (1024 >> (3 * level)))
            fail($sformatf("zoom %0d node row with argument %06h", zoom, p.arg()));
          else if (!node_overlaps(arm_a, arm_b, level, index, ws, we))
            fail($sformatf("node row %0d.%0d does not overlap the window", level, index));
          else if (count < image_send.count[level][index] ||
                   count > image_end.count[level][index] || count == 0)
            fail($sformatf("node %0d.%0d count %0d outside [%0d, %0d]", level, index, count,
                           image_send.count[level][index], image_end.count[level][index]));
          else if (first != image_end.first[level][index])
            fail($sformatf("node %0d.%0d first %0d, expected %0d", level, index, first,
                           image_end.first[level][index]));
          else begin
            wmin = 24'hFFFFFF;
            wmax = 24'd0;
            for (int s = first; s < first + count; s++) begin
              if (record_width(rx_rec[s]) < wmin) wmin = record_width(rx_rec[s]);
              if (record_width(rx_rec[s]) > wmax) wmax = record_width(rx_rec[s]);
            end
            if (node[49:36] != width_float(wmin, 1'b0) || node[63:50] != width_float(wmax, 1'b1))
              fail($sformatf("node %0d.%0d widths %h/%h, expected %h/%h over %0d records",
                             level, index, node[49:36], node[63:50], width_float(wmin, 1'b0),
                             width_float(wmax, 1'b1), count));
            appeared[index] = 1'b1;
          end
        end else if (p.kind() == RSP_RECORD && zoom == 0 && p.words.size() == 5) begin
          int s;
          int leaf;
          longint stamp;
          s = int'(p.arg()[19:0]);
          record_rows++;
          if (s >= seen_end) begin
            fail($sformatf("record row %0d is newer than every record seen", s));
            continue;
          end
          leaf = image_end.leaf_of[s];
          key = longint'(leaf) * 4194304 + s;
          stamp = longint'(record_end(rx_rec[s]));
          if ({p.words[1], p.words[2], p.words[3], p.words[4]} !== rx_rec[s])
            fail($sformatf("record row %0d:\n    expected %s\n    received %s", s,
                           record_text(rx_rec[s]),
                           record_text({p.words[1], p.words[2], p.words[3], p.words[4]})));
          else if (leaf < 0 || !node_overlaps(arm_a, arm_b, 0, leaf, ws, we))
            fail($sformatf("record row %0d is not in an overlapping leaf", s));
          else if (stamp < ws || stamp >= we)
            fail($sformatf("record row %0d ends outside the window", s));
          else if (s < surely_off_below)
            fail($sformatf("record row %0d was overwritten before the query", s));
          else begin
            leaf_rows[leaf]++;
            if (s < surely_on_from) zone_rows++;
          end
        end else if (p.kind() == RSP_OFFCHIP && zoom == 0 && p.words.size() == 3) begin
          int leaf;
          int count;
          int off;
          int first;
          int low;
          int high;
          leaf = int'(p.arg()[9:0]);
          key = longint'(leaf) * 4194304 + 4194303;
          first = int'(p.words[1][19:0]);
          count = int'(p.words[2][30:16]);
          off = int'(p.words[2][15:0]);
          offchip_sum += off;
          low = 0;
          high = count;
          for (int s = first; s < first + count && s < seen_end; s++) begin
            if (s < surely_off_below) low++;
            if (s >= surely_on_from) high--;
          end
          if (first != image_end.first[0][leaf])
            fail($sformatf("off-chip row of leaf %0d first %0d, expected %0d", leaf, first,
                           image_end.first[0][leaf]));
          else if (count < image_send.count[0][leaf] || count > image_end.count[0][leaf])
            fail($sformatf("off-chip row of leaf %0d count %0d outside [%0d, %0d]", leaf, count,
                           image_send.count[0][leaf], image_end.count[0][leaf]));
          else if (off < low || off > high || off == 0)
            fail($sformatf("off-chip row of leaf %0d: %0d records off chip, expected %0d to %0d",
                           leaf, off, low, high));
          else if (leaf_rows[leaf] + off > count)
            fail($sformatf("leaf %0d gives %0d rows and %0d off chip for %0d records", leaf,
                           leaf_rows[leaf], off, count));
          else if (node_start(arm_a, arm_b, 0, leaf) >= ws && node_end(arm_a, arm_b, 0, leaf) <= we &&
                   leaf_rows[leaf] + off != count)
            fail($sformatf("leaf %0d inside the window gives %0d rows and %0d off chip for %0d",
                           leaf, leaf_rows[leaf], off, count));
          if (off > low) zone_off += off - low;
          appeared[leaf] = 1'b1;
        end else begin
          fail($sformatf("unexpected row for zoom %0d:%s", zoom, p.text()));
          continue;
        end
        if (key <= last_key) fail($sformatf("row out of walk order:%s", p.text()));
        last_key = key;
      end

      // rows that must be there
      if (complete) begin
        if (zoom > 0) begin
          for (int i = 0; i < (1024 >> (3 * level)); i++)
            if (image_send.count[level][i] > 0 && node_overlaps(arm_a, arm_b, level, i, ws, we) &&
                !appeared[i])
              fail($sformatf("node %0d.%0d with %0d records is missing", level, i,
                             image_send.count[level][i]));
        end else begin
          for (int leaf = 0; leaf < 1024; leaf++) begin
            int need_off;
            int need_rows;
            if (image_send.count[0][leaf] == 0 || !node_overlaps(arm_a, arm_b, 0, leaf, ws, we))
              continue;
            need_off = 0;
            need_rows = 0;
            for (int s = image_send.first[0][leaf];
                 s < image_send.first[0][leaf] + image_send.count[0][leaf]; s++) begin
              longint stamp;
              stamp = longint'(record_end(rx_rec[s]));
              if (s < surely_off_below) need_off++;
              else if (s >= surely_on_from && stamp >= ws && stamp < we) need_rows++;
            end
            if (leaf_rows[leaf] < need_rows)
              fail($sformatf("leaf %0d gave %0d record rows, at least %0d expected", leaf,
                             leaf_rows[leaf], need_rows));
            if (need_off > 0 && !appeared[leaf])
              fail($sformatf("leaf %0d has %0d records off chip but no off-chip row", leaf,
                             need_off));
          end
        end
      end

      if (status == 0) begin
        check_trailer(t, 0, -1, -1, offchip_sum);
        if (t.words.size() == 5 && int'(t.words[2]) < record_rows + offchip_sum)
          fail($sformatf("trailer record reads %0d below %0d rows and %0d off chip", t.words[2],
                         record_rows, offchip_sum));
      end else if (t.words.size() < 1 || t.words[0] !== header(RSP_TRAILER, 4, status))
        fail($sformatf("query ended with%s, expected a trailer with status %0d", t.text(),
                       status));
      note($sformatf("query zoom %0d [%0d, %0d) during traffic: %0d rows, records seen %0d to %0d, trailer%s",
                     zoom, ws, we, rows.size(), seen_send, seen_end, t.text()));
    endtask

    // -------------------------------------------------------------------
    // Segment headers
    // -------------------------------------------------------------------

    // Segment header against the records seen, for the latest opening of number n
    task automatic check_header(int n, bit settled = 1'b1);
      host_packet p;
      logic [95:0] h;
      int opening;
      int first;
      int count;
      int count_send;
      int seen_send;
      opening = seg_history.size() - 1;
      while (opening >= 0 && opening % 256 != n) opening--;
      if (opening < 0) begin
        fail($sformatf("segment %0d was never opened", n));
        return;
      end
      seen_send = rx_rec.size();
      host_send('{header(CMD_SEGMENT, 0, n)});
      expect_packet(header(RSP_HEADER, 3, n), $sformatf("SEGMENT %0d", n), p);
      if (p.words.size() != 4) return;
      smp_cycles(30);
      h = {p.words[1], p.words[2], p.words[3]};
      first = -1;
      count = 0;
      count_send = 0;
      foreach (rx_seg[s]) begin
        if (rx_seg[s] == opening) begin
          if (first < 0) first = s;
          count++;
          if (s < seen_send) count_send++;
        end else if (first < 0 && rx_seg[s] > opening) first = s;
      end
      if (first < 0) first = rx_rec.size();
      if (h[43:0] != 44'(seg_history[opening]) || h[47:44] != 0 || h[95:92] != 0)
        fail($sformatf("segment %0d header trigger %0d, expected %0d (%024h)", n, h[43:0],
                       seg_history[opening], h));
      if (settled) begin
        if (h[67:48] != 20'(first) || h[91:68] != 24'(count))
          fail($sformatf("segment %0d header first %0d count %0d, expected %0d and %0d", n,
                         h[67:48], h[91:68], first, count));
      end else begin
        // with no record yet, first is the next sequence number at the read
        if ((h[91:68] > 0 && h[67:48] != 20'(first)) ||
            (h[91:68] == 0 && (int'(h[67:48]) < seen_send || int'(h[67:48]) > first)) ||
            int'(h[91:68]) < count_send || int'(h[91:68]) > count)
          fail($sformatf("open segment %0d header first %0d count %0d, expected %0d and %0d to %0d",
                         n, h[67:48], h[91:68], first, count_send, count));
      end
      note($sformatf("segment %0d header: trigger %0d, first %0d, count %0d", n, h[43:0],
                     h[67:48], h[91:68]));
    endtask

    // Every header of the latest lap of segment numbers
    task automatic check_all_headers();
      int last;
      last = seg_history.size() - 1;
      for (int k = (last > 255) ? last - 255 : 0; k <= last; k++) check_header(k % 256);
      note($sformatf("%0d segments opened, %0d headers checked", last + 1, (last > 255) ? 256 : last + 1));
    endtask

    // -------------------------------------------------------------------
    // Record stream completion
    // -------------------------------------------------------------------

    // Wait for the stimulus to finish and the east port to go quiet
    task automatic drain(int quiet_cycles = 300);
      int quiet;
      int last;
      wait_queue_empty();
      quiet = 0;
      last = rx_rec.size();
      while (quiet < quiet_cycles) begin
        @(posedge clk_smp);
        if (rx_rec.size() != last || rec_valid === 1'b1) begin
          quiet = 0;
          last = rx_rec.size();
        end else quiet++;
      end
    endtask

    // Check the stream against the expectation and the drop counters
    task automatic finish_stream(string what, bit drops_required = 1'b0);
      int total_drops;
      if (!tolerant) begin
        if (exp_rec.size() > 0) begin
          fail($sformatf("%s: %0d expected records never came, the first is %s", what,
                         exp_rec.size(), record_text(exp_rec[0])));
          exp_rec.delete();
          exp_slack.delete();
        end
      end else begin
        while (exp_rec.size() > 0) begin
          logic [127:0] r;
          r = exp_rec[0];
          remove_expected(0);
          rule_events[record_rule(r)].push_back(-1);
        end
      end
      total_drops = 0;
      for (int r = 0; r < RULES; r++) begin
        logic [31:0] value;
        int gaps;
        int received;
        bit flag[$];
        int gap_at[$];
        reg_read(rule_addr(r, REG_DROPS), value);
        gaps = 0;
        received = 0;
        foreach (rule_events[r][i]) begin
          if (rule_events[r][i] < 0) begin
            gaps++;
            if (gap_at.size() == 0 || gap_at[gap_at.size() - 1] != received)
              gap_at.push_back(received);
          end else begin
            flag.push_back(rule_events[r][i] != 0);
            received++;
          end
        end
        total_drops += gaps;
        if (value !== 32'((gaps > 65535) ? 65535 : gaps))
          fail($sformatf("%s: rule %0d DROPS reads %0d, %0d pulses are missing", what, r, value,
                         gaps));

        // a DROP flag sits on one of the two records pending at the drop or the next one
        foreach (gap_at[g]) begin
          int p;
          bit found;
          p = gap_at[g];
          found = 1'b0;
          for (int f = p - 2; f <= p; f++) if (f >= 0 && f < flag.size() && flag[f]) found = 1'b1;
          if (!found && p < flag.size())
            fail($sformatf("%s: rule %0d lost pulses after its record %0d, no DROP flag near",
                           what, r, p));
        end
        foreach (flag[f]) begin
          bit explained;
          if (!flag[f]) continue;
          explained = 1'b0;
          foreach (gap_at[g]) if (gap_at[g] >= f && gap_at[g] <= f + 2) explained = 1'b1;
          if (!explained)
            fail($sformatf("%s: rule %0d record %0d carries DROP with no pulse missing", what, r,
                           f));
        end
        if (lost_received[r] > lost_expected[r])
          fail($sformatf("%s: rule %0d has %0d LOST flags, at most %0d expected", what, r,
                         lost_received[r], lost_expected[r]));
      end
      if (drops_required && total_drops == 0)
        fail($sformatf("%s: no pulse was dropped, the stream did not saturate", what));
      note($sformatf("%s: %0d records received, %0d pulses dropped", what, rx_rec.size(),
                     total_drops));
    endtask

    // -------------------------------------------------------------------
    // Cases
    // -------------------------------------------------------------------

    task automatic load_case(string name);
      string dir;
      int fd;
      dir = {case_root, "/", name};
      foreach (case_config[i]) case_config[i] = '1;
      foreach (case_counts[i]) case_counts[i] = '0;
      fd = $fopen({dir, "/counts.hex"}, "r");
      if (fd == 0) begin
        fail($sformatf("case %s is missing (%s)", name, dir));
        $display("BENCH FAIL (run %s cannot run without case %s)", test_name, name);
        $finish;
      end
      $fclose(fd);
      $readmemh({dir, "/counts.hex"}, case_counts);
      case_words = int'(case_counts[0]);
      case_record_count = int'(case_counts[1]);
      if (case_words > CASE_MAX_WORDS || case_record_count > CASE_MAX_RECORDS || case_words == 0) begin
        fail($sformatf("case %s has %0d words and %0d records", name, case_words,
                       case_record_count));
        $display("BENCH FAIL (run %s)", test_name);
        $finish;
      end
      $readmemh({dir, "/config.hex"}, case_config);
      $readmemh({dir, "/samples.hex"}, case_samples, 0, case_words - 1);
      $readmemh({dir, "/hits.hex"}, case_hits, 0, case_words - 1);
      if (case_record_count > 0)
        $readmemh({dir, "/records.hex"}, case_records, 0, case_record_count - 1);
      case_config_lines = 0;
      while (case_config_lines < CASE_MAX_CONFIG && case_config[case_config_lines] != '1)
        case_config_lines++;
      note($sformatf("case %s: %0d words, %0d records, %0d configuration writes", name,
                     case_words, case_record_count, case_config_lines));
      check_case_files(name);
    endtask

    // Replay the case through the reference model. The block is checked against the model,
    // and the case's own files must agree with it.
    function automatic void check_case_files(string name);
      qualifier_model m;
      logic [7:0] segment;
      bit previous_marker;
      int record_errors;
      int hit_errors;
      m = new(RULES);
      for (int i = 0; i < case_config_lines; i++)
        apply_config(m, int'(case_config[i][43:32]), case_config[i][31:0]);
      case_model_records.delete();
      segment = '0;
      previous_marker = 1'b0;
      hit_errors = 0;
      for (int i = 0; i < case_words; i++) begin
        logic [127:0] records[$];
        logic [31:0] hits;
        records.delete();
        hits = '0;
        if (case_samples[i][128]) begin
          if (case_samples[i][129] && !previous_marker) segment++;
          previous_marker = case_samples[i][129];
          m.process_word(i, segment, case_samples[i][127:0], records, hits);
          foreach (records[k]) case_model_records.push_back(records[k]);
        end
        if (hits != case_hits[i]) begin
          hit_errors++;
          if (hit_errors <= 3)
            fail($sformatf("case %s hits.hex word %0d is %h, the specification gives %h", name,
                           i, case_hits[i], hits));
        end
      end
      record_errors = 0;
      if (case_model_records.size() != case_record_count)
        fail($sformatf("case %s records.hex has %0d records, the specification gives %0d",
                       name, case_record_count, case_model_records.size()));
      for (int i = 0; i < case_record_count && i < case_model_records.size(); i++)
        if (case_records[i] != case_model_records[i]) begin
          record_errors++;
          if (record_errors <= 3)
            fail($sformatf("case %s records.hex record %0d differs from the specification\n    file %s\n    spec %s",
                           name, i, record_text(case_records[i]),
                           record_text(case_model_records[i])));
        end
      if (record_errors > 0 || hit_errors > 0)
        fail($sformatf("case %s: %0d records and %0d hit words differ from the specification; the block is checked against the specification",
                       name, record_errors, hit_errors));
    endfunction

    task automatic write_case_config();
      for (int i = 0; i < case_config_lines; i++)
        reg_write(int'(case_config[i][43:32]), case_config[i][31:0]);
    endtask

    // Queue the case's words, expectations follow from the case's files
    task automatic play_case();
      case_active = 1'b1;
      for (int i = 0; i < case_words; i++)
        queue_word(case_samples[i][128], case_samples[i][129], case_samples[i][127:0], i);
    endtask

    // Configure, play and check one case
    task automatic run_case(string name, bit allow_drops, bit drops_required = 1'b0);
      load_case(name);
      tolerant = allow_drops;
      model_active = 1'b0;
      write_case_config();
      smp_cycles(4);
      play_case();
      drain();
      finish_stream($sformatf("case %s", name), drops_required);
      reg_check(ADDR_RECORD_COUNT, 32'(rx_rec.size()), 32'hFFFFF);
    endtask

    // -------------------------------------------------------------------
    // Own stimulus
    // -------------------------------------------------------------------

    // Eight rules with different levels, polarities and windows
    task automatic configure_rules(logic [31:0] enable_mask);
      for (int r = 0; r < RULES; r++) begin
        logic [31:0] levels;
        logic [31:0] wmin;
        logic [31:0] wmax;
        logic [31:0] amp;
        logic [31:0] imin;
        wmin = 0;
        wmax = 24'hFFFFFF;
        amp = 32'hFF00;
        imin = 0;
        case (r % 8)
          0: levels = {16'h0000, 8'd90, 8'd60};
          1: begin
            levels = {16'h0000, 8'd170, 8'd140};
            wmin = 32;
            wmax = 6000;
          end
          2: levels = {16'h0001, 8'd25, 8'd15};
          3: begin
            levels = {16'h0000, 8'd110, 8'd100};
            amp = {16'h0, 8'd240, 8'd180};
          end
          4: begin
            levels = {16'h0000, 8'd220, 8'd200};
            imin = 1000;
          end
          5: begin
            levels = {16'h0000, 8'd80, 8'd80};
            wmin = 100;
          end
          6: levels = {16'h0001, 8'd35, 8'd30};
          default: begin
            levels = {16'h0000, 8'd120, 8'd50};
            amp = {16'h0, 8'd200, 8'd0};
          end
        endcase
        reg_write(rule_addr(r, REG_LEVELS), levels);
        reg_write(rule_addr(r, REG_WIDTH_MIN), wmin);
        reg_write(rule_addr(r, REG_WIDTH_MAX), wmax);
        reg_write(rule_addr(r, REG_AMPLITUDE), amp);
        reg_write(rule_addr(r, REG_INTERVAL_MIN), imin);
        reg_write(rule_addr(r, REG_INTERVAL_MAX), 24'hFFFFFF);
      end
      reg_write(ADDR_RULE_ENABLE, enable_mask);
      smp_cycles(4);
    endtask

    function automatic logic [31:0] all_rules();
      return (32'd1 << RULES) - 1;
    endfunction

    // -------------------------------------------------------------------
    // Runs
    // -------------------------------------------------------------------

    // Register map, reset values, unlisted addresses and bad commands
    task automatic test_registers();
      logic [31:0] value;
      int listed[$];
      int unlisted[$];
      note("register map");
      reg_check(ADDR_ID, 32'h50534900 + RULES);

      // reset values, after the index clear
      value = STATUS_CLEARING;
      for (int i = 0; i < 100 && (value & STATUS_CLEARING) != 0; i++) reg_read(ADDR_STATUS, value);
      reg_check(ADDR_STATUS, 32'h0);
      reg_check(ADDR_RULE_ENABLE, 32'h0);
      reg_check(ADDR_INDEX_SHIFT, 32'h0);
      reg_check(ADDR_RECORD_COUNT, 32'h0);
      reg_check(ADDR_ARM_COUNT_LO, 32'h0);
      reg_check(ADDR_ARM_COUNT_HI, 32'h0);
      reg_check(ADDR_SEGMENT, 32'h0);
      for (int r = 0; r < RULES; r++) reg_check(rule_addr(r, REG_DROPS), 32'h0);
      check_config();

      // every writable bit, then a distinct pattern in each register
      listed = '{ADDR_RULE_ENABLE, ADDR_INDEX_SHIFT};
      for (int r = 0; r < RULES; r++)
        for (int offset = 0; offset < 6; offset++) listed.push_back(rule_addr(r, offset));
      foreach (listed[i]) reg_write(listed[i], 32'hFFFFFFFF);
      check_config();
      foreach (listed[i]) reg_write(listed[i], 32'h00A5C3 ^ (i * 32'h010203));
      reg_write(ADDR_RULE_ENABLE, 32'h0);
      check_config();

      // unlisted addresses answer ERROR 3 and change nothing
      unlisted = '{'h008, 'h00F, 'h0FF, 'h107, 'h10F, 'h1F7, 'h200, 'h7FF, 'hFFF, 'h1002,
                   'h800000};
      foreach (unlisted[i]) begin
        expect_error('{header(CMD_READ, 0, unlisted[i])}, 3, $sformatf("READ %06h", unlisted[i]));
        expect_error('{header(CMD_WRITE, 1, unlisted[i]), 32'h5A5A5A5A}, 3,
                     $sformatf("WRITE %06h", unlisted[i]));
      end
      if (RULES < 16) begin
        expect_error('{header(CMD_READ, 0, rule_addr(RULES, 0))}, 3, "READ of a missing rule");
        expect_error('{header(CMD_WRITE, 1, rule_addr(RULES, 0)), 32'hFFFF}, 3,
                     "WRITE of a missing rule");
      end
      check_config();

      // bad commands answer ERROR 2 after their payload
      expect_error('{header(4'h0, 0, 0)}, 2, "type 0");
      expect_error('{header(4'h6, 2, 0), 32'h11111111, 32'h22222222}, 2, "type 6");
      expect_error('{header(RSP_TRAILER, 0, 0)}, 2, "type 8");
      expect_error('{header(RSP_ERROR, 3, 1), 32'h1, 32'h2, 32'h3}, 2, "type 15");
      expect_error('{header(CMD_READ, 1, ADDR_ID), 32'h0}, 2, "READ with a payload");
      expect_error('{header(CMD_WRITE, 0, ADDR_INDEX_SHIFT)}, 2, "WRITE without payload");
      expect_error('{header(CMD_WRITE, 2, ADDR_INDEX_SHIFT), 32'h3, 32'h4}, 2,
                   "WRITE with two words");
      expect_error('{header(CMD_ARM, 1, 0), 32'h0}, 2, "ARM with a payload");
      expect_error('{header(CMD_QUERY, 3, 0), 32'h0, 32'h0, 32'h0}, 2, "QUERY with three words");
      expect_error('{header(CMD_SEGMENT, 1, 0), 32'h0}, 2, "SEGMENT with a payload");
      check_config();
      reg_check(ADDR_STATUS, 32'h0, ~STATUS_CLEARING);
      reg_check(ADDR_ID, 32'h50534900 + RULES);

      // a sample reset restores every reset value
      smp_reset(6);
      wait_hin_ready();
      reg_check(ADDR_ID, 32'h50534900 + RULES);
      check_config();
      note("register map done");
    endtask

    task automatic test_qualifier();
      test_registers();
      run_case("qualifier", 1'b0);
    endtask

    // Pulse longer than the 65,536 clocks that the width field holds. Rule 0 has the widest
    // width window, rule 1 stops one step below the saturated width and rule 2 takes nothing
    // else, so only rules 0 and 2 record the long pulse.
    task automatic long_pulse();
      int length;
      longint a;
      longint lead_clock;
      longint end_clock;
      longint end_stamp;
      int first;
      int leaf;
      int lead_leaf;
      logic [31:0] words[$];
      host_packet rows[$];
      host_packet t;
      bit found;

      length = 115000;
      note($sformatf("pulse of %0d clocks on rules 0 to 2, B = 10", length));

      // three rules on one pair of levels
      reg_write(ADDR_RULE_ENABLE, 32'h0);
      for (int r = 0; r < 3; r++) begin
        reg_write(rule_addr(r, REG_LEVELS), {16'h0000, 8'd120, 8'd100});
        reg_write(rule_addr(r, REG_WIDTH_MIN), (r == 2) ? 32'hFFFFFF : 32'h0);
        reg_write(rule_addr(r, REG_WIDTH_MAX), (r == 1) ? 32'hFFFFFE : 32'hFFFFFF);
        reg_write(rule_addr(r, REG_AMPLITUDE), 32'hFF00);
        reg_write(rule_addr(r, REG_INTERVAL_MIN), 32'h0);
        reg_write(rule_addr(r, REG_INTERVAL_MAX), 32'hFFFFFF);
      end
      tolerant = 1'b0;
      model_active = 1'b1;
      reg_write(ADDR_RULE_ENABLE, 32'h7);
      reg_write(ADDR_INDEX_SHIFT, 10);
      arm(a);
      first = rx_rec.size();

      // leading crossing at sample 8, then the level held
      queue_word(1'b1, 1'b0, {{8{8'd200}}, {8{8'd70}}});
      while (smp_queue.size() > 0) @(negedge clk_smp);
      // The word taken from the queue at the last edge is accepted at the next one.
      lead_clock = smp_count + 1;
      smp_held.valid = 1'b1;
      smp_held.seg = 1'b0;
      smp_held.data = {16{8'd200}};
      smp_hold = length - 1;

      // trailing crossing at sample 4, then a short pulse with a saturated interval
      queue_word(1'b1, 1'b0, {{12{8'd70}}, {4{8'd200}}});
      for (int i = 0; i < 4; i++) queue_word(1'b1, 1'b0, {16{8'd70}});
      queue_word(1'b1, 1'b0, {{11{8'd70}}, {2{8'd200}}, {3{8'd70}}});
      for (int i = 0; i < 4; i++) queue_word(1'b1, 1'b0, {16{8'd70}});
      drain();
      finish_stream("long pulse");

      // long pulse on rules 0 and 2, then the short one on rules 0 and 1
      if (rx_rec.size() - first != 4) begin
        fail($sformatf("the long and the short pulse gave %0d records, expected 4",
                       rx_rec.size() - first));
        return;
      end
      end_clock = longint'(record_clock(rx_rec[first]));
      end_stamp = longint'(record_end(rx_rec[first]));
      for (int i = 0; i < 2; i++) begin
        logic [127:0] r;
        r = rx_rec[first + i];
        if (record_rule(r) != 2 * i)
          fail($sformatf("long pulse record %0d is of rule %0d, expected %0d", i, record_rule(r),
                         2 * i));
        if (record_clock(r) != 44'(lead_clock + length) || r[7:0] != {4'd4, 4'd12})
          fail($sformatf("long pulse record ends at %0d.%0d.%0d, its trailing crossing is at %0d.4.12",
                         record_clock(r), r[7:4], r[3:0], lead_clock + length));
        if (record_width(r) != 24'hFFFFFF || !r[120 + FLAG_WIDTH_SAT])
          fail($sformatf("long pulse width %06h with flags %02h, expected FFFFFF with WIDTH_SAT",
                         record_width(r), r[127:120]));
      end
      for (int i = 2; i < 4; i++) begin
        logic [127:0] r;
        r = rx_rec[first + i];
        if (r[107:84] != 24'hFFFFFF || !r[120 + FLAG_INTERVAL_SAT])
          fail($sformatf("pulse after the long pulse: interval %06h with flags %02h, expected FFFFFF with INTERVAL_SAT",
                         r[107:84], r[127:120]));
      end
      note($sformatf("long pulse from clock %0d: %s", lead_clock, record_text(rx_rec[first])));

      // query of the end time finds the record on chip
      query_words(0, end_stamp, end_stamp + 1, words);
      host_send(words);
      collect_query(rows, t);
      found = 1'b0;
      foreach (rows[i]) begin
        if (rows[i].kind() == RSP_OFFCHIP)
          fail($sformatf("query of the long pulse's end gives an off-chip row:%s", rows[i].text()));
        else if (rows[i].kind() == RSP_RECORD && rows[i].words.size() == 5 &&
                 {rows[i].words[1], rows[i].words[2], rows[i].words[3], rows[i].words[4]} ===
                 rx_rec[first])
          found = 1'b1;
      end
      if (!found) fail("query of the long pulse's end gives no record row for it");
      check_trailer(t, 0, -1, -1, 0);
      note($sformatf("query of the long pulse's end: %0d rows, trailer%s", rows.size(), t.text()));

      // the leaf of the end holds both records and the leaf of the start none
      leaf = int'((end_clock - arm_a) >>> arm_b);
      lead_leaf = int'((lead_clock - arm_a) >>> arm_b);
      query_static(0, node_start(arm_a, arm_b, 0, leaf), node_end(arm_a, arm_b, 0, leaf));
      query_static(0, node_start(arm_a, arm_b, 0, lead_leaf),
                   node_end(arm_a, arm_b, 0, lead_leaf));
      for (int zoom = 3; zoom >= 1; zoom--) query_static(zoom, 0, WINDOW_ALL);
    endtask

    task automatic test_windows();
      run_case("windows", 1'b0);
      long_pulse();
    endtask

    task automatic test_backpressure();
      ready_mode = 1;
      ready_percent = 45;
      hin_gap_percent = 30;
      hout_mode = 1;
      hout_percent = 50;
      run_case("stream", 1'b1);
      ready_mode = 0;
      ready_percent = 100;
      hin_gap_percent = 0;
      hout_mode = 0;
      hout_percent = 100;

      // stalls that leave empty segments waiting, each from a sample reset
      smp_reset(5, 1'b0);
      wait_hin_ready();
      test_stall_backlog();
      smp_reset(5, 1'b0);
      wait_hin_ready();
      test_stall_close();
    endtask

    // Queue pulses of two words each, the pulse in the second word
    function automatic void pulse_pairs(int pulses);
      for (int i = 0; i < pulses; i++) begin
        wave_flat(wave_base, 24, 0);
        wave_pulse(wave_base, 200, 1, 6, 1);
      end
      wave_flush();
    endfunction

    // A leaf that takes more records than its 15-bit count holds. At B = 16 leaf 0 spans 65,536
    // clocks, and one pulse every two clocks from before the arm count to past the leaf's end
    // gives it 32,768 records, so its stored count saturates at 32,767 and leaf 1 closes it.
    // The zoom-0 read returns the first 32,767 records only: the leaf's last record is on chip
    // and still gives no row.
    task automatic saturated_leaf();
      int next_leaf_records;
      longint a;
      longint last_clock;
      int queued_to;
      int first;
      int leaf_records;
      int read_limit;
      int on_chip_from;
      int record_rows;
      int beyond;
      int offchip_rows;
      int timeout_cycles;
      logic [31:0] words[$];
      host_packet rows[$];
      host_packet t;

      next_leaf_records = 100;
      note("saturated leaf: one pulse every two clocks on rule 0 across leaf 0, B = 16");
      smp_reset(5, 1'b0);
      wait_hin_ready();
      tolerant = 1'b0;
      model_active = 1'b1;
      reg_write(rule_addr(0, REG_LEVELS), {16'h0000, 8'd150, 8'd100});
      reg_write(ADDR_RULE_ENABLE, 32'h1);
      reg_write(ADDR_INDEX_SHIFT, 16);

      // start the train ahead of the arm
      pulse_pairs(1500);
      arm(a);
      if (smp_queue.size() == 0) fail("the pulse train ran dry before the arm answered");

      // extend it past the end of leaf 0
      last_clock = arm_a + (longint'(1) << arm_b) + 2 * next_leaf_records;
      queued_to = int'(smp_count) + smp_queue.size();
      if (last_clock > queued_to) pulse_pairs(int'((last_clock - queued_to) / 2) + 1);
      wave_flat(wave_base, 16 * 4, 0);
      wave_flush();
      drain();
      finish_stream("saturated leaf train");
      reg_check(rule_addr(0, REG_DROPS), 32'h0);

      // count the records of leaf 0
      image_end.build(rx_rec, rx_rec.size(), armed, arm_a, arm_b);
      first = image_end.first[0][0];
      leaf_records = image_end.count[0][0];
      note($sformatf("leaf 0: %0d records from sequence %0d, leaf 1: %0d records", leaf_records,
                     first, image_end.count[0][1]));
      if (leaf_records <= 32767) begin
        fail($sformatf("leaf 0 took %0d records, the train must give it more than 32,767",
                       leaf_records));
        return;
      end
      if (image_end.count[0][1] == 0) fail("no record reached leaf 1, so leaf 0 is still open");

      // Read the whole window. The off-chip records come first and give no row for about 64,000
      // cycles, so the response time-out is stretched for this query only. Acquisition has
      // stopped, and only the last 1,024 accepted records are on chip ("Sebastopol-PSI memory
      // map", Record buffer; "Sebastopol-PSI interface", Pulse table), so the query as a whole,
      // leaf 1 included, gives at most 1,024 RECORD rows.
      note("zoom-0 read of the saturated leaf");
      query_words(0, 0, WINDOW_ALL, words);
      timeout_cycles = response_timeout_cycles;
      response_timeout_cycles = 100000;
      host_send(words);
      collect_query(rows, t, 1024);
      response_timeout_cycles = timeout_cycles;
      check_static(0, 0, WINDOW_ALL, rows, t);

      // check each saturation rule on its own
      read_limit = first + 32767;
      on_chip_from = rx_rec.size() - 1024;
      record_rows = 0;
      beyond = 0;
      offchip_rows = 0;
      foreach (rows[i]) begin
        int s;
        s = int'(rows[i].arg()[19:0]);
        if (rows[i].kind() == RSP_RECORD && s >= first && s < first + leaf_records) begin
          if (s >= read_limit) beyond++;
          else record_rows++;
        end
        if (rows[i].kind() == RSP_OFFCHIP && rows[i].arg() == 24'd0) begin
          offchip_rows++;
          if (rows[i].words.size() != 3 || rows[i].words[1] != 32'(first) ||
              rows[i].words[2] != {1'b0, 15'd32767, 16'(on_chip_from - first)})
            fail($sformatf("off-chip row of the saturated leaf%s, expected first %0d, count 32767 and %0d off chip",
                           rows[i].text(), first, on_chip_from - first));
        end
      end
      if (beyond > 0)
        fail($sformatf("%0d records past the leaf's first 32,767 gave rows", beyond));
      if (record_rows != read_limit - on_chip_from)
        fail($sformatf("saturated leaf gave %0d record rows, its on-chip records among the first 32,767 are %0d",
                       record_rows, read_limit - on_chip_from));
      if (offchip_rows != 1) fail($sformatf("saturated leaf gave %0d off-chip rows", offchip_rows));
      if (t.words.size() == 5 && t.words[2] != 32'(32767 + image_end.count[0][1]))
        fail($sformatf("trailer record reads %0d, expected 32,767 of leaf 0 and %0d of leaf 1",
                       t.words[2], image_end.count[0][1]));
      note($sformatf("saturated leaf: %0d record rows, %0d records off chip, records %0d to %0d on chip and unread",
                     record_rows, on_chip_from - first, read_limit, first + leaf_records - 1));

      // read the node rows above it
      for (int zoom = 3; zoom >= 1; zoom--) query_static(zoom, 0, WINDOW_ALL);
    endtask

    task automatic test_saturation();
      run_case("saturation", 1'b1, 1'b1);
      resets_in_dense_traffic();
      saturated_leaf();
    endtask

    // Pulse table at every zoom level for several B values
    task automatic test_zoom();
      int shifts[3] = '{0, 3, 6};
      load_case("dense");
      foreach (shifts[n]) begin
        longint a;
        longint span_end;
        if (n > 0) begin
          smp_reset(5, 1'b0);
          wait_hin_ready();
        end
        tolerant = 1'b1;
        write_case_config();
        reg_write(ADDR_INDEX_SHIFT, shifts[n]);
        arm(a);
        smp_cycles(4);
        play_case();
        drain();
        finish_stream($sformatf("case dense, B = %0d", shifts[n]));

        for (int zoom = 3; zoom >= 0; zoom--) query_static(zoom, 0, WINDOW_ALL);
        span_end = longint'(record_clock(rx_rec[rx_rec.size() - 1])) + 1;
        for (int w = 0; w < 3; w++) begin
          longint ws;
          longint we;
          ws = ((arm_a + $urandom_range(0, int'(span_end - arm_a))) << 8) + $urandom_range(0, 255);
          we = ws + (longint'($urandom_range(1, 4000)) << 4);
          for (int zoom = 3; zoom >= 0; zoom--) query_static(zoom, ws, we);
        end
        query_static(0, (arm_a << 8) + 7, (arm_a << 8) + 8);
        query_static(1, WINDOW_ALL - 1, WINDOW_ALL);
      end
      level2_close_train();
    endtask

    function automatic int level2_node(logic [127:0] r);
      return int'((longint'(record_clock(r)) - arm_a) >>> (arm_b + 6));
    endfunction

    // One pulse every two clocks on one rule at B = 4, where a level-2 node closes every
    // 1,024 clocks together with a leaf and a level-1 node. Its write must take no record
    // slot, because a slot lost at each close would fill the rule's two places and drop.
    task automatic level2_close_train();
      int pulses;
      longint a;
      logic [31:0] drops;
      int last;
      int closes;
      int slow;
      int boundary;
      real per_record;

      pulses = 2200;
      note($sformatf("%0d pulses on rule 0, one every two clocks, B = 4", pulses));
      smp_reset(5, 1'b0);
      wait_hin_ready();
      tolerant = 1'b0;
      model_active = 1'b1;
      reg_write(rule_addr(0, REG_LEVELS), {16'h0000, 8'd150, 8'd100});
      reg_write(ADDR_RULE_ENABLE, 32'h1);
      reg_write(ADDR_INDEX_SHIFT, 4);
      arm(a);
      for (int i = 0; i < pulses; i++) begin
        wave_flat(wave_base, 24, 0);
        wave_pulse(wave_base, 200, 1, 6, 1);
      end
      wave_flat(wave_base, 16, 0);
      wave_flush();
      drain();
      finish_stream("level-2 close train");

      // every pulse recorded
      reg_read(rule_addr(0, REG_DROPS), drops);
      if (rx_rec.size() != pulses || drops != 0)
        fail($sformatf("%0d records and DROPS %0d for %0d pulses", rx_rec.size(), drops, pulses));
      if (rx_rec.size() < 2) return;

      // one record every second cycle, through every level-2 close
      last = rx_rec.size() - 1;
      closes = 0;
      slow = 0;
      for (int s = 1; s <= last; s++) begin
        longint gap;
        bit close;
        gap = rx_edge[s] - rx_edge[s - 1];
        close = level2_node(rx_rec[s]) != level2_node(rx_rec[s - 1]);
        if (close) closes++;
        if (gap != 2) begin
          slow++;
          if (slow <= 5)
            fail($sformatf("record %0d left %0d cycles after the one before it%s", s, gap,
                           close ? ", at a level-2 close" : ""));
        end
      end
      per_record = real'(rx_edge[last] - rx_edge[0]) / real'(last);
      note($sformatf("%0d records across %0d level-2 closes, %0.4f cycles per record",
                     rx_rec.size(), closes, per_record));
      if (closes < 3)
        fail($sformatf("the train crossed %0d level-2 closes, at least 3 are needed", closes));
      if (per_record != 2.0)
        fail($sformatf("%0.4f cycles per record across the level-2 closes, expected 2.0",
                       per_record));

      // nodes around the last close
      for (int zoom = 3; zoom >= 1; zoom--) query_static(zoom, 0, WINDOW_ALL);
      boundary = 64 * level2_node(rx_rec[last]);
      query_static(0, node_start(arm_a, arm_b, 0, boundary - 2),
                   node_end(arm_a, arm_b, 0, boundary + 1));
    endtask

    // More than 1,024 records, queries of the oldest records while they are overwritten
    task automatic test_wrap();
      longint a;
      int offsets[16] = '{3, 5, 7, 9, 11, 13, 15, 17, 20, 23, 26, 30, 34, 38, 44, 50};
      logic [31:0] status;
      configure_rules(all_rules());
      tolerant = 1'b1;
      model_active = 1'b1;
      reg_write(ADDR_INDEX_SHIFT, 2);
      arm(a);
      wave_dense(5000);
      wave_flush();
      wait_records(1100);
      note($sformatf("%0d records, querying the oldest on-chip records", rx_rec.size()));
      foreach (offsets[i]) begin
        int target;
        int leaf;
        int seen;
        seen = rx_rec.size();
        target = seen - 1024 + offsets[i];
        image_end.build(rx_rec, seen, armed, arm_a, arm_b);
        leaf = image_end.leaf_of[target];
        if (leaf < 0) continue;
        query_dynamic(0, node_start(arm_a, arm_b, 0, leaf), node_end(arm_a, arm_b, 0, leaf));
        smp_cycles($urandom_range(3, 40));
      end
      note($sformatf("records that an overwrite could reach during their read: %0d read on chip, %0d off chip",
                     zone_rows, zone_off));
      if (zone_rows + zone_off == 0) fail("no query read a record near its overwrite");
      query_dynamic(3, 0, WINDOW_ALL);
      drain();
      finish_stream("wrap stream", 1'b1);
      reg_read(ADDR_STATUS, status);
      if (rx_rec.size() > 1100 && !status[2] &&
          record_clock(rx_rec[rx_rec.size() - 1]) >= arm_a + 4096)
        fail("INDEX_FULL is not set after a record beyond leaf 1,023");
      for (int zoom = 3; zoom >= 0; zoom--) query_static(zoom, 0, WINDOW_ALL);
      query_static(0, node_start(arm_a, arm_b, 0, 100), node_end(arm_a, arm_b, 0, 300));
    endtask

    // Latest window during acquisition, open nodes included
    task automatic test_live();
      longint a;
      configure_rules(all_rules());
      tolerant = 1'b0;
      model_active = 1'b1;
      reg_write(ADDR_INDEX_SHIFT, 4);
      arm(a);
      wave_sparse(8000, 15);
      wave_flush();
      // Pace the rounds by the words still to send, so that every RULES value
      // gets its queries while records stream
      for (int round = 0; round < 4; round++) begin
        while (smp_queue.size() > 8000 - (round + 1) * 1500) smp_cycles(10);
        wait_records(2);
        for (int zoom = 3; zoom >= 0; zoom--) begin
          longint ws;
          ws = (smp_count > 400) ? (smp_count - 400) << 8 : 0;
          query_dynamic(zoom, ws, WINDOW_ALL);
        end
      end
      drain();
      finish_stream("live stream");
      for (int zoom = 3; zoom >= 0; zoom--) query_static(zoom, 0, WINDOW_ALL);
    endtask

    // Markers under saturated pulses, an empty segment, a marker after a marker
    task automatic test_segments();
      logic [31:0] status;
      run_case("segments", 1'b1);
      check_all_headers();
      reg_check(ADDR_SEGMENT, 32'(seg_current));
      reg_read(ADDR_STATUS, status);
      if (status[3] != seg_ignored_seen)
        fail($sformatf("MARKER_IGNORED is %0d, expected %0d", status[3], seg_ignored_seen));

      // own segments after a sample reset
      smp_reset(5, 1'b0);
      wait_hin_ready();
      configure_rules(all_rules());
      tolerant = 1'b1;
      model_active = 1'b1;
      for (int s = 0; s < 6; s++) begin
        wave_dense($urandom_range(20, 60));
        wave_flush(1'b1);
        if (s == 2) begin
          wave_flat(wave_base, 16 * 5, 2);
          wave_flush(1'b1);
        end
      end

      // a segment opened during a pulse, then an empty segment, then a marker after a marker
      wave_flat(wave_base, 16 * 3, 0);
      wave_pulse(wave_base, 200, 2, 60, 2);
      wave_flush(1'b0, 4);
      wave_flat(wave_base, 16 * 3, 0);
      wave_flush(1'b1);
      queue_word(1'b1, 1'b1, {16{8'd40}});
      queue_word(1'b1, 1'b1, {16{8'd40}});
      wave_sparse(60);
      wave_flush();
      while (smp_queue.size() > 100) smp_cycles(10);
      check_header(int'(seg_current), 1'b0);
      drain();
      finish_stream("segment stream");
      check_all_headers();
      reg_check(ADDR_SEGMENT, 32'(seg_current));
      if (!seg_ignored_seen) fail("the marker after a marker was not sent");
      reg_check(ADDR_STATUS, STATUS_MARKER_IGNORED, STATUS_MARKER_IGNORED);

      // reused segment numbers behind a stalled east port, from a sample reset
      smp_reset(5, 1'b0);
      wait_hin_ready();
      test_stall_alias();
    endtask

    // Each reset alone in mid-traffic, and an access in the first cycle after it
    task automatic test_resets();
      longint a;
      host_packet p;
      logic [31:0] words[$];
      int outstanding;
      int finals;
      bit aborted;
      bit held_taken;
      int rows_before;
      int rx_before;
      int padded_words;

      // full FIFOs and resets
      command_stream(120, 12);
      reset_in_stream(60, 1'b1);
      reset_in_stream(60, 1'b0);
      host_reset_in_stream(60);
      overlapping_resets(1'b1, 1'b1);
      overlapping_resets(1'b1, 1'b0);
      overlapping_resets(1'b0, 1'b1);
      overlapping_resets(1'b0, 1'b0);
      reset_during_arm();
      reset_inside_command();
      reset_twice_in_stream();

      configure_rules(all_rules());
      tolerant = 1'b0;
      model_active = 1'b1;
      reg_write(ADDR_INDEX_SHIFT, 3);
      arm(a);
      wave_sparse(1200, 10);
      wave_flush();
      wait_records(60);

      // sample reset during a query, with two reads queued behind it
      note("sample reset during a query");
      hout_mode = 1;
      hout_percent = 30;
      query_words(0, 0, WINDOW_ALL, words);
      host_send(words);
      host_send('{header(CMD_READ, 0, ADDR_ID)});
      host_send('{header(CMD_READ, 0, ADDR_RECORD_COUNT)});
      while (resp_q.size() < 12) host_cycles(1);
      fork
        begin
          @(posedge clk_smp);
          #(period_ns * 0.41);
          rst_smp_n = 1'b0;
          armed = 1'b0;
          shadow_reset();
          smp_cycles(12);

          // markers in the two ignored words and in the first accepted one
          @(negedge clk_smp);
          smp_queue.delete();
          smp_tag_queue.delete();
          queue_word(1'b1, 1'b1, {16{8'd200}});
          queue_word(1'b1, 1'b1, {16{8'd200}});
          queue_word(1'b1, 1'b1, {16{8'd10}});
          @(negedge clk_smp);
          rst_smp_n = 1'b1;
        end
        begin
          // a read offered from inside the reset is taken when hin_ready rises
          @(posedge clk_host);
          while (!(rst_smp_n === 1'b0 && hin_ready === 1'b0)) @(posedge clk_host);
          hin_data <= header(CMD_READ, 0, ADDR_ID);
          hin_valid <= 1'b1;
          @(posedge clk_host);
          while (!(hin_ready === 1'b1)) @(posedge clk_host);
          hin_valid <= 1'b0;
          held_taken = 1'b1;
        end
      join_none

      // rows, abort words, then one final response for each of the three commands
      outstanding = 3;
      held_taken = 1'b0;
      rows_before = 0;
      rx_before = rx_rec.size();
      finals = 0;
      aborted = 1'b0;
      while (finals < outstanding) begin
        bit padded;
        get_packet(p);
        if (p.words[0] == ABORT_WORD) begin
          aborted = 1'b1;
          finals++;
          continue;
        end
        padded = 1'b0;
        foreach (p.words[i]) begin
          if (p.words[i] == ABORT_WORD) padded = 1'b1;
          else if (padded) fail($sformatf("packet resumes after an abort word:%s", p.text()));
        end
        if (aborted) fail($sformatf("response after the abort words:%s", p.text()));

        // a final response cut short by the padding still counts, and its command gets no ERROR
        if (padded) aborted = 1'b1;
        if (p.kind() == RSP_TRAILER || p.kind() == RSP_DATA || p.kind() == RSP_ERROR) finals++;
        else if (!padded) rows_before++;
      end
      if (!aborted) fail("the sample reset aborted nothing on the host port");
      note($sformatf("sample reset: %0d rows before the abort words, %0d records had arrived",
                     rows_before, rx_before));

      while (!held_taken) @(posedge clk_host);
      expect_packet(header(RSP_DATA, 1, ADDR_ID), "READ held across the sample reset", p);
      if (p.words.size() == 2 && p.words[1] != 32'h50534900 + RULES)
        fail($sformatf("ID after the sample reset reads %08h", p.words[1]));

      // the index clear after the reset takes 1,024 cycles, and a read does not wait for it
      reg_check(ADDR_STATUS, STATUS_CLEARING, STATUS_CLEARING | STATUS_ARMED);
      hout_mode = 0;
      smp_cycles(20);
      reg_check(ADDR_SEGMENT, 32'd1);
      reg_check(ADDR_STATUS, 32'h0, ~STATUS_CLEARING);
      check_header(1);
      check_header(0);
      check_config();

      // the clear after the reset: a query waits and finds the index not armed
      query_static(2, 0, WINDOW_ALL);
      arm(a);
      for (int zoom = 3; zoom >= 0; zoom--) query_static(zoom, 0, WINDOW_ALL);

      // sample reset after a trailer header has left: the padded trailer is the query's final
      // response, so only the read behind it gets ERROR 1
      note("sample reset inside a trailer");
      hout_credit = 0;
      hout_mode = 2;
      query_words(3, 0, 1, words);
      host_send(words);
      host_send('{header(CMD_READ, 0, ADDR_ID)});
      host_cycles(60);
      hout_credit = 1;
      while (resp_q.size() == 0) host_cycles(1);
      if (resp_q[0] !== header(RSP_TRAILER, 4, 0))
        fail($sformatf("query of an empty window starts with %08h, expected a trailer header",
                       resp_q[0]));
      smp_reset(12);
      host_cycles(4);
      hout_mode = 0;
      get_packet(p);
      padded_words = 0;
      foreach (p.words[i]) begin
        if (p.words[i] == ABORT_WORD) padded_words++;
        else if (padded_words > 0)
          fail($sformatf("trailer resumes after an abort word:%s", p.text()));
      end
      if (padded_words == 0) fail($sformatf("trailer was not padded:%s", p.text()));
      expect_packet(ABORT_WORD, "READ behind the padded trailer", p);
      note($sformatf("padded trailer ended with %0d abort words", padded_words));

      // the next response must be this read's, with no second ERROR for the query
      reg_check(ADDR_ID, 32'h50534900 + RULES);
      check_config();

      // host reset during a query, with a partly received command
      note("host reset during a query");
      configure_rules(all_rules() & 32'h5F);
      reg_write(ADDR_INDEX_SHIFT, 5);
      arm(a);
      wave_sparse(3000, 10);
      wave_flush();
      wait_records(40);
      hout_mode = 1;
      hout_percent = 25;
      query_words(0, 0, WINDOW_ALL, words);
      host_send(words);
      while (resp_q.size() < 8) host_cycles(1);
      host_send('{header(CMD_WRITE, 1, ADDR_INDEX_SHIFT)});
      host_cycles(3);
      fork
        begin
          host_cycles(1);
          #2.71;
          rst_host_n = 1'b0;
          host_cycles(7);
          resp_q.delete();
              rst_host_n <= 1'b1;
        end
      join_none
      host_cycles(2);
      hin_data <= header(CMD_READ, 0, ADDR_INDEX_SHIFT);
      hin_valid <= 1'b1;
      @(posedge clk_host);
      while (!(rst_host_n === 1'b1 && hin_ready === 1'b1)) @(posedge clk_host);
      hin_valid <= 1'b0;
      hout_mode = 0;
      expect_packet(header(RSP_DATA, 1, ADDR_INDEX_SHIFT), "first command after the host reset",
                    p);
      if (p.words.size() == 2 && p.words[1] != 32'd5)
        fail($sformatf("INDEX_SHIFT after the host reset reads %08h, expected 5", p.words[1]));
      check_config();
      query_dynamic(3, 0, WINDOW_ALL);
      drain();
      finish_stream("stream across the host reset");
      for (int zoom = 3; zoom >= 0; zoom--) query_static(zoom, 0, WINDOW_ALL);
      reg_check(ADDR_STATUS, STATUS_ARMED, ~STATUS_CLEARING);
    endtask

    // Rule disabled and enabled in mid-pulse, disable with full pending places
    task automatic test_enable();
      int tag;
      configure_rules(all_rules());
      tolerant = 1'b1;
      model_active = 1'b1;
      model_tracks_writes = 1'b1;

      // each rule off and on in mid-pulse
      for (int r = 0; r < RULES; r++) begin
        int peak;
        peak = shadow_rule[r][REG_LEVELS][16] ? 5 : 200;
        note($sformatf("rule %0d disabled in mid-pulse", r));
        wave_sparse(30);
        wave_flat(wave_base, 5, 0);
        wave_flush();
        wave_pulse(wave_base, peak, 3, 16 * 200, 3);
        wave_flat(wave_base, 16 * 20, 2);
        wave_flush();
        while (smp_queue.size() > 190) smp_cycles(1);
        model_tracks_writes = 1'b0;
        tag = enable_event(r, 1'b0, 0);
        smp_tag_queue[0] = tag;
        reg_write(ADDR_RULE_ENABLE, all_rules() & ~(32'd1 << r));
        if (smp_queue.size() < 40) fail("the disable was not inside the pulse");

        note($sformatf("rule %0d enabled in mid-pulse", r));
        wave_sparse(20);
        wave_flat(wave_base, 3, 0);
        wave_flush();
        wave_pulse(wave_base, peak + ((peak > 100) ? 10 : -3), 2, 16 * 200, 2);
        wave_flat(wave_base, 16 * 20, 2);
        wave_flush();
        while (smp_queue.size() > 190) smp_cycles(1);
        tag = enable_event(r, 1'b1, 256 * 40);
        smp_tag_queue[0] = tag;
        reg_write(ADDR_RULE_ENABLE, all_rules());
        if (smp_queue.size() < 40) fail("the enable was not inside the pulse");
        model_tracks_writes = 1'b1;
        shadow_write(ADDR_RULE_ENABLE, all_rules());
        wave_sparse(40);
        wave_flush();
        drain();
      end

      // a limit written while the rule runs
      reg_write(rule_addr(1, REG_WIDTH_MAX), 900);
      wave_sparse(60);
      wave_flush();
      drain();
      finish_stream("enable in mid-pulse");
      for (int r = 0; r < RULES; r++) reg_check(rule_addr(r, REG_DROPS), 32'h0);

      // each rule disabled with full places
      for (int r = 0; r < RULES; r++) begin
        note($sformatf("rule %0d disabled with full pending places and a stalled east port", r));
        ready_mode = 2;
        smp_cycles(2);
        for (int i = 0; i < 12; i++) begin
          wave_flat(wave_base, 40, 0);
          wave_pulse(wave_base, 220, 1, 8, 1);
          wave_flat(wave_base, 40, 0);
          wave_pulse(wave_base, 2, 1, 8, 1);
        end
        wave_flat(wave_base, 16 * 10, 0);
        wave_flush();
        wait_queue_empty();
        smp_cycles(40);
        model_tracks_writes = 1'b0;
        reg_write(ADDR_RULE_ENABLE, all_rules() & ~(32'd1 << r));
        model.set_enable(r, 1'b0);
        model_tracks_writes = 1'b1;
        shadow_write(ADDR_RULE_ENABLE, all_rules() & ~(32'd1 << r));
        smp_cycles(200);
        ready_mode = 0;
        drain();
        finish_stream($sformatf("rule %0d disabled with pending pulses", r), 1'b1);

        // enabled again, one pulse for every rule first
        // A DROP not yet reported survives the disable and the enable. Each rule reports it
        // here, because the random pulses may not qualify and the next subtest compares flags.
        reg_write(ADDR_RULE_ENABLE, all_rules());
        wave_flat(wave_base, 40, 0);
        wave_pulse(wave_base, 220, 1, 8, 1);
        wave_flat(wave_base, 40, 0);
        wave_pulse(wave_base, 2, 1, 8, 1);
        wave_sparse(30);
        wave_flush();
        drain();
        finish_stream($sformatf("rule %0d enabled again", r));
      end

      // each rule disabled with ended pulses in its pipeline, beside a partner
      for (int r = 0; r < RULES; r += 2) disable_with_pipeline(r, (r + 1) % RULES);
    endtask

    // Queue one pulse every five words, each inside the first word of its group
    function automatic void pulse_train(int groups);
      for (int i = 0; i < groups; i++) begin
        int start;
        int top;
        start = 3 + i % 5;
        top = 2 + i % 3;
        wave_flat(wave_base, start, 0);
        wave_pulse(wave_base, 160 + (i * 37) % 90, 1, top, 1);
        wave_flat(wave_base, 80 - start - top - 2, 0);
      end
      wave_flush();
    endfunction

    // Rule and partner share their limits and are switched off by one write. The partner's
    // records mark the word at which the disable took effect, so the rule must match them
    // record for record and strobe for strobe. Pulses end every five words, so the last
    // pulse kept is always still inside the 10-cycle pipeline at the disable.
    task automatic disable_with_pipeline(int rule, int partner);
      logic [31:0] pair;
      pair = (32'd1 << rule) | (32'd1 << partner);
      ready_mode = 0;
      tolerant = 1'b0;
      model_active = 1'b1;
      model_tracks_writes = 1'b1;
      reg_write(ADDR_RULE_ENABLE, 32'h0);
      for (int n = 0; n < 2; n++) begin
        int r;
        r = (n == 0) ? rule : partner;
        reg_write(rule_addr(r, REG_LEVELS), {16'h0000, 8'd150, 8'd100});
        reg_write(rule_addr(r, REG_WIDTH_MIN), 32'h0);
        reg_write(rule_addr(r, REG_WIDTH_MAX), 32'hFFFFFF);
        reg_write(rule_addr(r, REG_AMPLITUDE), 32'hFF00);
        reg_write(rule_addr(r, REG_INTERVAL_MIN), 32'h0);
        reg_write(rule_addr(r, REG_INTERVAL_MAX), 32'hFFFFFF);
      end
      reg_write(ADDR_RULE_ENABLE, pair);
      smp_cycles(4);

      for (int round = 0; round < 3; round++) begin
        logic [127:0] want_rule[$];
        logic [127:0] want_partner[$];
        logic [127:0] got_rule[$];
        logic [127:0] got_partner[$];
        int kept;
        note($sformatf("rules %0d and %0d disabled with ended pulses in the pipeline, round %0d",
                       rule, partner, round));

        // disable in mid-train, model left enabled
        cut_want.delete();
        cut_got.delete();
        cut_hit_want.delete();
        cut_hit_seen.delete();
        cut_rule = rule;
        cut_partner = partner;
        pulse_train(120);
        while (smp_queue.size() > 300) smp_cycles(1);
        smp_cycles($urandom_range(0, 9));
        model_tracks_writes = 1'b0;
        reg_write(ADDR_RULE_ENABLE, 32'h0);
        model_tracks_writes = 1'b1;
        if (smp_queue.size() < 100) fail("the disable did not land inside the pulse train");
        drain();
        cut_rule = -1;

        // partner's records are a prefix of the model's, and the rule's match them
        foreach (cut_want[i])
          if (record_rule(cut_want[i]) == rule) want_rule.push_back(cut_want[i]);
          else if (record_rule(cut_want[i]) == partner) want_partner.push_back(cut_want[i]);
        foreach (cut_got[i])
          if (record_rule(cut_got[i]) == rule) got_rule.push_back(cut_got[i]);
          else if (record_rule(cut_got[i]) == partner) got_partner.push_back(cut_got[i]);
          else fail($sformatf("record of a disabled rule: %s", record_text(cut_got[i])));
        kept = got_partner.size();
        if (kept == 0 || kept >= want_partner.size())
          fail($sformatf("the disable kept %0d of %0d pulses, it did not land inside the train",
                         kept, want_partner.size()));
        for (int i = 0; i < kept && i < want_partner.size(); i++)
          if (got_partner[i] !== want_partner[i])
            fail($sformatf("rule %0d record %0d before the disable\n    expected %s\n    received %s",
                           partner, i, record_text(want_partner[i]), record_text(got_partner[i])));
        if (got_rule.size() != kept)
          fail($sformatf("rule %0d gave %0d records across the disable, rule %0d gave %0d", rule,
                         got_rule.size(), partner, kept));
        for (int i = 0; i < kept && i < got_rule.size() && i < want_rule.size(); i++)
          if (got_rule[i] !== want_rule[i])
            fail($sformatf("rule %0d record %0d before the disable\n    expected %s\n    received %s",
                           rule, i, record_text(want_rule[i]), record_text(got_rule[i])));
        if (cut_hit_seen.size() != kept)
          fail($sformatf("rule %0d strobed %0d times for %0d records", partner,
                         cut_hit_seen.size(), kept));
        for (int i = 0; i < kept && i < cut_hit_seen.size() && i < cut_hit_want.size(); i++)
          if (cut_hit_seen[i] != cut_hit_want[i])
            fail($sformatf("rule %0d strobe %0d at edge %0d, expected %0d", partner, i,
                           cut_hit_seen[i], cut_hit_want[i]));
        note($sformatf("both rules kept %0d of %0d pulses, the last strobe at edge %0d", kept,
                       want_partner.size(),
                       (cut_hit_seen.size() > 0) ? cut_hit_seen[cut_hit_seen.size() - 1] : -1));

        // nothing stale while off, nor after the enable
        model.set_enable(rule, 1'b0);
        model.set_enable(partner, 1'b0);
        smp_cycles(100);
        reg_write(ADDR_RULE_ENABLE, pair);
        smp_cycles(100);
        pulse_train(20);
        drain();
        finish_stream($sformatf("rules %0d and %0d enabled again", rule, partner));
      end
    endtask

    // Arm during pulses, during a query and during a clear
    task automatic test_arm();
      longint a;
      longint a2;
      longint count_send;
      logic [31:0] words[$];
      host_packet rows[$];
      host_packet p;
      host_packet want[$];
      int node_reads;
      int record_reads;
      int offchip_total;

      configure_rules(all_rules());
      tolerant = 1'b0;
      model_active = 1'b1;

      // not armed after reset
      query_static(3, 0, WINDOW_ALL);
      reg_check(ADDR_STATUS, 32'h0, STATUS_ARMED);

      // arm while pulses end around the arm count
      note("arm during pulses");
      reg_write(ADDR_INDEX_SHIFT, 5);
      wave_sparse(2000, 10);
      wave_flush();
      wait_records(40);
      arm(a);
      reg_check(ADDR_ARM_COUNT_LO, 32'(a));
      reg_check(ADDR_ARM_COUNT_HI, 32'(a >> 32));
      reg_check(ADDR_STATUS, STATUS_ARMED, STATUS_ARMED | STATUS_INDEX_FULL);
      drain();
      finish_stream("stream across the arm");
      if (record_clock(rx_rec[0]) >= arm_a) fail("no record ended before the arm count");
      for (int zoom = 3; zoom >= 0; zoom--) query_static(zoom, 0, WINDOW_ALL);

      // arm behind a running query: trailer status 1, then ARMED
      note("arm during a query");
      hout_mode = 1;
      hout_percent = 20;
      query_words(0, 0, WINDOW_ALL, words);
      host_send(words);
      while (resp_q.size() < 10) host_cycles(1);
      count_send = smp_count;
      host_send('{header(CMD_ARM, 0, 0)});
      collect_query(rows, p);
      image_end.build(rx_rec, rx_rec.size(), armed, arm_a, arm_b);
      expected_rows(0, 0, WINDOW_ALL, rx_rec.size(), want, node_reads, record_reads, offchip_total);
      if (rows.size() >= want.size())
        fail($sformatf("the query ran to its end (%0d rows) although ARM was behind it",
                       rows.size()));
      foreach (rows[i])
        if (i < want.size() && rows[i].text() != want[i].text())
          fail($sformatf("row %0d before the abort:\n    expected%s\n    received%s", i,
                         want[i].text(), rows[i].text()));
      if (p.words[0] !== header(RSP_TRAILER, 4, 1))
        fail($sformatf("aborted query ended with%s", p.text()));
      expect_packet(header(RSP_ARMED, 2, 0), "ARM behind a query", p);
      hout_mode = 0;
      take_arm({p.words[1][11:0], p.words[2]}, count_send);
      for (int zoom = 3; zoom >= 0; zoom--) query_static(zoom, 0, WINDOW_ALL);

      // arm, arm and query at once: each waits for the clear before it
      note("arm during a clear");
      count_send = smp_count;
      host_send('{header(CMD_ARM, 0, 0)});
      host_send('{header(CMD_ARM, 0, 0)});
      query_words(1, 0, WINDOW_ALL, words);
      host_send(words);
      expect_packet(header(RSP_ARMED, 2, 0), "first ARM", p);
      a = {p.words[1][11:0], p.words[2]};
      take_arm(a, count_send);
      expect_packet(header(RSP_ARMED, 2, 0), "second ARM", p);
      a2 = {p.words[1][11:0], p.words[2]};
      take_arm(a2, a);
      collect_query(rows, p);
      if (rows.size() != 0) fail("a query after two arms returned rows");
      check_trailer(p, 0, 16, 0, 0);

      // records after the arm are indexed from leaf 0
      wave_sparse(300, 10);
      wave_flush();
      drain();
      finish_stream("stream after the arms");
      for (int zoom = 3; zoom >= 0; zoom--) query_static(zoom, 0, WINDOW_ALL);

      // a sample reset: the index is not armed, then empty after an arm
      note("queries after a sample reset");
      smp_reset(5, 1'b0);
      wait_hin_ready();
      query_static(3, 0, WINDOW_ALL);
      arm(a);
      for (int zoom = 3; zoom >= 0; zoom--) query_static(zoom, 0, WINDOW_ALL);
    endtask

    // Sustained throughput with an always-ready east port
    task automatic test_workload();
      longint a;
      int words;
      int first;
      int last;
      real per_record;

      // check the workload case's files, which this run does not play
      load_case("workload");

      configure_rules(all_rules());
      tolerant = 1'b1;
      model_active = 1'b1;
      words = 70000;
      void'($value$plusargs("workload_words=%d", words));
      reg_write(ADDR_INDEX_SHIFT, (words > 60000) ? 17 : 10);
      arm(a);
      note($sformatf("workload: %0d words of dense pulses", words));
      wave_dense(words);
      wave_flush();
      wait_records(200);
      query_dynamic(3, 0, WINDOW_ALL);
      query_dynamic(1, 0, WINDOW_ALL);
      query_dynamic(0, (smp_count - 300) << 8, smp_count << 8);
      drain();
      finish_stream("workload", 1'b1);

      // records leave every second cycle from first to last
      first = 0;
      last = rx_rec.size() - 1;
      if (last > first) begin
        per_record = real'(rx_edge[last] - rx_edge[first]) / real'(last - first);
        $display("FIGURE record_cycles_per_record %0.4f", per_record);
        if (per_record > 2.0 || per_record < 2.0)
          fail($sformatf("%0.4f cycles per record under saturation, expected 2.0", per_record));
      end else fail("workload produced no records");
      for (int zoom = 3; zoom >= 1; zoom--) query_static(zoom, 0, WINDOW_ALL);
      if (words > 60000) begin
        if (image_end.count[0][0] < 32767)
          fail("the workload was too short to saturate leaf 0");
      end else
        note("leaf count saturation at 32,767 needs +workload_words=70000, not run here");
    endtask

    // -------------------------------------------------------------------
    // Segment table behind a stalled east port
    // -------------------------------------------------------------------

    // Valid word with one pulse, at sample 1
    function automatic logic [127:0] pulse_word(logic [7:0] peak);
      logic [127:0] d;
      d = '0;
      d[15:8] = peak;
      return d;
    endfunction

    // Rule on levels 40 and 100, positive, with its own amplitude window
    task automatic configure_stall_rule(int r, logic [7:0] amp_min, logic [7:0] amp_max);
      reg_write(rule_addr(r, REG_LEVELS), {16'h0000, 8'd100, 8'd40});
      reg_write(rule_addr(r, REG_WIDTH_MIN), 32'h0);
      reg_write(rule_addr(r, REG_WIDTH_MAX), 32'hFFFFFF);
      reg_write(rule_addr(r, REG_AMPLITUDE), {16'h0, amp_max, amp_min});
      reg_write(rule_addr(r, REG_INTERVAL_MIN), 32'h0);
      reg_write(rule_addr(r, REG_INTERVAL_MAX), 32'hFFFFFF);
    endtask

    // Segment 1 with eight rule-0 pulses, then empty segments of two words each. With rec_ready
    // low, seven pulses wait in the FIFO, the builder and rule 0's places, and one is dropped.
    function automatic void queue_backlog(int empty_segments);
      queue_word(1'b1, 1'b1, pulse_word(200));
      for (int i = 0; i < 7; i++) begin
        queue_word(1'b1, 1'b0, '0);
        queue_word(1'b1, 1'b0, pulse_word(200));
      end
      for (int i = 0; i < empty_segments; i++) begin
        queue_word(1'b1, 1'b1, '0);
        queue_word(1'b1, 1'b0, '0);
      end
    endfunction

    // Pulse train in a new segment, one pulse every two words, the first in the marker word
    function automatic void queue_train(int pulses);
      queue_word(1'b1, 1'b1, pulse_word(200));
      for (int i = 1; i < pulses; i++) begin
        queue_word(1'b1, 1'b0, '0);
        queue_word(1'b1, 1'b0, pulse_word(200));
      end
    endfunction

    function automatic void queue_zeros(int words);
      for (int i = 0; i < words; i++) queue_word(1'b1, 1'b0, '0);
    endfunction

    // Stall the east port behind segment 1 and its empty successors, release it, then send a
    // pulse train in the next segment. Returns the train's opening number and first record.
    task automatic stall_pass(int empty_segments, int train_pulses, int tail_words,
                              output int opening, output int first);
      int after_stall;
      note($sformatf("rec_ready low: segment 1 with eight pulses, %0d empty segments behind it",
                     empty_segments));
      tolerant = 1'b1;
      model_active = 1'b1;
      ready_mode = 2;
      configure_stall_rule(0, 8'd0, 8'd255);
      reg_write(ADDR_RULE_ENABLE, 32'h1);
      smp_cycles(4);

      // queue the stall and everything behind it
      queue_backlog(empty_segments);
      queue_zeros(30);
      after_stall = smp_queue.size();
      queue_zeros(860);
      queue_train(train_pulses);
      queue_zeros(tail_words);
      opening = empty_segments + 2;

      // raise rec_ready after the 30 zero words
      after_stall = smp_queue.size() - after_stall;
      while (smp_queue.size() > after_stall) @(negedge clk_smp);
      ready_mode = 0;
      note($sformatf("rec_ready high, %0d records so far, segment %0d next", rx_rec.size(),
                     opening));

      // drain and check the stream
      drain();
      finish_stream($sformatf("stall behind %0d empty segments", empty_segments));
      first = -1;
      foreach (rx_seg[s]) if (rx_seg[s] == opening && first < 0) first = s;
    endtask

    // Records and drops of the train, and how long each record waited after its word
    task automatic check_train(int opening, int first, int pulses, int drops_before);
      logic [31:0] drops;
      longint edge_offset;
      longint settle;
      int records;
      int slow;
      int worst;
      int worst_at;

      // count the train's records
      records = 0;
      foreach (rx_seg[s]) if (rx_seg[s] == opening) records++;
      reg_read(rule_addr(0, REG_DROPS), drops);
      note($sformatf("segment %0d: %0d records for %0d pulses, rule 0 DROPS %0d", opening,
                     records, pulses, drops));
      if (records != pulses || drops != 32'(drops_before))
        fail($sformatf("segment %0d train: %0d of %0d pulses recorded and rule 0 DROPS %0d, expected all %0d and DROPS %0d",
                       opening, records, pulses, drops, pulses, drops_before));
      if (first < 0) return;

      // Clock counts and edges differ by a constant within one reset period, so a record's
      // wait is its edge minus the edge of its word. The first record sets the pace.
      @(negedge clk_smp);
      edge_offset = smp_edge - smp_count;
      settle = rx_edge[first] - (longint'(record_clock(rx_rec[first])) + edge_offset);
      slow = 0;
      worst = 0;
      worst_at = first;
      for (int s = first; s < rx_rec.size() && rx_seg[s] == opening; s++) begin
        int wait_cycles;
        wait_cycles = int'(rx_edge[s] - (longint'(record_clock(rx_rec[s])) + edge_offset));
        if (wait_cycles > worst) begin
          worst = wait_cycles;
          worst_at = s;
        end
        // Eight cycles of slack leave room for a few header writes, far below a backlog.
        if (wait_cycles > settle + 8) begin
          slow++;
          if (slow <= 3)
            fail($sformatf("record %0d of segment %0d left %0d cycles after its word, the first left after %0d",
                           s, opening, wait_cycles, settle));
        end
      end
      note($sformatf("segment %0d: first record waited %0d cycles, longest %0d (record %0d), %0d records slow",
                     opening, settle, worst, worst_at, slow));
      if (slow > 3)
        fail($sformatf("%0d records of segment %0d waited more than %0d cycles", slow, opening,
                       settle + 8));
    endtask

    // Empty segments behind a stalled east port close once nothing of theirs can arrive
    task automatic test_stall_backlog();
      // one pass below 128 waiting segments and one above
      int counts[2] = '{127, 130};
      foreach (counts[n]) begin
        int opening;
        int first;
        if (n > 0) begin
          smp_reset(5, 1'b0);
          wait_hin_ready();
        end
        stall_pass(counts[n], 101, 0, opening, first);
        check_train(opening, first, 101, 1);
        check_all_headers();
      end
    endtask

    // Header of a segment number reused while older openings of it have not closed
    task automatic test_stall_alias();
      // 300 and 600 empty segments wrap the numbers once and twice; after 255 the train itself
      // reuses segment 1's number
      int counts[3] = '{300, 255, 600};
      int pulses[3] = '{1, 101, 1};
      int tails[3] = '{2000, 0, 2000};
      foreach (counts[n]) begin
        int opening;
        int first;
        if (n > 0) begin
          smp_reset(5, 1'b0);
          wait_hin_ready();
        end
        stall_pass(counts[n], pulses[n], tails[n], opening, first);
        if (first != 7)
          fail($sformatf("segment %0d starts at record %0d, expected sequence 7", opening,
                         first));

        // read the newest holder of segment 1's number, then the whole lap
        note($sformatf("segment 1's number now holds opening %0d",
                       256 * ((opening - 1) / 256) + 1));
        check_header(1);
        check_all_headers();
      end
    endtask

    // A later segment's first record while earlier empty segments close
    task automatic test_stall_close();
      int waited;
      note({"rec_ready low: segment 1 with rule-0 pulses, 20 empty segments, ",
            "segment 22 with two rule-1 pulses"});
      tolerant = 1'b1;
      model_active = 1'b1;
      ready_mode = 2;
      configure_stall_rule(0, 8'd195, 8'd205);
      configure_stall_rule(1, 8'd150, 8'd160);
      reg_write(ADDR_RULE_ENABLE, 32'h3);
      smp_cycles(4);

      // queue segments 1 to 22
      queue_backlog(20);
      queue_word(1'b1, 1'b1, pulse_word(155));
      queue_word(1'b1, 1'b0, '0);
      queue_word(1'b1, 1'b0, pulse_word(155));
      queue_zeros(30);
      while (smp_queue.size() > 0) @(negedge clk_smp);

      // release the port and read segment 22 once its first record has left
      ready_mode = 0;
      waited = 0;
      while (rx_rec.size() < 8) begin
        @(posedge clk_smp);
        waited++;
        if (waited > 2000) begin
          fail($sformatf("only %0d of 8 records left within 2,000 cycles of rec_ready",
                         rx_rec.size()));
          break;
        end
      end
      if (rx_rec.size() >= 8) begin
        if (rx_seg[7] != 22)
          fail($sformatf("record 7 is of segment %0d, expected 22: %s", rx_seg[7],
                         record_text(rx_rec[7])));
        note($sformatf("record 7 left %0d cycles after rec_ready, reading segment 22", waited));
        check_header(22, 1'b0);
      end

      // settle and check every header
      drain();
      finish_stream("segment 22 behind 20 empty segments");
      check_all_headers();
    endtask

    // -------------------------------------------------------------------
    // Main
    // -------------------------------------------------------------------

    // Run one test from reset to verdict
    task automatic run();
      realtime limit_ns;
      void'($value$plusargs("test=%s", test_name));
      void'($value$plusargs("cases=%s", case_root));
      void'($value$plusargs("max_errors=%d", error_limit));
      if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
      model = new(RULES);
      image_send = new();
      image_end = new();
      shadow_reset();
      sample_reset_state();
      limit_ns = ((test_name == "workload" || test_name == "windows" || test_name == "saturation") ?
                  1.5e6 : 1.0e6) *
                 period_ns / 8.70;
      void'($value$plusargs("limit_ns=%f", limit_ns));
      note($sformatf("run %s, clk_smp period %0.3f ns, RULES %0d", test_name, period_ns, RULES));

      fork
        begin
          #(limit_ns);
          $display("BENCH FAIL (watchdog after %0.0f ns, run %s)", limit_ns, test_name);
          $finish;
        end
      join_none

      // Pull both resets low once each clock has had three edges with the resets high.
      // Simulators act on the falling edge only, and the synchronized resets start low in a
      // two-state simulation, so an earlier fall never reaches the flops behind the clock
      // gates. Nothing is checked before the resets have acted.
      fork
        repeat (3) @(posedge clk_smp);
        repeat (3) @(posedge clk_host);
      join
      #1.0;
      rst_smp_n = 1'b0;
      rst_host_n = 1'b0;
      smp_cycles(8);
      host_cycles(2);
      @(posedge clk_host);
      rst_host_n <= 1'b1;
      @(posedge clk_smp);
      rst_smp_n <= 1'b1;
      wait_hin_ready();
      note("out of reset");

      case (test_name)
        "qualifier": test_qualifier();
        "windows": test_windows();
        "backpressure": test_backpressure();
        "saturation": test_saturation();
        "zoom": test_zoom();
        "wrap": test_wrap();
        "live": test_live();
        "segments": test_segments();
        "resets": test_resets();
        "enable": test_enable();
        "arm": test_arm();
        "workload": test_workload();
        default: fail($sformatf("unknown run %s", test_name));
      endcase

      smp_cycles(20);
      if (trailers > 0) begin
        $display("FIGURE walk_cycles_per_node %0.4f", walk_ratio_max);
        $display("FIGURE read_latency_cycles %0d", latency_max);
      end
      note($sformatf("%0d records, %0d rule_hit cycles, %0d query trailers", rx_rec.size(),
                     hits_seen, trailers));
      if (errors == 0) $display("BENCH PASS");
      else $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    endtask

  endclass

  psi_bench bench = new();

  // Clocks, asynchronous to each other
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk_smp = ~clk_smp;
  end

  initial begin
    #3.183;
    forever #5.0 clk_host = ~clk_host;
  end

  always @(posedge clk_smp) begin
    smp_edge++;
    if (!rst_smp_n) begin
      if (!smp_in_reset) bench.sample_reset_state();
      if (smp_live && rec_valid !== 1'b0) bench.fail("rec_valid is high during the sample reset");
      smp_in_reset = 1'b1;
      smp_live = 1'b1;
      smp_high = 0;
      rec_hold = 1'b0;
    end else begin
      smp_in_reset = 1'b0;
      smp_high++;
      if (smp_live) begin
        logic [31:0] want;

        // rule_hit against its schedule
        want = hit_expect.exists(smp_edge) ? hit_expect[smp_edge] : 32'd0;
        if (hit_expect.exists(smp_edge)) hit_expect.delete(smp_edge);
        if (cut_rule >= 0) begin
          if (rule_hit[cut_rule] !== rule_hit[cut_partner] ||
              (rule_hit & ~(RULES'(1) << cut_rule) & ~(RULES'(1) << cut_partner)) != 0)
            bench.fail($sformatf("rule_hit is %b, rules %0d and %0d must strobe together (edge %0d)",
                                 rule_hit, cut_rule, cut_partner, smp_edge));
          if (rule_hit[cut_partner] === 1'b1) cut_hit_seen.push_back(smp_edge);
        end else if (rule_hit !== want[RULES-1:0])
          bench.fail($sformatf("rule_hit is %b, expected %b (edge %0d, count %0d)", rule_hit,
                         want[RULES-1:0], smp_edge, smp_count));
        if (rule_hit != 0) hits_seen++;

        // east port hold and transfer
        if (rec_hold && (rec_valid !== 1'b1 || rec_data !== rec_held))
          bench.fail("rec_valid or rec_data changed before the record was taken");
        if (rec_valid === 1'b1 && rec_ready) bench.record_received(rec_data);
        rec_hold = (rec_valid === 1'b1) && !rec_ready;
        rec_held = rec_data;
      end
      if (smp_high >= 3) begin
        smp_count = smp_high - 3;
        bench.accept_word(smp_pins, smp_pins_tag);
      end
    end

    // next word
    if (smp_hold > 0) begin
      smp_pins = smp_held;
      smp_pins_tag = -1;
      smp_hold--;
    end else if (smp_queue.size() > 0) begin
      smp_pins = smp_queue.pop_front();
      smp_pins_tag = smp_tag_queue.pop_front();
    end else begin
      smp_pins.valid = 1'b0;
      smp_pins.seg = 1'($urandom_range(0, 1));
      smp_pins.data = {$urandom, $urandom, $urandom, $urandom};
      smp_pins_tag = -1;
    end
    smp_valid <= smp_pins.valid;
    smp_seg <= smp_pins.seg;
    smp_data <= smp_pins.data;

    case (ready_mode)
      0: rec_ready <= 1'b1;
      1: rec_ready <= ($urandom_range(0, 99) < ready_percent);
      default: rec_ready <= 1'b0;
    endcase
  end

  always @(posedge clk_host) begin
    if (!rst_host_n) begin
      if (host_live && (hin_ready !== 1'b0 || hout_valid !== 1'b0))
        bench.fail("hin_ready or hout_valid is high during the host reset");
      host_high = 0;
      host_live = 1'b1;
      hout_hold = 1'b0;
    end else begin
      host_high++;
      if (host_live && host_high <= 3 && hin_ready !== 1'b0)
        bench.fail($sformatf("hin_ready is high at host edge %0d after the host reset", host_high));

      // no command while the sample side is in reset
      if (!rst_smp_n) host_edges_in_smp_reset++;
      else host_edges_in_smp_reset = 0;
      if (host_live && host_edges_in_smp_reset > 4 && hin_ready !== 1'b0)
        bench.fail("hin_ready is high during the sample reset");

      if (host_live) begin
        if (hout_hold && (hout_valid !== 1'b1 || hout_data !== hout_held))
          bench.fail("hout_valid or hout_data changed before the word was taken");
        if (hout_valid === 1'b1 && hout_ready) begin
          resp_q.push_back(hout_data);
          if (hout_credit > 0) hout_credit--;
        end
        hout_hold = (hout_valid === 1'b1) && !hout_ready;
        hout_held = hout_data;
      end
    end
    case (hout_mode)
      0: hout_ready <= 1'b1;
      2: hout_ready <= (hout_credit > 0);
      default: hout_ready <= ($urandom_range(0, 99) < hout_percent);
    endcase
  end

  initial bench.run();

endmodule
