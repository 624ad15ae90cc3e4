// ============================================================================
// kve_head.sv  Head engine: lanes, score memories, window
// ============================================================================

module kve_head
  import kve_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   work_pending,
  input  logic                   bist_active,

  input  logic                   beat_valid,
  input  logic [BEAT_W-1:0]      beat_index,
  input  logic                   beat_last,
  input  logic [HEAD_PROB_W-1:0] beat_data,
  output logic                   last_pending,

  input  logic                   score_rd_en,
  input  logic [SLOT_W-1:0]      score_rd_slot,
  output logic [SCORE_W-1:0]     score_rd_data,

  input  logic                   clear_en,
  input  logic [SLOT_W-1:0]      clear_slot,

  input  logic                   win_push,
  input  logic [SLOT_W-1:0]      win_push_slot,
  input  logic                   win_pop_newest,
  input  logic                   win_clear,
  output logic [WIN_CNT_W-1:0]   win_count,
  output logic [SLOT_W-1:0]      win_oldest,
  output logic [SLOT_W-1:0]      win_newest,

  input  logic                   bist_en,
  input  logic                   bist_we,
  input  logic                   bist_re,
  input  logic [BIST_AW-1:0]     bist_addr,
  input  logic                   bist_pattern,
  input  logic                   bist_clear,
  output logic [LANES-1:0]       bist_fail
);

  localparam int WORD_W      = BEAT_W - 1;
  localparam int LANE_DATA_W = QUERIES * BF16_W;
  localparam int LANE_W      = $clog2(LANES);
  localparam int HALF_W      = 32;
  localparam int WINDOW_W   = $clog2(WINDOW);

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  // The reset term keeps the synchronous reset clocked on an idle head.
  logic             gclk;
  logic             gate_en;
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] lane_last_busy;

  assign gate_en = beat_valid || (|lane_busy) || work_pending || clear_en ||
                   win_push || win_pop_newest || win_clear || bist_active || !rst_n;

  kve_clock_gate u_clock_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  assign last_pending = (beat_valid && beat_last) || (|lane_last_busy);

  // ==========================================================================
  // Score read and clear routing
  // ==========================================================================
  logic [LANES-1:0]  host_rd_en;
  logic [WORD_W-1:0] host_rd_word;
  logic [LANES-1:0]  lane_clear_en;
  logic [BEAT_W-1:0] clear_index;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      host_rd_en[l]    = score_rd_en && score_rd_slot[LANE_W-1:0] == LANE_W'(l);
      lane_clear_en[l] = clear_en && clear_slot[LANE_W-1:0] == LANE_W'(l);
    end
  end

  assign host_rd_word = score_rd_slot[SLOT_W-1:LANE_W+1];
  assign clear_index  = clear_slot[SLOT_W-1:LANE_W];

  // ==========================================================================
  // Lanes and score memories
  // ==========================================================================
  logic              mem_rd_en   [LANES];
  logic [WORD_W-1:0] mem_rd_addr [LANES];
  logic [63:0]       mem_rd_data [LANES];
  logic              mem_wr_en   [LANES];
  logic [WORD_W-1:0] mem_wr_addr [LANES];
  logic [63:0]       mem_wr_data [LANES];
  logic [63:0]       mem_wr_mask [LANES];

  kve_lane u_lane0 (
    .clk          (gclk),
    .rst_n        (rst_n),
    .beat_valid   (beat_valid),
    .beat_index   (beat_index),
    .beat_last    (beat_last),
    .beat_data    (beat_data[0*LANE_DATA_W +: LANE_DATA_W]),
    .host_rd_en   (host_rd_en[0]),
    .host_rd_word (host_rd_word),
    .clear_en     (lane_clear_en[0]),
    .clear_index  (clear_index),
    .mem_rd_en    (mem_rd_en[0]),
    .mem_rd_addr  (mem_rd_addr[0]),
    .mem_rd_data  (mem_rd_data[0]),
    .mem_wr_en    (mem_wr_en[0]),
    .mem_wr_addr  (mem_wr_addr[0]),
    .mem_wr_data  (mem_wr_data[0]),
    .mem_wr_mask  (mem_wr_mask[0]),
    .busy         (lane_busy[0]),
    .last_busy    (lane_last_busy[0])
  );

  kve_lane u_lane1 (
    .clk          (gclk),
    .rst_n        (rst_n),
    .beat_valid   (beat_valid),
    .beat_index   (beat_index),
    .beat_last    (beat_last),
    .beat_data    (beat_data[1*LANE_DATA_W +: LANE_DATA_W]),
    .host_rd_en   (host_rd_en[1]),
    .host_rd_word (host_rd_word),
    .clear_en     (lane_clear_en[1]),
    .clear_index  (clear_index),
    .mem_rd_en    (mem_rd_en[1]),
    .mem_rd_addr  (mem_rd_addr[1]),
    .mem_rd_data  (mem_rd_data[1]),
    .mem_wr_en    (mem_wr_en[1]),
    .mem_wr_addr  (mem_wr_addr[1]),
    .mem_wr_data  (mem_wr_data[1]),
    .mem_wr_mask  (mem_wr_mask[1]),
    .busy         (lane_busy[1]),
    .last_busy    (lane_last_busy[1])
  );

  kve_lane u_lane2 (
    .clk          (gclk),
    .rst_n        (rst_n),
    .beat_valid   (beat_valid),
    .beat_index   (beat_index),
    .beat_last    (beat_last),
    .beat_data    (beat_data[2*LANE_DATA_W +: LANE_DATA_W]),
    .host_rd_en   (host_rd_en[2]),
    .host_rd_word (host_rd_word),
    .clear_en     (lane_clear_en[2]),
    .clear_index  (clear_index),
    .mem_rd_en    (mem_rd_en[2]),
    .mem_rd_addr  (mem_rd_addr[2]),
    .mem_rd_data  (mem_rd_data[2]),
    .mem_wr_en    (mem_wr_en[2]),
    .mem_wr_addr  (mem_wr_addr[2]),
    .mem_wr_data  (mem_wr_data[2]),
    .mem_wr_mask  (mem_wr_mask[2]),
    .busy         (lane_busy[2]),
    .last_busy    (lane_last_busy[2])
  );

  kve_lane u_lane3 (
    .clk          (gclk),
    .rst_n        (rst_n),
    .beat_valid   (beat_valid),
    .beat_index   (beat_index),
    .beat_last    (beat_last),
    .beat_data    (beat_data[3*LANE_DATA_W +: LANE_DATA_W]),
    .host_rd_en   (host_rd_en[3]),
    .host_rd_word (host_rd_word),
    .clear_en     (lane_clear_en[3]),
    .clear_index  (clear_index),
    .mem_rd_en    (mem_rd_en[3]),
    .mem_rd_addr  (mem_rd_addr[3]),
    .mem_rd_data  (mem_rd_data[3]),
    .mem_wr_en    (mem_wr_en[3]),
    .mem_wr_addr  (mem_wr_addr[3]),
    .mem_wr_data  (mem_wr_data[3]),
    .mem_wr_mask  (mem_wr_mask[3]),
    .busy         (lane_busy[3]),
    .last_busy    (lane_last_busy[3])
  );

  kve_sram_rf128x64 u_score0 (
    .clk          (clk),
    .rd_en        (mem_rd_en[0]),
    .rd_addr      (mem_rd_addr[0]),
    .rdata        (mem_rd_data[0]),
    .wr_en        (mem_wr_en[0]),
    .wr_addr      (mem_wr_addr[0]),
    .wr_data      (mem_wr_data[0]),
    .wr_mask      (mem_wr_mask[0]),
    .bist_en      (bist_en),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  kve_sram_rf128x64 u_score1 (
    .clk          (clk),
    .rd_en        (mem_rd_en[1]),
    .rd_addr      (mem_rd_addr[1]),
    .rdata        (mem_rd_data[1]),
    .wr_en        (mem_wr_en[1]),
    .wr_addr      (mem_wr_addr[1]),
    .wr_data      (mem_wr_data[1]),
    .wr_mask      (mem_wr_mask[1]),
    .bist_en      (bist_en),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  kve_sram_rf128x64 u_score2 (
    .clk          (clk),
    .rd_en        (mem_rd_en[2]),
    .rd_addr      (mem_rd_addr[2]),
    .rdata        (mem_rd_data[2]),
    .wr_en        (mem_wr_en[2]),
    .wr_addr      (mem_wr_addr[2]),
    .wr_data      (mem_wr_data[2]),
    .wr_mask      (mem_wr_mask[2]),
    .bist_en      (bist_en),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[2])
  );

  kve_sram_rf128x64 u_score3 (
    .clk          (clk),
    .rd_en        (mem_rd_en[3]),
    .rd_addr      (mem_rd_addr[3]),
    .rdata        (mem_rd_data[3]),
    .wr_en        (mem_wr_en[3]),
    .wr_addr      (mem_wr_addr[3]),
    .wr_data      (mem_wr_data[3]),
    .wr_mask      (mem_wr_mask[3]),
    .bist_en      (bist_en),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[3])
  );

  // ==========================================================================
  // Score read data
  // ==========================================================================
  // The memories' read register holds the word two cycles after the request.
  // These selects stay on the free-running clock like the memories.
  logic [LANE_W-1:0] read_lane [2];
  logic              read_half [2];
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]       read_word;
  // verilator lint_on UNUSEDSIGNAL

  always_ff @(posedge clk) begin
    read_lane[0] <= score_rd_slot[LANE_W-1:0];
    read_half[0] <= score_rd_slot[LANE_W];
    read_lane[1] <= read_lane[0];
    read_half[1] <= read_half[0];
  end

  assign read_word     = mem_rd_data[read_lane[1]];
  assign score_rd_data = read_half[1] ? read_word[HALF_W +: SCORE_W] : read_word[SCORE_W-1:0];

  // ==========================================================================
  // Window
  // ==========================================================================
  logic [SLOT_W-1:0]    window_slot [WINDOW];
  logic [WIN_CNT_W-1:0] window_count;
  logic [SLOT_W-1:0]    window_newest;
  logic                 window_full;
  logic [WINDOW_W-1:0] below_newest;

  assign window_full  = window_count == WIN_CNT_W'(WINDOW);
  assign below_newest = WINDOW_W'(window_count - WIN_CNT_W'(2));

  always_ff @(posedge gclk) begin
    if (!rst_n || win_clear) begin
      window_count  <= '0;
      window_newest <= '0;
    end else if (win_push) begin
      window_newest <= win_push_slot;
      if (!window_full) begin
        window_count <= window_count + WIN_CNT_W'(1);
      end
    end else if (win_pop_newest && window_count != '0) begin
      window_count  <= window_count - WIN_CNT_W'(1);
      window_newest <= (window_count == WIN_CNT_W'(1)) ? '0 : window_slot[below_newest];
    end
  end

  // A push into a full window shifts every entry down one place, so the
  // oldest entry always sits in place 0. Only place 0 is reset, because it
  // is the only one that reaches an output before it is written.
  always_ff @(posedge gclk) begin
    for (int i = 0; i < WINDOW; i++) begin
      if (!rst_n && i == 0) begin
        window_slot[i] <= '0;
      end else if (win_push && !win_clear) begin
        if (window_full) begin
          window_slot[i] <= (i == WINDOW - 1) ? win_push_slot : window_slot[(i + 1) % WINDOW];
        end else if (window_count == WIN_CNT_W'(i)) begin
          window_slot[i] <= win_push_slot;
        end
      end
    end
  end

  assign win_count  = window_count;
  assign win_oldest = window_slot[0];
  assign win_newest = window_newest;

  // ==========================================================================
  // Assertions
  // ==========================================================================
`ifndef SYNTHESIS
  // The source is the partition's reset input, reached by an upward
  // reference, because the top level's reset input is out of reach when
  // the partition is elaborated alone. Five registers of the top level
  // can still hold power-up values at the first edge: the synchronizer's
  // last release stage, which a reset that is low from time zero clears
  // only at that edge, and the four plain stages after it.
  logic checks_on;

  kve_check_start #(
    .SOURCE_STAGES (5)
  ) u_check_start (
    .clk          (clk),
    .source_rst_n (kve_part.rst_n),
    .rst_n        (rst_n),
    .checks_on    (checks_on)
  );

  a_window_one_op: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(win_push && win_pop_newest));
`endif

endmodule
