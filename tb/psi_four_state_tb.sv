// Four-state reset test

`timescale 1ns/10ps

module psi_four_state_tb;

  parameter int RULES = 4;

  // Packet types and registers
  localparam logic [3:0] CMD_WRITE = 4'h1;
  localparam logic [3:0] CMD_READ = 4'h2;
  localparam logic [3:0] CMD_ARM = 4'h3;
  localparam logic [3:0] CMD_QUERY = 4'h4;
  localparam logic [3:0] CMD_SEGMENT = 4'h5;
  localparam logic [3:0] RSP_TRAILER = 4'h8;
  localparam logic [3:0] RSP_ACK = 4'h9;
  localparam logic [3:0] RSP_DATA = 4'hA;
  localparam logic [3:0] RSP_ARMED = 4'hB;
  localparam logic [3:0] RSP_HEADER = 4'hC;
  localparam logic [3:0] RSP_ERROR = 4'hF;
  localparam int ADDR_ID = 'h000;
  localparam int ADDR_STATUS = 'h001;
  localparam int ADDR_RULE_ENABLE = 'h002;
  localparam int ADDR_RULE_BASE = 'h100;
  localparam logic [31:0] ID_VALUE = 32'h5053_4900 + RULES;

  // Pulse levels and sample values
  localparam logic [7:0] LEVEL_LOW = 8'd64;
  localparam logic [7:0] LEVEL_HIGH = 8'd128;
  localparam logic [7:0] BASELINE = 8'd10;
  localparam logic [7:0] TOP = 8'd200;

  localparam int MAX_REPORTED = 20;

  // Ports
  logic               clk_smp = 1'b0;
  logic               rst_smp_n = 1'b0;
  logic [127:0]       smp_data = '0;
  logic               smp_valid = 1'b0;
  logic               smp_seg = 1'b0;
  wire  [127:0]       rec_data;
  wire                rec_valid;
  logic               rec_ready = 1'b1;
  logic               clk_host = 1'b0;
  logic               rst_host_n = 1'b0;
  logic [31:0]        hin_data = '0;
  logic               hin_valid = 1'b0;
  wire                hin_ready;
  wire  [31:0]        hout_data;
  wire                hout_valid;
  logic               hout_ready = 1'b1;
  wire  [RULES-1:0]   rule_hit;
  logic               scan_en = 1'b0;
  logic               scan_mode = 1'b0;
  logic [7:0]         scan_in = '0;
  wire  [7:0]         scan_out;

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

`ifdef FOUR_STATE_MUTATION
  `include "four_state_mutation.svh"
`endif

  // Clocks, 115 MHz and 100 MHz with unrelated phases
  always #4.35 clk_smp = ~clk_smp;
  initial begin
    #1.3;
    forever #5.0 clk_host = ~clk_host;
  end

  // Test state
  string       phase = "power-up reset";
  int          failures = 0;
  int          smp_cycle = 0;
  int          host_cycle = 0;
  int          smp_checked = 0;
  int          host_checked = 0;
  int          rec_data_unknown_idle = 0;
  int          hout_data_unknown_idle = 0;
  int          records = 0;
  int          strobes = 0;
  int          words_sent = 0;
  int          words_received = 0;
  bit          traffic = 1'b0;
  int          traffic_word = 0;

  // Note a failure, and stop once enough are printed
  task automatic fail(string what);
    failures++;
    $display("four_state: FAIL at %t, %s: %s", $realtime, phase, what);
    if (failures >= MAX_REPORTED) begin
      $display("four_state: FAIL (stopped after %0d failures)", failures);
      $fatal(1);
    end
  endtask

  // Scheduling races: a flop whose data input changes in the time step of its own clock edge,
  // ahead of the edge, takes the new value. The monitor, generated from the netlist, calls
  // race() for each such edge.
  int races = 0;
  int race_flops = 0;
  task automatic race(string flop);
    races++;
    fail($sformatf("%s took data that changed in the time step of its clock edge (clk_smp cycle %0d, clk_host cycle %0d)",
                   flop, smp_cycle, host_cycle));
  endtask
`ifdef FOUR_STATE_RACES
  `include "four_state_races.svh"
