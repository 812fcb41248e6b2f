// Rule slice

module psi_rule_slice #(
  parameter int RULE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         rule_enable,

  // Sample spine
  input  logic [127:0] word_data,
  input  logic         word_valid,
  input  logic [127:0] spine_early,
  input  logic [7:0]   spine_previous,
  input  logic [127:0] spine_peak,
  input  logic [43:0]  spine_count,
  input  logic [7:0]   spine_segment,

  // Configuration bus
  input  logic         cfg_wr,
  input  logic         cfg_rd,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,

  // Record builder
  input  logic [5:0]   arrival_tag,
  output logic         queue_insert,
  output logic         head_valid,
  output logic [127:0] head_entry,
  input  logic         head_pop,
  output logic [15:0]  drop_count,

  // Segment lap
  input  logic         supersede_valid,
  input  logic [7:0]   supersede_tag,

  // Trigger strobe
  output logic         rule_hit
);

  // Stages 3 to 7 between the crossing finder and the pulse stage
  localparam int FIRST_CARRY = 3;
  localparam int LAST_CARRY = 7;

  // The queue stage registers the first strobe, at stage 9
  localparam int HIT_DELAY = psi_pkg::HIT_LATENCY - 9;

  logic            slice_clk;
  logic            gate_enable;
  logic            busy;

  logic            polarity;
  logic [8:0]      set_level;
  logic [8:0]      clear_level;
  logic [7:0]      level_high;
  logic [7:0]      level_low;
  logic [23:0]     width_min;
  logic [23:0]     width_max;
  logic [7:0]      amp_min;
  logic [7:0]      amp_max;
  logic [23:0]     interval_min;
  logic [23:0]     interval_max;

  logic            enabled;
  logic            qualifier_busy;
  logic            valid_2;
  logic            restart_2;
  logic            fresh_2;
  logic            entry_2;
  logic            exit_2;
  logic            lost_2;
  logic [15:0]     active_2;
  logic [1:0][3:0] lead_position_2;
  logic [1:0]      lead_exists_2;
  logic [1:0][3:0] trail_position_2;
  logic [1:0]      trail_exists_2;

  logic [LAST_CARRY:FIRST_CARRY]       valid_stage;
  logic [LAST_CARRY:FIRST_CARRY]       restart_stage;
  logic [LAST_CARRY:FIRST_CARRY]       entry_stage;
  logic [LAST_CARRY:FIRST_CARRY]       exit_stage;
  logic [LAST_CARRY:FIRST_CARRY]       lost_stage;
  logic [1:0]      lead_exists_stage  [FIRST_CARRY:LAST_CARRY];
  logic [1:0]      trail_exists_stage [FIRST_CARRY:LAST_CARRY];
  logic            fresh_3;
  logic [1:0][3:0] lead_position_3;
  logic [1:0][3:0] trail_position_3;

  logic [1:0][7:0] lead_offset_7;
  logic [1:0][7:0] trail_offset_7;
  logic [7:0]      peak_before_first_7;
  logic [7:0]      peak_before_second_7;
  logic [7:0]      peak_last_7;

  logic             word_valid_8;
  logic             word_lost_8;
  logic [1:0]       pulse_valid_8;
  logic [1:0][7:0]  pulse_end_8;
  logic [1:0][23:0] pulse_width_8;
  logic [1:0]       pulse_width_sat_8;
  logic [1:0][23:0] pulse_interval_8;
  logic [1:0]       pulse_interval_sat_8;
  logic [1:0]       pulse_no_prev_8;
  logic [1:0][7:0]  pulse_peak_8;

  logic             queue_occupied;
  logic [1:0]       qualified;
  logic [1:0][127:0] candidate;
  logic [HIT_DELAY:0] hit_stage;

  // Gate the slice clock
  // The gate stays open until the pipeline and both queue places are empty,
  // so a disabled rule still strobes and hands over the pulses it has seen.
  assign gate_enable = rule_enable | enabled | busy | queue_occupied;

  psi_clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (slice_clk)
  );

  // Hold the rule's configuration
  psi_slice_config #(
    .RULE (RULE)
  ) u_config (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .cfg_wr       (cfg_wr),
    .cfg_rd       (cfg_rd),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rvalid   (cfg_rvalid),
    .cfg_rdata    (cfg_rdata),
    .drop_count   (drop_count),
    .polarity     (polarity),
    .set_level    (set_level),
    .clear_level  (clear_level),
    .level_high   (level_high),
    .level_low    (level_low),
    .width_min    (width_min),
    .width_max    (width_max),
    .amp_min      (amp_min),
    .amp_max      (amp_max),
    .interval_min (interval_min),
    .interval_max (interval_max)
  );

  // Qualify samples and find crossings, stages 1 and 2
  psi_slice_qualifier u_qualifier (
    .clk            (slice_clk),
    .rst_n          (rst_n),
    .rule_enable    (rule_enable),
    .word_data      (word_data),
    .word_valid     (word_valid),
    .polarity       (polarity),
    .set_level      (set_level),
    .clear_level    (clear_level),
    .enabled        (enabled),
    .valid          (valid_2),
    .restart        (restart_2),
    .fresh          (fresh_2),
    .entry_state    (entry_2),
    .exit_state     (exit_2),
    .lost           (lost_2),
    .active         (active_2),
    .lead_position  (lead_position_2),
    .lead_exists    (lead_exists_2),
    .trail_position (trail_position_2),
    .trail_exists   (trail_exists_2),
    .busy           (qualifier_busy)
  );

  // Carry word flags through stages 3 to 7
  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage   <= '0;
      restart_stage <= '0;
      entry_stage   <= '0;
      exit_stage    <= '0;
      lost_stage    <= '0;
      for (int stage = FIRST_CARRY; stage <= LAST_CARRY; stage++) begin
        lead_exists_stage[stage]  <= '0;
        trail_exists_stage[stage] <= '0;
      end
    end else begin
      valid_stage   <= {valid_stage[LAST_CARRY-1:FIRST_CARRY], valid_2};
      restart_stage <= {restart_stage[LAST_CARRY-1:FIRST_CARRY], restart_2};
      entry_stage   <= {entry_stage[LAST_CARRY-1:FIRST_CARRY], entry_2};
      exit_stage    <= {exit_stage[LAST_CARRY-1:FIRST_CARRY], exit_2};
      lost_stage    <= {lost_stage[LAST_CARRY-1:FIRST_CARRY], lost_2};
      lead_exists_stage[FIRST_CARRY]  <= lead_exists_2;
      trail_exists_stage[FIRST_CARRY] <= trail_exists_2;
      for (int stage = FIRST_CARRY + 1; stage <= LAST_CARRY; stage++) begin
        lead_exists_stage[stage]  <= lead_exists_stage[stage-1];
        trail_exists_stage[stage] <= trail_exists_stage[stage-1];
      end
    end
  end

  // Carry crossing positions to the interpolators
  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_3          <= 1'b0;
      lead_position_3  <= '0;
      trail_position_3 <= '0;
    end else begin
      fresh_3          <= fresh_2;
      lead_position_3  <= lead_position_2;
      trail_position_3 <= trail_position_2;
    end
  end

  // Track peaks, stages 3 to 7
  psi_slice_peak u_peak (
    .clk                (slice_clk),
    .rst_n              (rst_n),
    .polarity           (polarity),
    .active             (active_2),
    .lead_position      (lead_position_2),
    .lead_exists        (lead_exists_2),
    .spine_peak         (spine_peak),
    .peak_before_first  (peak_before_first_7),
    .peak_before_second (peak_before_second_7),
    .peak_last          (peak_last_7)
  );

  // Interpolate crossings, stages 4 to 7
  for (genvar index = 0; index < 2; index++) begin : gen_crossing
    psi_slice_interpolator #(
      .LEADING (1'b1)
    ) u_lead (
      .clk            (slice_clk),
      .rst_n          (rst_n),
      .spine_early    (spine_early),
      .fresh          (fresh_3),
      .position       (lead_position_3[index]),
      .spine_previous (spine_previous),
      .polarity       (polarity),
      .level_high     (level_high),
      .level_low      (level_low),
      .offset         (lead_offset_7[index])
    );

    psi_slice_interpolator #(
      .LEADING (1'b0)
    ) u_trail (
      .clk            (slice_clk),
      .rst_n          (rst_n),
      .spine_early    (spine_early),
      .fresh          (fresh_3),
      .position       (trail_position_3[index]),
      .spine_previous (spine_previous),
      .polarity       (polarity),
      .level_high     (level_high),
      .level_low      (level_low),
      .offset         (trail_offset_7[index])
    );
  end

  // Measure pulses, stage 8
  psi_slice_pulse u_pulse (
    .clk                (slice_clk),
    .rst_n              (rst_n),
    .polarity           (polarity),
    .valid              (valid_stage[LAST_CARRY]),
    .restart            (restart_stage[LAST_CARRY]),
    .entry_state        (entry_stage[LAST_CARRY]),
    .exit_state         (exit_stage[LAST_CARRY]),
    .lost               (lost_stage[LAST_CARRY]),
    .lead_exists        (lead_exists_stage[LAST_CARRY]),
    .trail_exists       (trail_exists_stage[LAST_CARRY]),
    .lead_offset        (lead_offset_7),
    .trail_offset       (trail_offset_7),
    .peak_before_first  (peak_before_first_7),
    .peak_before_second (peak_before_second_7),
    .peak_last          (peak_last_7),
    .word_valid         (word_valid_8),
    .word_lost          (word_lost_8),
    .pulse_valid        (pulse_valid_8),
    .pulse_end          (pulse_end_8),
    .pulse_width        (pulse_width_8),
    .pulse_width_sat    (pulse_width_sat_8),
    .pulse_interval     (pulse_interval_8),
    .pulse_interval_sat (pulse_interval_sat_8),
    .pulse_no_prev      (pulse_no_prev_8),
    .pulse_peak         (pulse_peak_8)
  );

  // Test windows and build queue entries
  // The entry keeps the record layout and carries the arrival tag in the
  // rule field and flag bits 126:125. The builder puts the rule number back.
  for (genvar index = 0; index < 2; index++) begin : gen_test
    assign qualified[index] = pulse_valid_8[index]
                            & (pulse_width_8[index] >= width_min)
                            & (pulse_width_8[index] <= width_max)
                            & (pulse_peak_8[index] >= amp_min)
                            & (pulse_peak_8[index] <= amp_max)
                            & (pulse_interval_8[index] >= interval_min)
                            & (pulse_interval_8[index] <= interval_max);

    assign candidate[index] = {
      1'b0,
      arrival_tag[5:4],
      pulse_interval_sat_8[index],
      pulse_no_prev_8[index],
      pulse_width_sat_8[index],
      2'b00,
      spine_segment,
      arrival_tag[3:0],
      pulse_interval_8[index],
      pulse_peak_8[index],
      pulse_width_8[index],
      spine_count,
      pulse_end_8[index]
    };
  end

  // Queue qualified pulses, stage 9
  psi_slice_queue u_queue (
    .clk             (clk),
    .slice_clk       (slice_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .request         (qualified),
    .candidate       (candidate),
    .word_lost       (word_lost_8),
    .queue_insert    (queue_insert),
    .occupied        (queue_occupied),
    .head_valid      (head_valid),
    .head_entry      (head_entry),
    .head_pop        (head_pop),
    .supersede_valid (supersede_valid),
    .supersede_tag   (supersede_tag),
    .drop_count      (drop_count)
  );

  // Strobe rule_hit, stages 9 and 10
  always_ff @(posedge slice_clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_stage <= '0;
    end else begin
      hit_stage <= {hit_stage[HIT_DELAY-1:0], |qualified};
    end
  end

  assign rule_hit = hit_stage[HIT_DELAY];

  // Collect pipeline occupancy for the slice clock gate
  assign busy = qualifier_busy
              | (|valid_stage)
              | (|restart_stage)
              | word_valid_8
              | (|hit_stage);

endmodule
