// ============================================================================
// kve_lane.sv  Score lane: BF16 sum, saturating read-modify-write
// ============================================================================

module kve_lane
  import kve_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        beat_valid,
  input  logic [BEAT_W-1:0]           beat_index,
  input  logic                        beat_last,
  input  logic [QUERIES*BF16_W-1:0]   beat_data,

  input  logic                        host_rd_en,
  input  logic [BEAT_W-2:0]           host_rd_word,

  input  logic                        clear_en,
  input  logic [BEAT_W-1:0]           clear_index,

  output logic                        mem_rd_en,
  output logic [BEAT_W-2:0]           mem_rd_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0]                 mem_rd_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic                        mem_wr_en,
  output logic [BEAT_W-2:0]           mem_wr_addr,
  output logic [63:0]                 mem_wr_data,
  output logic [63:0]                 mem_wr_mask,

  output logic                        busy,
  output logic                        last_busy
);

  localparam int WORD_W  = BEAT_W - 1;
  localparam int HALF_W  = 32;
  localparam int STATE_W = HALF_W - SCORE_W;
  localparam int PAIR_W  = FIXED_W + 1;

  // Base sources of a merge, one-hot
  localparam int SRC_HELD    = 0;
  localparam int SRC_RECENT0 = 1;
  localparam int SRC_RECENT1 = 2;
  localparam int SRC_RDATA   = 3;
  localparam int SRC_HOLD    = 4;
  localparam int SRC_N       = 5;

  // ==========================================================================
  // BF16 to fixed point
  // ==========================================================================
  function automatic logic [FIXED_W-1:0] to_fixed(input logic [BF16_W-1:0] value);
    logic       sign;
    logic [7:0] exponent;
    logic [6:0] mantissa;
    logic [3:0] shift;
    logic [15:0] scaled;

    sign     = value[15];
    exponent = value[14:7];
    mantissa = value[6:0];
    shift    = 4'hE - exponent[3:0];
    scaled   = {1'b1, mantissa, 8'h00} >> shift;

    if (sign || exponent == 8'd0) begin
      to_fixed = '0;
    end else if (exponent == 8'hFF) begin
      to_fixed = (mantissa == 7'd0) ? FIXED_W'(17'h10000) : '0;
    end else if (exponent >= 8'd127) begin
      to_fixed = FIXED_W'(17'h10000);
    end else if (exponent < 8'd111) begin
      to_fixed = '0;
    end else begin
      to_fixed = {1'b0, scaled};
    end
  endfunction

  function automatic logic [SCORE_W-1:0] add_saturate(input logic [SCORE_W-1:0] base,
                                                      input logic [SUM_W-1:0]   addend);
    logic [SCORE_W:0] total;

    total = {1'b0, base} + (SCORE_W + 1)'(addend);
    add_saturate = total[SCORE_W] ? '1 : total[SCORE_W-1:0];
  endfunction

  // ==========================================================================
  // Stage registers
  // ==========================================================================
  // Beat input
  logic                          in_valid;
  logic [WORD_W-1:0]             in_word;
  logic                          in_half;
  logic                          in_last;
  logic [QUERIES*BF16_W-1:0]     in_data;

  // Pair sums of converted values
  logic                          pair_valid;
  logic [WORD_W-1:0]             pair_word;
  logic                          pair_half;
  logic                          pair_last;
  logic                          pair_join;
  logic                          pair_forward;
  logic                          pair_delayed;
  logic [1:0]                    pair_kill;
  logic [PAIR_W-1:0]             pair_sum_a;
  logic [PAIR_W-1:0]             pair_sum_b;

  // Total
  logic                          total_valid;
  logic [WORD_W-1:0]             total_word;
  logic                          total_half;
  logic                          total_last;
  logic                          total_join;
  logic                          total_forward;
  logic                          total_delayed;
  logic [1:0]                    total_kill;
  logic [SUM_W-1:0]              total_value;

  // Addends and merge sources
  logic                          sum_valid;
  logic [WORD_W-1:0]             sum_word;
  logic                          sum_half;
  logic                          sum_last;
  logic                          sum_join;
  logic                          sum_forward;
  logic [SRC_N-1:0]              sum_select_lo;
  logic [SRC_N-1:0]              sum_select_hi;
  logic [SUM_W-1:0]              sum_add_lo;
  logic [SUM_W-1:0]              sum_add_hi;

  // Merge register and the last two write-backs
  logic                          held_valid;
  logic                          held_dirty;
  logic                          held_close;
  logic                          held_last;
  logic [WORD_W-1:0]             held_word;
  logic [SCORE_W-1:0]            held_lo;
  logic [SCORE_W-1:0]            held_hi;

  logic [1:0]                    recent_valid;
  logic [WORD_W-1:0]             recent_word [2];
  logic [SCORE_W-1:0]            recent_lo   [2];
  logic [SCORE_W-1:0]            recent_hi   [2];

  // Read path
  logic                          prev_valid;
  logic [WORD_W-1:0]             prev_word;
  logic                          read_pending;
  logic [WORD_W-1:0]             read_pending_word;
  logic [SCORE_W-1:0]            read_hold_lo;
  logic [SCORE_W-1:0]            read_hold_hi;

  // Posted clears, two deep
  logic [1:0]                    clear_queue_valid;
  logic [WORD_W-1:0]             clear_queue_word [2];
  logic                          clear_queue_half [2];
  logic                          clear_pending;
  logic [WORD_W-1:0]             clear_word;
  logic                          clear_half;

  // ==========================================================================
  // Beat input
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= beat_valid;
    end
  end

  // The data stages load without enables because every use is qualified by
  // a valid bit.
  always_ff @(posedge clk) begin
    in_word <= beat_index[BEAT_W-1:1];
    in_half <= beat_index[0];
    in_last <= beat_last;
    in_data <= beat_data;
  end

  // ==========================================================================
  // Base decision and read request
  // ==========================================================================
  // A beat joins the merge register when the beat before it has the same
  // word. A beat whose word still has a write-back to come takes that
  // write-back as its base instead of reading, so the lane never reads a word
  // that its own pipeline has yet to write (a restart shortly after beat 1).
  logic in_join;
  logic in_forward;
  logic in_read;
  logic own_read;

  assign in_join    = prev_valid && prev_word == in_word;
  assign in_forward = !in_join &&
                      ((pair_valid && pair_word == in_word) ||
                       (total_valid && total_word == in_word) ||
                       (sum_valid && sum_word == in_word) ||
                       (held_dirty && held_word == in_word));
  assign in_read    = in_valid && !in_join && !in_forward;

  // A score read from the heap takes the port, and the lane's read follows
  // one cycle later. A restart after an even beat can bring a second read
  // right behind a delayed one, so that read is delayed as well.
  logic read_delay;

  assign read_delay  = in_read && (host_rd_en || read_pending);
  assign own_read    = read_pending || (in_read && !host_rd_en);
  assign mem_rd_en   = host_rd_en || own_read;
  assign mem_rd_addr = host_rd_en   ? host_rd_word :
                       read_pending ? read_pending_word :
                                      in_word;

  // Previous word and delayed read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prev_valid   <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      if (in_valid) begin
        prev_valid <= 1'b1;
      end
      read_pending <= read_delay;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      prev_word <= in_word;
    end
    if (read_delay) begin
      read_pending_word <= in_word;
    end
  end

  // ==========================================================================
  // Clear application
  // ==========================================================================
  // A word in flight takes the clear in the pipeline. The oldest copy that
  // does not come from the merge register has the half killed at its merge,
  // and the merge register is zeroed. Any other word gets a masked write in
  // a cycle without a write-back. A dirty merge register that is written back
  // and replaced in this cycle no longer holds the word, so the clear then
  // waits a cycle for the write port.
  logic clear_in_match;
  logic clear_pair_match;
  logic clear_total_match;
  logic clear_sum_match;
  logic clear_held_dirty_match;
  logic clear_in_flight;
  logic held_replaced;
  logic clear_to_pipe;
  logic clear_to_memory;
  logic clear_done;
  logic [1:0] clear_mask;
  logic write_back;

  // Word in flight
  assign clear_in_match         = in_valid && in_word == clear_word;
  assign clear_pair_match       = pair_valid && pair_word == clear_word;
  assign clear_total_match      = total_valid && total_word == clear_word;
  assign clear_sum_match        = sum_valid && sum_word == clear_word;
  assign held_replaced          = sum_valid && !sum_join;
  assign clear_held_dirty_match = held_dirty && held_word == clear_word && !held_replaced;
  assign clear_in_flight        = clear_in_match || clear_pair_match || clear_total_match ||
                                  clear_sum_match || clear_held_dirty_match;

  // Pipeline or memory
  assign clear_to_pipe   = clear_pending && clear_in_flight;
  assign clear_to_memory = clear_pending && !clear_in_flight && !write_back;
  assign clear_done      = clear_to_pipe || clear_to_memory;
  assign clear_mask      = clear_half ? 2'b10 : 2'b01;

  // Kill on the oldest copy
  logic [1:0] in_kill_set;
  logic [1:0] pair_kill_set;
  logic [1:0] total_kill_set;

  assign in_kill_set    = (clear_to_pipe && clear_in_match && !in_join &&
                           !(clear_pair_match || clear_total_match || clear_sum_match ||
                             clear_held_dirty_match)) ? clear_mask : 2'b00;
  assign pair_kill_set  = (clear_to_pipe && clear_pair_match && !pair_join &&
                           !(clear_total_match || clear_sum_match || clear_held_dirty_match)) ?
                          clear_mask : 2'b00;
  assign total_kill_set = (clear_to_pipe && clear_total_match && !total_join &&
                           !(clear_sum_match || clear_held_dirty_match)) ? clear_mask : 2'b00;

  // Clear queue
  assign clear_pending = clear_queue_valid[0];
  assign clear_word    = clear_queue_word[0];
  assign clear_half    = clear_queue_half[0];

  logic [1:0] clear_kept;
  logic       clear_slot_free;

  assign clear_kept      = clear_done ? {1'b0, clear_queue_valid[1]} : clear_queue_valid;
  assign clear_slot_free = clear_kept[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_queue_valid <= '0;
    end else if (clear_en) begin
      clear_queue_valid <= {clear_kept[0], 1'b1};
    end else begin
      clear_queue_valid <= clear_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (clear_done) begin
      clear_queue_word[0] <= clear_queue_word[1];
      clear_queue_half[0] <= clear_queue_half[1];
    end
    if (clear_en) begin
      clear_queue_word[clear_slot_free] <= clear_index[BEAT_W-1:1];
      clear_queue_half[clear_slot_free] <= clear_index[0];
    end
  end

  // ==========================================================================
  // Conversion and pair sums
  // ==========================================================================
  logic [FIXED_W-1:0] in_fixed [QUERIES];

  always_comb begin
    for (int q = 0; q < QUERIES; q++) begin
      in_fixed[q] = to_fixed(in_data[q*BF16_W +: BF16_W]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_word    <= in_word;
    pair_half    <= in_half;
    pair_last    <= in_last;
    pair_join    <= in_join;
    pair_forward <= in_forward;
    pair_delayed <= read_delay;
    pair_kill    <= in_kill_set;
    pair_sum_a   <= PAIR_W'(in_fixed[0]) + PAIR_W'(in_fixed[1]);
    pair_sum_b   <= PAIR_W'(in_fixed[2]) + PAIR_W'(in_fixed[3]);
  end

  // ==========================================================================
  // Total
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_valid <= 1'b0;
    end else begin
      total_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    total_word    <= pair_word;
    total_half    <= pair_half;
    total_last    <= pair_last;
    total_join    <= pair_join;
    total_forward <= pair_forward;
    total_delayed <= pair_delayed;
    total_kill    <= pair_kill | pair_kill_set;
    total_value   <= SUM_W'(pair_sum_a) + SUM_W'(pair_sum_b);
  end

  // ==========================================================================
  // Addends and merge source
  // ==========================================================================
  // The base source is chosen a cycle ahead, so a forward counts the
  // write-back of this cycle as the newest.
  logic                 next_recent0_valid;
  logic                 next_recent1_valid;
  logic [WORD_W-1:0]    next_recent0_word;
  logic [WORD_W-1:0]    next_recent1_word;
  logic                 total_hit0;
  logic                 total_hit1;
  logic [SRC_N-1:0]     total_select;
  logic [1:0]           total_kill_all;

  assign next_recent0_valid = write_back || recent_valid[0];
  assign next_recent0_word  = write_back ? held_word : recent_word[0];
  assign next_recent1_valid = write_back ? recent_valid[0] : recent_valid[1];
  assign next_recent1_word  = write_back ? recent_word[0] : recent_word[1];

  assign total_hit0 = next_recent0_valid && next_recent0_word == total_word;
  assign total_hit1 = next_recent1_valid && next_recent1_word == total_word;

  // Merge source
  always_comb begin
    total_select = '0;
    if (total_join) begin
      total_select[SRC_HELD] = 1'b1;
    end else if (total_forward) begin
      if (total_hit0) begin
        total_select[SRC_RECENT0] = 1'b1;
      end else begin
        total_select[SRC_RECENT1] = 1'b1;
      end
    end else if (total_delayed) begin
      total_select[SRC_RDATA] = 1'b1;
    end else begin
      total_select[SRC_HOLD] = 1'b1;
    end
  end

  assign total_kill_all = total_kill | total_kill_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= total_valid;
    end
  end

  // Total steered to its half
  always_ff @(posedge clk) begin
    sum_word      <= total_word;
    sum_half      <= total_half;
    sum_last      <= total_last;
    sum_join      <= total_join;
    sum_forward   <= total_forward;
    sum_select_lo <= total_kill_all[0] ? '0 : total_select;
    sum_select_hi <= total_kill_all[1] ? '0 : total_select;
    sum_add_lo    <= total_half ? '0 : total_value;
    sum_add_hi    <= total_half ? total_value : '0;
  end

  // Read data are copied every cycle. A read that was not delayed merges
  // from the copy, because a heap read may reload the wrapper's register
  // before the merge.
  always_ff @(posedge clk) begin
    read_hold_lo <= mem_rd_data[SCORE_W-1:0];
    read_hold_hi <= mem_rd_data[HALF_W +: SCORE_W];
  end

  // ==========================================================================
  // Merge
  // ==========================================================================
  logic [SCORE_W-1:0] source_lo [SRC_N];
  logic [SCORE_W-1:0] source_hi [SRC_N];
  logic [SCORE_W-1:0] base_lo;
  logic [SCORE_W-1:0] base_hi;
  logic [SCORE_W-1:0] merged_lo;
  logic [SCORE_W-1:0] merged_hi;

  // Sources and base
  assign source_lo[SRC_HELD]    = held_lo;
  assign source_hi[SRC_HELD]    = held_hi;
  assign source_lo[SRC_RECENT0] = recent_lo[0];
  assign source_hi[SRC_RECENT0] = recent_hi[0];
  assign source_lo[SRC_RECENT1] = recent_lo[1];
  assign source_hi[SRC_RECENT1] = recent_hi[1];
  assign source_lo[SRC_RDATA]   = mem_rd_data[SCORE_W-1:0];
  assign source_hi[SRC_RDATA]   = mem_rd_data[HALF_W +: SCORE_W];
  assign source_lo[SRC_HOLD]    = read_hold_lo;
  assign source_hi[SRC_HOLD]    = read_hold_hi;

  always_comb begin
    base_lo = '0;
    base_hi = '0;
    for (int s = 0; s < SRC_N; s++) begin
      base_lo = base_lo | (source_lo[s] & {SCORE_W{sum_select_lo[s]}});
      base_hi = base_hi | (source_hi[s] & {SCORE_W{sum_select_hi[s]}});
    end
  end

  // Saturating add
  assign merged_lo = add_saturate(base_lo, sum_add_lo);
  assign merged_hi = add_saturate(base_hi, sum_add_hi);

  // ==========================================================================
  // Merge register
  // ==========================================================================
  // A clear applied in this cycle acts after the merge of this cycle. When
  // it lands in a dirty merge register by the pipeline path, the register
  // stays dirty, because a write-back in this cycle still carries the old
  // score. A clean register is only zeroed, since a younger copy of the word
  // then carries the clear.
  logic                 next_held_valid;
  logic [WORD_W-1:0]    next_held_word;
  logic [SCORE_W-1:0]   next_held_lo;
  logic [SCORE_W-1:0]   next_held_hi;
  logic                 clear_hits_held;

  // An open word is also written back once the pipeline has drained, so a
  // pause between an even beat and its partner leaves no score unwritten.
  logic pipe_empty;

  assign pipe_empty = !in_valid && !pair_valid && !total_valid && !sum_valid;
  assign write_back = held_dirty && (held_close || held_replaced || pipe_empty);

  // Next merge register
  assign next_held_valid = sum_valid || held_valid;
  assign next_held_word  = sum_valid ? sum_word : held_word;
  assign next_held_lo    = sum_valid ? merged_lo : held_lo;
  assign next_held_hi    = sum_valid ? merged_hi : held_hi;
  assign clear_hits_held = clear_done && next_held_valid && next_held_word == clear_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_dirty <= 1'b0;
      held_close <= 1'b0;
      held_last  <= 1'b0;
    end else begin
      held_valid <= next_held_valid;
      held_dirty <= sum_valid || (held_dirty && (!write_back || (clear_to_pipe && clear_hits_held)));
      if (sum_valid) begin
        held_close <= sum_half || sum_last;
        held_last  <= sum_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    held_word <= next_held_word;
    held_lo   <= (clear_hits_held && !clear_half) ? '0 : next_held_lo;
    held_hi   <= (clear_hits_held &&  clear_half) ? '0 : next_held_hi;
  end

  // ==========================================================================
  // Write port
  // ==========================================================================
  always_comb begin
    mem_wr_en   = write_back || clear_to_memory;
    mem_wr_addr = write_back ? held_word : clear_word;
    if (write_back) begin
      mem_wr_data = {STATE_W'(0), held_hi, STATE_W'(0), held_lo};
      mem_wr_mask = '1;
    end else begin
      mem_wr_data = '0;
      mem_wr_mask = clear_half ? {{HALF_W{1'b1}}, {HALF_W{1'b0}}} :
                                 {{HALF_W{1'b0}}, {HALF_W{1'b1}}};
    end
  end

  // Recent write-backs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_valid <= '0;
    end else if (write_back) begin
      recent_valid <= {recent_valid[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (write_back) begin
      recent_word[1] <= recent_word[0];
      recent_lo[1]   <= recent_lo[0];
      recent_hi[1]   <= recent_hi[0];
      recent_word[0] <= held_word;
      recent_lo[0]   <= held_lo;
      recent_hi[0]   <= held_hi;
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================
  assign busy      = !pipe_empty || read_pending || clear_pending || held_dirty;
  assign last_busy = (in_valid && in_last) || (pair_valid && pair_last) ||
                     (total_valid && total_last) || (sum_valid && sum_last) ||
                     (held_dirty && held_last);

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // No write other than the lane's own write-back reaches a word between the
  // read that opened it and that write-back.
  logic pair_read_done;
  logic total_read_done;
  logic sum_read_done;

  assign pair_read_done  = pair_valid && !pair_join && !pair_forward && !pair_delayed;
  assign total_read_done = total_valid && !total_join && !total_forward;
  assign sum_read_done   = sum_valid && !sum_join && !sum_forward;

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

  a_no_write_in_flight: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    mem_wr_en |-> !((pair_read_done && pair_word == mem_wr_addr) ||
                    (total_read_done && total_word == mem_wr_addr) ||
                    (sum_read_done && sum_word == mem_wr_addr)));

  a_no_clear_on_dirty: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    clear_to_memory |-> !(held_dirty && held_word == clear_word));

  // Read and write port use
  a_own_read_write: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    own_read && mem_wr_en |-> (mem_rd_addr != mem_wr_addr));

  a_read_spacing: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    read_pending |-> !host_rd_en);

  a_clear_overflow: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    clear_en |-> !clear_kept[1]);

  // Base sources present
  a_forward_hit: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    total_valid && total_forward && !total_join |-> total_hit0 || total_hit1);

  a_join_held: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    sum_valid && sum_join |-> held_valid && held_word == sum_word);
`endif

endmodule