`endif

  // Sample-domain outputs, checked at every falling edge of clk_smp
  bit rec_offered = 1'b0;
  always @(negedge clk_smp) begin
    smp_cycle++;
    if (rec_offered) begin
      records++;
    end
    if ($isunknown(rec_valid)) begin
      fail($sformatf("rec_valid is %b (clk_smp cycle %0d)", rec_valid, smp_cycle));
    end else if (rec_valid && $isunknown(rec_data)) begin
      fail($sformatf("rec_data is %h with rec_valid high (clk_smp cycle %0d)", rec_data, smp_cycle));
    end else if (!rec_valid && $isunknown(rec_data)) begin
      rec_data_unknown_idle++;
    end
    for (int rule = 0; rule < RULES; rule++) begin
      if ($isunknown(rule_hit[rule])) begin
        fail($sformatf("rule_hit[%0d] is %b (clk_smp cycle %0d)", rule, rule_hit[rule], smp_cycle));
      end else if (rule_hit[rule]) begin
        strobes++;
      end
    end
    for (int chain = 0; chain < 8; chain++) begin
      if ($isunknown(scan_out[chain])) begin
        fail($sformatf("scan_out[%0d] is %b (clk_smp cycle %0d)", chain, scan_out[chain], smp_cycle));
      end
    end
    smp_checked++;

    // Hold rec_ready low in every fifth cycle
    rec_ready = (smp_cycle % 5) != 0;
    rec_offered = (rec_valid === 1'b1) && rec_ready;
  end

  // Sample words: one pulse every eight words, and a segment marker every 40
  always @(negedge clk_smp) begin
    if (traffic) begin
      logic [7:0] samples [16];
      for (int k = 0; k < 16; k++) begin
        samples[k] = BASELINE;
      end
      case (traffic_word % 8)
        0: for (int k = 8; k < 16; k++) samples[k] = TOP;
        1: for (int k = 0; k < 4; k++) samples[k] = TOP - 8'(16 * k);
        default: ;
      endcase
      for (int k = 0; k < 16; k++) begin
        smp_data[8*k +: 8] = samples[k];
      end
      smp_valid = 1'b1;
      smp_seg = (traffic_word % 40) == 39;
      traffic_word++;
    end else begin
      smp_data = '0;
      smp_valid = 1'b0;
      smp_seg = 1'b0;
    end
  end

  // Host commands and responses
  logic [31:0] command_queue[$];
  logic [31:0] packet[$];
  logic [31:0] finals[$];
  logic [31:0] payloads[$];
  bit          hin_offered = 1'b0;
  bit          hout_offered = 1'b0;
  logic [31:0] hout_word = '0;

  // Collect a response word, and keep each final response header with its first payload word
  task automatic take_response(logic [31:0] word);
    logic [31:0] header;
    logic [3:0] kind;
    packet.push_back(word);
    header = packet[0];
    if (packet.size() == 32'(header[27:24]) + 1) begin
      kind = header[31:28];
      if (kind == RSP_TRAILER || kind == RSP_ACK || kind == RSP_DATA || kind == RSP_ARMED ||
          kind == RSP_HEADER || kind == RSP_ERROR) begin
        finals.push_back(header);
        payloads.push_back(packet.size() > 1 ? packet[1] : 32'h0);
      end
      packet.delete();
    end
  endtask

  // Host-domain outputs, checked at every falling edge of clk_host
  always @(negedge clk_host) begin
    host_cycle++;
    if (!rst_host_n) begin
      command_queue.delete();
      packet.delete();
    end else begin
      if (hin_offered) begin
        void'(command_queue.pop_front());
        words_sent++;
      end
      if (hout_offered) begin
        take_response(hout_word);
        words_received++;
      end
    end
    if ($isunknown(hin_ready)) begin
      fail($sformatf("hin_ready is %b (clk_host cycle %0d)", hin_ready, host_cycle));
    end
    if ($isunknown(hout_valid)) begin
      fail($sformatf("hout_valid is %b (clk_host cycle %0d)", hout_valid, host_cycle));
    end else if (hout_valid && $isunknown(hout_data)) begin
      fail($sformatf("hout_data is %h with hout_valid high (clk_host cycle %0d)", hout_data, host_cycle));
    end else if (!hout_valid && $isunknown(hout_data)) begin
      hout_data_unknown_idle++;
    end
    host_checked++;

    // Offer the next command word, and hold hout_ready low in every seventh cycle
    hin_valid = rst_host_n && command_queue.size() > 0;
    hin_data = hin_valid ? command_queue[0] : 32'h0;
    hout_ready = (host_cycle % 7) != 0;
    hin_offered = hin_valid && (hin_ready === 1'b1);
    hout_offered = (hout_valid === 1'b1) && hout_ready;
    hout_word = hout_data;
  end

  // Queue commands
  task automatic send_write(int address, logic [31:0] data);
    command_queue.push_back({CMD_WRITE, 4'd1, 24'(address)});
    command_queue.push_back(data);
  endtask

  task automatic send_read(int address);
    command_queue.push_back({CMD_READ, 4'd0, 24'(address)});
  endtask

  task automatic send_query(int zoom);
    command_queue.push_back({CMD_QUERY, 4'd4, 24'(zoom)});
    command_queue.push_back(32'h0);
    command_queue.push_back(32'h0);
    command_queue.push_back(32'h000F_FFFF);
    command_queue.push_back(32'hFFFF_FFFF);
  endtask

  task automatic configure_rules();
    for (int rule = 0; rule < RULES; rule++) begin
      send_write(ADDR_RULE_BASE + 16 * rule, {16'h0, LEVEL_HIGH, LEVEL_LOW});
    end
    send_write(ADDR_RULE_ENABLE, (32'h1 << RULES) - 1);
  endtask

  // Wait for a number of final responses
  task automatic wait_finals(int count, int limit);
    int waited = 0;
    while (finals.size() < count && waited < limit) begin
      @(negedge clk_host);
      waited++;
    end
    if (finals.size() < count) begin
      fail($sformatf("%0d of %0d final responses after %0d clk_host cycles", finals.size(), count, limit));
    end
  endtask

  task automatic wait_hin_ready(int limit);
    int waited = 0;
    while (hin_ready !== 1'b1 && waited < limit) begin
      @(negedge clk_host);
      waited++;
    end
    if (hin_ready !== 1'b1) begin
      fail($sformatf("hin_ready not high %0d clk_host cycles after the reset", limit));
    end
  endtask

  // Find a final response of one type, and check its first payload word where given
  task automatic expect_final(logic [3:0] kind, string what, bit check_payload = 1'b0, logic [31:0] payload = 32'h0);
    bit found = 1'b0;
    logic [31:0] header;
    for (int index = 0; index < finals.size(); index++) begin
      header = finals[index];
      if (header[31:28] == kind && (!check_payload || payloads[index] === payload)) begin
        found = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("no %s response among %0d", what, finals.size()));
    end
  endtask

  task automatic expect_progress(int earlier, int later, string what);
    if (later <= earlier) begin
      fail($sformatf("no %s in this phase", what));
    end
  endtask

  task automatic start_phase(string name);
    phase = name;
    $display("four_state: %s at %t (clk_smp cycle %0d, clk_host cycle %0d, %0d failures so far)",
             name, $realtime, smp_cycle, host_cycle, failures);
  endtask

  // Release each reset between clock edges, away from both clocks
  task automatic release_resets(int host_cycles, int smp_cycles);
    repeat (host_cycles) @(posedge clk_host);
    #3.1 rst_host_n = 1'b1;
    repeat (smp_cycles) @(posedge clk_smp);
    #2.2 rst_smp_n = 1'b1;
  endtask

  int records_before;
  int strobes_before;
  int words_before;
  int waited;

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("four_state: %0d rules, both resets low from time 0, scan_en = scan_mode = 0", RULES);
    $display("four_state: outputs checked at every falling edge from the first one on");

    // Power-up: both resets low with both clocks running, then host and sample released apart
    release_resets(8, 3);
    start_phase("configuration after power-up");
    wait_hin_ready(40);
    send_read(ADDR_ID);
    configure_rules();
    send_read(ADDR_STATUS);
    wait_finals(RULES + 3, 2000);
    expect_final(RSP_DATA, "DATA with the ID", 1'b1, ID_VALUE);
    expect_final(RSP_ACK, "ACK");

    // Pulses, records, arm, query and a segment header
    start_phase("traffic");
    records_before = records;
    strobes_before = strobes;
    traffic = 1'b1;
    finals.delete();
    payloads.delete();
    command_queue.push_back({CMD_ARM, 4'd0, 24'd0});
    wait_finals(1, 6000);
    send_query(0);
    command_queue.push_back({CMD_SEGMENT, 4'd0, 24'd0});
    wait_finals(3, 6000);
    expect_final(RSP_ARMED, "ARMED");
    expect_final(RSP_TRAILER, "TRAILER");
    expect_final(RSP_HEADER, "HEADER");
    expect_progress(records_before, records, "records");
    expect_progress(strobes_before, strobes, "rule_hit strobes");

    // Host reset alone, in the middle of a query's rows
    start_phase("host reset alone");
    records_before = records;
    finals.delete();
    payloads.delete();
    send_query(0);
    words_before = words_received;
    waited = 0;
    while (words_received < words_before + 12 && waited < 4000) begin
      @(negedge clk_host);
      waited++;
    end
    #2.7 rst_host_n = 1'b0;
    repeat (6) @(posedge clk_host);
    #3.3 rst_host_n = 1'b1;
    start_phase("after host reset");
    finals.delete();
    payloads.delete();
    send_read(ADDR_ID);
    wait_hin_ready(40);
    wait_finals(1, 2000);
    expect_final(RSP_DATA, "DATA with the ID", 1'b1, ID_VALUE);
    expect_progress(records_before, records, "records across the host reset");

    // Sample reset alone, with pulses flowing and an arm waiting on its clear
    start_phase("sample reset alone");
    finals.delete();
    payloads.delete();
    command_queue.push_back({CMD_ARM, 4'd0, 24'd0});
    repeat (200) @(posedge clk_smp);
    #1.9 rst_smp_n = 1'b0;
    repeat (5) @(posedge clk_smp);
    #2.4 rst_smp_n = 1'b1;
    start_phase("after sample reset");
    wait_hin_ready(200);
    wait_finals(1, 2000);
    expect_final(RSP_ERROR, "ERROR code 1 for the aborted arm");
    records_before = records;
    strobes_before = strobes;
    finals.delete();
    payloads.delete();
    configure_rules();
    send_read(ADDR_ID);
    wait_finals(RULES + 2, 2000);
    expect_final(RSP_DATA, "DATA with the ID", 1'b1, ID_VALUE);
    repeat (200) @(posedge clk_smp);
    expect_progress(records_before, records, "records after the sample reset");
    expect_progress(strobes_before, strobes, "rule_hit strobes after the sample reset");

    // Both resets together, sample side released first
    start_phase("both resets");
    records_before = records;
    finals.delete();
    payloads.delete();
    #1.7 rst_smp_n = 1'b0;
    rst_host_n = 1'b0;
    repeat (4) @(posedge clk_smp);
    #2.6 rst_smp_n = 1'b1;
    repeat (5) @(posedge clk_host);
    #3.8 rst_host_n = 1'b1;
    start_phase("after both resets");
    wait_hin_ready(40);
    configure_rules();
    send_read(ADDR_ID);
    wait_finals(RULES + 2, 2000);
    expect_final(RSP_DATA, "DATA with the ID", 1'b1, ID_VALUE);
    repeat (200) @(posedge clk_smp);
    traffic = 1'b0;
    repeat (40) @(posedge clk_smp);
    expect_progress(records_before, records, "records after both resets");

    // Summary
    $display("four_state: checked %0d clk_smp and %0d clk_host cycles, %0d records, %0d rule_hit strobes, %0d command and %0d response words",
             smp_checked, host_checked, records, strobes, words_sent, words_received);
    $display("four_state: unknown data while its valid was low: rec_data %0d cycles, hout_data %0d cycles",
             rec_data_unknown_idle, hout_data_unknown_idle);
    $display("four_state: race monitor on %0d flops, %0d races", race_flops, races);
    if (failures > 0) begin
      $display("four_state: FAIL (%0d failures)", failures);
      $fatal(1);
    end
    $display("four_state: PASS");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #400us;
    fail("time-out");
    $display("four_state: FAIL (time-out in %s)", phase);
    $fatal(1);
  end

endmodule
