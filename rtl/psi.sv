// Pulse search and segment-memory indexer

module psi
  import psi_pkg::*;
#(
  parameter int RULES = psi_pkg::RULES
) (
  // west
  input  logic               clk_smp,
  input  logic               rst_smp_n,
  input  logic [127:0]       smp_data,
  input  logic               smp_valid,
  input  logic               smp_seg,

  // east
  output logic [127:0]       rec_data,
  output logic               rec_valid,
  input  logic               rec_ready,

  // north
  input  logic               clk_host,
  input  logic               rst_host_n,
  input  logic [31:0]        hin_data,
  input  logic               hin_valid,
  output logic               hin_ready,
  output logic [31:0]        hout_data,
  output logic               hout_valid,
  input  logic               hout_ready,

  // south
  output logic [RULES-1:0]   rule_hit,
  input  logic               scan_en,
  input  logic               scan_mode,
  input  logic [7:0]         scan_in,
  output logic [7:0]         scan_out
);

  // Domain resets
  logic                    smp_rst_n;
  logic                    host_rst_n;

  // Sample spine
  logic [127:0]            word_data;
  logic                    word_valid;
  logic [43:0]             count_now;
  logic                    write_slot;
  logic                    marker_valid;
  logic [9:0]              marker_segment;
  logic [43:0]             marker_count;
  logic                    marker_ignored;
  logic [9:0]              segment_latest;
  logic [127:0]            spine_early;
  logic [7:0]              spine_previous;
  logic [127:0]            spine_peak;
  logic [43:0]             spine_count;
  logic [9:0]              spine_segment;
  logic                    supersede_valid;
  logic [7:0]              supersede_tag;

  // Slices and record builder
  logic [RULES-1:0]        rule_enable;
  logic [RULES-1:0]        queue_insert;
  logic [5:0]              arrival_tag;
  logic [RULES-1:0]        head_valid;
  logic [RULES-1:0][127:0] head_entry;
  logic [RULES-1:0]        head_pop;
  logic                    acc_hold;
  logic                    acc_valid;
  logic [127:0]            acc_record;
  logic [19:0]             acc_seq;
  logic                    acc_superseded;
  logic [19:0]             seq_next;
  logic                    oldest_valid;
  logic [7:0]              oldest_segment;
  logic                    oldest_superseded;
  logic [9:0]              seg_tag_now;

  // Configuration bus
  logic                    cfg_wr;
  logic                    cfg_rd;
  logic [11:0]             cfg_addr;
  logic [31:0]             cfg_wdata;
  logic [RULES-1:0]        cfg_rvalid;
  logic [RULES-1:0][31:0]  cfg_rdata;

  // Record buffer
  logic                    rd_issue;
  logic [9:0]              rd_seq;
  logic                    rd_advance;
  logic [127:0]            rd_data;
  logic [44:0]             rd_offset;
  logic                    hold_valid;
  logic [127:0]            hold_record;
  logic [19:0]             hold_seq;

  // Index
  logic [4:0]              index_shift;
  logic                    arm_start;
  logic                    segment_hold;
  logic                    clear_busy;
  logic                    index_armed;
  logic                    index_full;
  logic                    arm_done;
  logic [43:0]             arm_count;
  logic [4:0]              arm_shift;
  logic                    epoch;
  logic [1:0]              leaf_write;
  logic [8:0]              leaf_addr;
  logic [63:0]             leaf_data;
  logic                    upper_write;
  logic [7:0]              upper_addr;
  logic [63:0]             upper_data;
  logic [9:0]              open_leaf_index;
  logic [63:0]             open_leaf_word;
  logic [6:0]              open_l1_index;
  logic [63:0]             open_l1_word;
  logic [3:0]              open_l2_index;
  logic [63:0]             open_l2_word;
  logic                    pending_valid;
  logic [3:0]              pending_index;
  logic [63:0]             pending_word;

  // Query engine
  logic                    query_start;
  logic [1:0]              query_zoom;
  logic [51:0]             query_window_start;
  logic [51:0]             query_window_end;
  logic                    query_abort;
  logic                    query_flush;
  logic                    segment_read;
  logic [7:0]              segment_number;
  logic                    query_busy;
  logic [2:0]              walk_read_full;
  logic [2:0]              walk_read_empty;
  logic                    walk_child_pick;
  logic [1:0]              walk_child_level;
  logic [9:0]              walk_child_index;
  logic [1:0]              walk_succ_level;
  logic [9:0]              walk_succ_index;
  logic                    node_load;
  logic [1:0]              node_level;
  logic [9:0]              node_index;
  logic [63:0]             node_word;
  logic                    node_nonempty;
  logic                    header_read;
  logic [7:0]              header_segment;
  logic [95:0]             header_data;
  logic                    rsp_valid;
  logic [31:0]             rsp_data;
  logic                    rsp_last;
  logic                    rsp_ready;

  // Host link
  logic                    cmd_valid;
  logic [33:0]             cmd_word;
  logic                    cmd_ready;
  logic                    rsp_fifo_valid;
  logic [33:0]             rsp_fifo_word;
  logic                    rsp_fifo_ready;
  logic                    host_reset_seen;

  // Tie the scan outputs, which the flow stitches after placement
  assign scan_out = '0;

  // Reset synchronizers
  psi_reset_sync u_rst_smp_sync (
    .clk        (clk_smp),
    .rst_n      (rst_smp_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (smp_rst_n)
  );

  psi_reset_sync u_rst_host_sync (
    .clk        (clk_host),
    .rst_n      (rst_host_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (host_rst_n)
  );

  // Sample input
  psi_sample_in u_sample_in (
    .clk             (clk_smp),
    .rst_n           (smp_rst_n),
    .smp_data        (smp_data),
    .smp_valid       (smp_valid),
    .smp_seg         (smp_seg),
    .word_data       (word_data),
    .word_valid      (word_valid),
    .word_count      (),
    .count_now       (count_now),
    .write_slot      (write_slot),
    .marker_valid    (marker_valid),
    .marker_segment  (marker_segment),
    .marker_count    (marker_count),
    .marker_ignored  (marker_ignored),
    .segment_latest  (segment_latest),
    .spine_early     (spine_early),
    .spine_previous  (spine_previous),
    .spine_peak      (spine_peak),
    .spine_count     (spine_count),
    .spine_segment   (spine_segment),
    .supersede_valid (supersede_valid),
    .supersede_tag   (supersede_tag)
  );

  // Rule slices
  for (genvar r = 0; r < RULES; r++) begin : gen_rule
    psi_rule_slice #(
      .RULE (r)
    ) u_slice (
      .clk             (clk_smp),
      .rst_n           (smp_rst_n),
      .scan_en         (scan_en),
      .rule_enable     (rule_enable[r]),
      .word_data       (word_data),
      .word_valid      (word_valid),
      .spine_early     (spine_early),
      .spine_previous  (spine_previous),
      .spine_peak      (spine_peak),
      .spine_count     (spine_count),
      .spine_segment   (spine_segment[7:0]),
      .cfg_wr          (cfg_wr),
      .cfg_rd          (cfg_rd),
      .cfg_addr        (cfg_addr),
      .cfg_wdata       (cfg_wdata),
      .cfg_rvalid      (cfg_rvalid[r]),
      .cfg_rdata       (cfg_rdata[r]),
      .arrival_tag     (arrival_tag),
      .queue_insert    (queue_insert[r]),
      .head_valid      (head_valid[r]),
      .head_entry      (head_entry[r]),
      .head_pop        (head_pop[r]),
      .drop_count      (),
      .supersede_valid (supersede_valid),
      .supersede_tag   (supersede_tag),
      .rule_hit        (rule_hit[r])
    );
  end

  // Record builder
  psi_record_builder #(
    .RULES (RULES)
  ) u_record_builder (
    .clk               (clk_smp),
    .rst_n             (smp_rst_n),
    .scan_en           (scan_en),
    .head_valid        (head_valid),
    .head_entry        (head_entry),
    .head_pop          (head_pop),
    .queue_insert      (queue_insert),
    .arrival_tag       (arrival_tag),
    .spine_segment     (spine_segment),
    .supersede_valid   (supersede_valid),
    .supersede_tag     (supersede_tag),
    .write_slot        (write_slot),
    .acc_hold          (acc_hold),
    .acc_valid         (acc_valid),
    .acc_record        (acc_record),
    .acc_seq           (acc_seq),
    .acc_superseded    (acc_superseded),
    .seq_next          (seq_next),
    .oldest_valid      (oldest_valid),
    .oldest_segment    (oldest_segment),
    .oldest_superseded (oldest_superseded),
    .seg_tag_now       (seg_tag_now),
    .rec_data          (rec_data),
    .rec_valid         (rec_valid),
    .rec_ready         (rec_ready)
  );

  // Record buffer
  psi_record_buffer u_record_buffer (
    .clk         (clk_smp),
    .rst_n       (smp_rst_n),
    .scan_en     (scan_en),
    .write_slot  (write_slot),
    .acc_valid   (acc_valid),
    .acc_record  (acc_record),
    .acc_seq     (acc_seq),
    .rd_issue    (rd_issue),
    .rd_seq      (rd_seq),
    .rd_advance  (rd_advance),
    .arm_count   (arm_count),
    .rd_data     (rd_data),
    .rd_offset   (rd_offset),
    .hold_valid  (hold_valid),
    .hold_record (hold_record),
    .hold_seq    (hold_seq)
  );

  // Index builder
  psi_index_builder u_index_builder (
    .clk             (clk_smp),
    .rst_n           (smp_rst_n),
    .scan_en         (scan_en),
    .write_slot      (write_slot),
    .count_now       (count_now),
    .acc_valid       (acc_valid),
    .acc_count       (acc_record[51:8]),
    .hold_valid      (hold_valid),
    .hold_record     (hold_record),
    .hold_seq        (hold_seq),
    .arm_start       (arm_start),
    .index_shift     (index_shift),
    .segment_hold    (segment_hold),
    .acc_hold        (acc_hold),
    .clear_busy      (clear_busy),
    .index_armed     (index_armed),
    .index_full      (index_full),
    .arm_done        (arm_done),
    .arm_count       (arm_count),
    .arm_shift       (arm_shift),
    .epoch           (epoch),
    .leaf_write      (leaf_write),
    .leaf_addr       (leaf_addr),
    .leaf_data       (leaf_data),
    .upper_write     (upper_write),
    .upper_addr      (upper_addr),
    .upper_data      (upper_data),
    .open_leaf_index (open_leaf_index),
    .open_leaf_word  (open_leaf_word),
    .open_l1_index   (open_l1_index),
    .open_l1_word    (open_l1_word),
    .open_l2_index   (open_l2_index),
    .open_l2_word    (open_l2_word),
    .pending_valid   (pending_valid),
    .pending_index   (pending_index),
    .pending_word    (pending_word)
  );

  // Index memory
  psi_index_memory u_index_memory (
    .clk             (clk_smp),
    .rst_n           (smp_rst_n),
    .scan_en         (scan_en),
    .write_slot      (write_slot),
    .epoch           (epoch),
    .leaf_write      (leaf_write),
    .leaf_addr       (leaf_addr),
    .leaf_data       (leaf_data),
    .upper_write     (upper_write),
    .upper_addr      (upper_addr),
    .upper_data      (upper_data),
    .open_leaf_index (open_leaf_index),
    .open_leaf_word  (open_leaf_word),
    .open_l1_index   (open_l1_index),
    .open_l1_word    (open_l1_word),
    .open_l2_index   (open_l2_index),
    .open_l2_word    (open_l2_word),
    .pending_valid   (pending_valid),
    .pending_index   (pending_index),
    .pending_word    (pending_word),
    .walk_read_full  (walk_read_full),
    .walk_read_empty (walk_read_empty),
    .walk_child_pick (walk_child_pick),
    .walk_child_level (walk_child_level),
    .walk_child_index (walk_child_index),
    .walk_succ_level (walk_succ_level),
    .walk_succ_index (walk_succ_index),
    .node_load       (node_load),
    .node_level      (node_level),
    .node_index      (node_index),
    .node_word       (node_word),
    .node_nonempty   (node_nonempty)
  );

  // Segment table
  psi_segment_table u_segment_table (
    .clk               (clk_smp),
    .rst_n             (smp_rst_n),
    .scan_en           (scan_en),
    .write_slot        (write_slot),
    .marker_valid      (marker_valid),
    .marker_count      (marker_count),
    .latest_segment    (segment_latest),
    .spine_segment     (spine_segment),
    .supersede_valid   (supersede_valid),
    .supersede_tag     (supersede_tag),
    .acc_valid         (acc_valid),
    .acc_superseded    (acc_superseded),
    .hold_valid        (hold_valid),
    .hold_segment      (hold_record[119:112]),
    .hold_seq          (hold_seq),
    .seq_next          (seq_next),
    .seg_tag_now       (seg_tag_now),
    .oldest_valid      (oldest_valid),
    .oldest_segment    (oldest_segment),
    .oldest_superseded (oldest_superseded),
    .header_read       (header_read),
    .header_segment    (header_segment),
    .header_data       (header_data),
    .segment_hold      (segment_hold)
  );

  // Query engine
  psi_query_engine u_query_engine (
    .clk                (clk_smp),
    .rst_n              (smp_rst_n),
    .scan_en            (scan_en),
    .write_slot         (write_slot),
    .query_start        (query_start),
    .query_zoom         (query_zoom),
    .query_window_start (query_window_start),
    .query_window_end   (query_window_end),
    .query_abort        (query_abort),
    .query_flush        (query_flush),
    .segment_read       (segment_read),
    .segment_number     (segment_number),
    .seq_next           (seq_next),
    .index_armed        (index_armed),
    .arm_count          (arm_count),
    .arm_shift          (arm_shift),
    .node_word          (node_word),
    .node_nonempty      (node_nonempty),
    .walk_read_full     (walk_read_full),
    .walk_read_empty    (walk_read_empty),
    .walk_child_pick    (walk_child_pick),
    .walk_child_level   (walk_child_level),
    .walk_child_index   (walk_child_index),
    .walk_succ_level    (walk_succ_level),
    .walk_succ_index    (walk_succ_index),
    .node_load          (node_load),
    .node_level         (node_level),
    .node_index         (node_index),
    .rd_issue           (rd_issue),
    .rd_seq             (rd_seq),
    .rd_advance         (rd_advance),
    .rd_data            (rd_data),
    .rd_offset          (rd_offset),
    .header_read        (header_read),
    .header_segment     (header_segment),
    .header_data        (header_data),
    .rsp_valid          (rsp_valid),
    .rsp_data           (rsp_data),
    .rsp_last           (rsp_last),
    .rsp_ready          (rsp_ready),
    .query_busy         (query_busy)
  );

  // Control
  psi_control #(
    .RULES (RULES)
  ) u_control (
    .clk                (clk_smp),
    .rst_n              (smp_rst_n),
    .scan_en            (scan_en),
    .cmd_valid          (cmd_valid),
    .cmd_word           (cmd_word),
    .cmd_ready          (cmd_ready),
    .rsp_fifo_valid     (rsp_fifo_valid),
    .rsp_fifo_word      (rsp_fifo_word),
    .rsp_fifo_ready     (rsp_fifo_ready),
    .host_reset_seen    (host_reset_seen),
    .cfg_wr             (cfg_wr),
    .cfg_rd             (cfg_rd),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_rvalid         (cfg_rvalid),
    .cfg_rdata          (cfg_rdata),
    .rule_enable        (rule_enable),
    .index_shift        (index_shift),
    .seq_next           (seq_next),
    .marker_ignored     (marker_ignored),
    .segment_latest     (segment_latest[7:0]),
    .clear_busy         (clear_busy),
    .index_armed        (index_armed),
    .index_full         (index_full),
    .arm_done           (arm_done),
    .arm_count          (arm_count),
    .arm_start          (arm_start),
    .query_start        (query_start),
    .query_zoom         (query_zoom),
    .query_window_start (query_window_start),
    .query_window_end   (query_window_end),
    .query_abort        (query_abort),
    .query_flush        (query_flush),
    .segment_read       (segment_read),
    .segment_number     (segment_number),
    .query_busy         (query_busy),
    .rsp_valid          (rsp_valid),
    .rsp_data           (rsp_data),
    .rsp_last           (rsp_last),
    .rsp_ready          (rsp_ready)
  );

  // Host link
  psi_host_link u_host_link (
    .clk_host        (clk_host),
    .rst_host_n      (host_rst_n),
    .clk_smp         (clk_smp),
    .rst_smp_n       (smp_rst_n),
    .scan_en         (scan_en),
    .hin_data        (hin_data),
    .hin_valid       (hin_valid),
    .hin_ready       (hin_ready),
    .hout_data       (hout_data),
    .hout_valid      (hout_valid),
    .hout_ready      (hout_ready),
    .cmd_valid       (cmd_valid),
    .cmd_word        (cmd_word),
    .cmd_ready       (cmd_ready),
    .rsp_fifo_valid  (rsp_fifo_valid),
    .rsp_fifo_word   (rsp_fifo_word),
    .rsp_fifo_ready  (rsp_fifo_ready),
    .host_reset_seen (host_reset_seen)
  );

endmodule
