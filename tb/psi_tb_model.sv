// Testbench reference model

package psi_tb_model_pkg;

  localparam int MAX_RULES = 16;

  // Record flags
  localparam int FLAG_DROP = 0;
  localparam int FLAG_LOST = 1;
  localparam int FLAG_WIDTH_SAT = 2;
  localparam int FLAG_NO_PREV = 3;
  localparam int FLAG_INTERVAL_SAT = 4;

  typedef struct {
    logic [7:0]  level_lo;
    logic [7:0]  level_hi;
    logic        polarity;
    logic [23:0] width_min;
    logic [23:0] width_max;
    logic [7:0]  amp_min;
    logic [7:0]  amp_max;
    logic [23:0] interval_min;
    logic [23:0] interval_max;
  } rule_config_t;

  function automatic rule_config_t reset_config();
    rule_config_t c;
    c.level_lo = 8'd0;
    c.level_hi = 8'd0;
    c.polarity = 1'b0;
    c.width_min = 24'd0;
    c.width_max = 24'hFFFFFF;
    c.amp_min = 8'd0;
    c.amp_max = 8'hFF;
    c.interval_min = 24'd0;
    c.interval_max = 24'hFFFFFF;
    return c;
  endfunction

  // Record fields
  function automatic logic [43:0] record_clock(logic [127:0] r);
    return r[51:8];
  endfunction

  function automatic logic [51:0] record_end(logic [127:0] r);
    return r[51:0];
  endfunction

  function automatic logic [23:0] record_width(logic [127:0] r);
    return r[75:52];
  endfunction

  function automatic int record_rule(logic [127:0] r);
    return int'(r[111:108]);
  endfunction

  function automatic logic [7:0] record_segment(logic [127:0] r);
    return r[119:112];
  endfunction

  function automatic string record_text(logic [127:0] r);
    return $sformatf("rule %0d t %0d.%0d.%0d width %0d peak %0d interval %0d seg %0d flags %02h",
                     r[111:108], r[51:8], r[7:4], r[3:0], r[75:52], r[83:76], r[107:84],
                     r[119:112], r[127:120]);
  endfunction

  // Node width in floating form, rounded down for minima and up for maxima
  function automatic logic [13:0] width_float(logic [23:0] w, bit round_up);
    int msb;
    int e;
    longint m;
    if (w < 24'd1024) return {4'd0, w[9:0]};
    msb = 0;
    for (int i = 0; i < 24; i++) if (w[i]) msb = i;
    e = msb - 9;
    m = longint'(w) >> e;
    if (round_up && ((longint'(w) & ((64'd1 << e) - 1)) != 0)) m++;
    if (m == 1024) begin
      e++;
      m = 512;
    end
    return {e[3:0], m[9:0]};
  endfunction

  function automatic logic [63:0] node_word(int first, int count, bit epoch,
                                            logic [23:0] wmin, logic [23:0] wmax);
    logic [63:0] n;
    if (count == 0) return 64'd0;
    n = '0;
    n[19:0] = first[19:0];
    n[34:20] = (count > 32767) ? 15'd32767 : count[14:0];
    n[35] = epoch;
    n[49:36] = width_float(wmin, 1'b0);
    n[63:50] = width_float(wmax, 1'b1);
    return n;
  endfunction

  // Pulse qualifier of every rule, word by word
  class qualifier_model;
    int rules;
    rule_config_t cfg[MAX_RULES];
    bit enabled[MAX_RULES];
    bit active[MAX_RULES];
    int previous_y[MAX_RULES];
    bit pulse_lost[MAX_RULES];
    longint lead_time[MAX_RULES];
    int peak_y[MAX_RULES];
    bit have_previous[MAX_RULES];
    longint previous_lead[MAX_RULES];
    bit lost_pending[MAX_RULES];

    function new(int rule_count);
      rules = rule_count;
      reset();
    endfunction

    function void reset();
      for (int r = 0; r < MAX_RULES; r++) begin
        cfg[r] = reset_config();
        enabled[r] = 1'b0;
        clear_rule(r);
        lost_pending[r] = 1'b0;
      end
    endfunction

    function void clear_rule(int r);
      active[r] = 1'b0;
      previous_y[r] = 0;
      pulse_lost[r] = 1'b0;
      lead_time[r] = 0;
      peak_y[r] = 0;
      have_previous[r] = 1'b0;
      previous_lead[r] = 0;
    endfunction

    function void set_enable(int r, bit en);
      if (en && !enabled[r]) clear_rule(r);
      if (!en) begin
        active[r] = 1'b0;
        pulse_lost[r] = 1'b0;
      end
      enabled[r] = en;
    endfunction

    function void set_enable_mask(logic [31:0] mask);
      for (int r = 0; r < rules; r++) set_enable(r, mask[r]);
    endfunction

    // Process one accepted valid word and return its records in builder order
    function void process_word(longint t, logic [7:0] segment, logic [127:0] data,
                               ref logic [127:0] records[$], output logic [31:0] hits);
      hits = '0;
      for (int r = 0; r < rules; r++) begin
        int leading_count;
        int trailing_count;
        int h;
        int l;
        if (!enabled[r]) continue;
        leading_count = 0;
        trailing_count = 0;
        h = cfg[r].polarity ? 255 - int'(cfg[r].level_lo) : int'(cfg[r].level_hi);
        l = cfg[r].polarity ? 255 - int'(cfg[r].level_hi) : int'(cfg[r].level_lo);
        for (int k = 0; k < 16; k++) begin
          int x;
          int y;
          bit s;
          longint position;
          longint stamp;
          int q;
          x = int'(data[8*k +: 8]);
          y = cfg[r].polarity ? 255 - x : x;
          s = active[r];
          if (y >= h) s = 1'b1;
          else if (y < l) s = 1'b0;
          position = 16 * t + k;

          // leading crossing
          if (!active[r] && s) begin
            leading_count++;
            q = (16 * (h - previous_y[r])) / (y - previous_y[r]);
            if (q > 15) q = 15;
            stamp = 16 * position + q;
            lead_time[r] = stamp;
            peak_y[r] = y;
            pulse_lost[r] = (leading_count > 2);
            if (pulse_lost[r]) lost_pending[r] = 1'b1;
          end

          // trailing crossing
          if (active[r] && !s) begin
            trailing_count++;
            q = (16 * (previous_y[r] - l)) / (previous_y[r] - y);
            if (q > 15) q = 15;
            stamp = 16 * position + q;
            if (trailing_count > 2) begin
              if (!pulse_lost[r]) lost_pending[r] = 1'b1;
            end else if (!pulse_lost[r]) begin
              longint width;
              longint interval;
              logic [7:0] flags;
              int peak;
              bit qualified;
              flags = '0;
              width = stamp - lead_time[r];
              if (width > 24'hFFFFFF) begin
                width = 24'hFFFFFF;
                flags[FLAG_WIDTH_SAT] = 1'b1;
              end
              if (have_previous[r]) begin
                interval = lead_time[r] - previous_lead[r];
                if (interval > 24'hFFFFFF) begin
                  interval = 24'hFFFFFF;
                  flags[FLAG_INTERVAL_SAT] = 1'b1;
                end
              end else begin
                interval = 24'hFFFFFF;
                flags[FLAG_NO_PREV] = 1'b1;
              end
              have_previous[r] = 1'b1;
              previous_lead[r] = lead_time[r];
              peak = cfg[r].polarity ? 255 - peak_y[r] : peak_y[r];
              qualified = (width >= cfg[r].width_min) && (width <= cfg[r].width_max) &&
                          (peak >= cfg[r].amp_min) && (peak <= cfg[r].amp_max) &&
                          (interval >= cfg[r].interval_min) && (interval <= cfg[r].interval_max);
              if (qualified) begin
                logic [127:0] rec;
                flags[FLAG_LOST] = lost_pending[r];
                lost_pending[r] = 1'b0;
                rec = '0;
                rec[51:0] = stamp[51:0];
                rec[75:52] = width[23:0];
                rec[83:76] = peak[7:0];
                rec[107:84] = interval[23:0];
                rec[111:108] = r[3:0];
                rec[119:112] = segment;
                rec[127:120] = flags;
                records.push_back(rec);
                hits[r] = 1'b1;
              end
            end
            pulse_lost[r] = 1'b0;
          end

          if (s && y > peak_y[r]) peak_y[r] = y;
          active[r] = s;
          previous_y[r] = y;
        end
      end
    endfunction
  endclass

  // Response packet, header first
  class host_packet;
    logic [31:0] words[$];
    realtime arrival;

    function logic [3:0] kind();
      return words[0][31:28];
    endfunction

    function int length();
      return int'(words[0][27:24]);
    endfunction

    function logic [23:0] arg();
      return words[0][23:0];
    endfunction

    function string text();
      string s;
      s = "";
      foreach (words[i]) s = {s, $sformatf(" %08h", words[i])};
      return s;
    endfunction
  endclass

  // Command packet with the response that it expects
  class host_command;
    logic [31:0] words[$];
    logic [31:0] want[$];
    logic [31:0] care[$];
    realtime     taken;
    bit          started;

    function new(logic [31:0] command[$], logic [31:0] response[$]);
      words = command;
      want = response;
      foreach (want[i]) care.push_back('1);
      started = 1'b0;
    endfunction

    function bit fits(host_packet p);
      if (p.words.size() != want.size()) return 1'b0;
      foreach (want[i]) if (((p.words[i] ^ want[i]) & care[i]) != 0) return 1'b0;
      return 1'b1;
    endfunction

    // Response cut short by abort words after a correct beginning
    function bit padded(host_packet p, logic [31:0] abort_word);
      int i;
      if (p.words.size() != want.size() || p.words.size() < 2) return 1'b0;
      if (((p.words[0] ^ want[0]) & care[0]) != 0) return 1'b0;
      i = 1;
      while (i < want.size() && p.words[i] != abort_word) begin
        if (((p.words[i] ^ want[i]) & care[i]) != 0) return 1'b0;
        i++;
      end
      if (i == want.size()) return 1'b0;
      for (; i < want.size(); i++) if (p.words[i] != abort_word) return 1'b0;
      return 1'b1;
    endfunction
  endclass

  // Expected index contents over a prefix of the record stream
  class index_image;
    int first[3][1024];
    int count[3][1024];
    logic [23:0] wmin[3][1024];
    logic [23:0] wmax[3][1024];
    int leaf_of[$];
    bit full;

    function void build(ref logic [127:0] records[$], input int upto, input bit armed,
                        input longint arm_a, input int arm_b);
      for (int l = 0; l < 3; l++)
        for (int i = 0; i < 1024; i++) begin
          first[l][i] = -1;
          count[l][i] = 0;
          wmin[l][i] = 24'hFFFFFF;
          wmax[l][i] = 24'd0;
        end
      leaf_of.delete();
      full = 1'b0;
      for (int s = 0; s < upto; s++) begin
        longint t;
        longint leaf;
        logic [23:0] w;
        t = longint'(record_clock(records[s]));
        leaf = -1;
        if (armed && !full && t >= arm_a) begin
          leaf = (t - arm_a) >>> arm_b;
          if (leaf >= 1024) begin
            full = 1'b1;
            leaf = -1;
          end
        end
        leaf_of.push_back(int'(leaf));
        if (leaf < 0) continue;
        w = record_width(records[s]);
        for (int l = 0; l < 3; l++) begin
          int i;
          i = int'(leaf) >> (3 * l);
          if (count[l][i] == 0) first[l][i] = s;
          count[l][i]++;
          if (w < wmin[l][i]) wmin[l][i] = w;
          if (w > wmax[l][i]) wmax[l][i] = w;
        end
      end
    endfunction

    function logic [63:0] node(int level, int index);
      return node_word(first[level][index], count[level][index], 1'b0,
                       wmin[level][index], wmax[level][index]);
    endfunction
  endclass

  // Span of a node in timestamp units
  function automatic longint node_start(longint arm_a, int arm_b, int level, int index);
    longint leaves;
    leaves = longint'(index) << (3 * level);
    return (arm_a + (leaves << arm_b)) << 8;
  endfunction

  function automatic longint node_end(longint arm_a, int arm_b, int level, int index);
    longint leaves;
    leaves = longint'(index + 1) << (3 * level);
    return (arm_a + (leaves << arm_b)) << 8;
  endfunction

  function automatic bit node_overlaps(longint arm_a, int arm_b, int level, int index,
                                       longint window_start, longint window_end);
    return node_start(arm_a, arm_b, level, index) < window_end &&
           node_end(arm_a, arm_b, level, index) > window_start;
  endfunction

endpackage
