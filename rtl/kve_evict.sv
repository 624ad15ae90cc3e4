// ============================================================================
// kve_evict.sv  Allocation ops, stale check and victim choice
// ============================================================================

module kve_evict
  import kve_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst_n,
  input  logic [REKEY_W-1:0]                       cfg_rekey_limit,
  input  logic                                     ready_hold,

  input  logic                                     alloc_valid,
  input  logic [1:0]                               alloc_op,
  input  logic [LOCAL_HEAD_W-1:0]                  alloc_head,
  input  logic [SLOT_W-1:0]                        alloc_slot,
  input  logic [ROLL_W-1:0]                        alloc_count,
  output logic [HEADS_PER_PART-1:0]                alloc_ready,

  output logic                                     evict_valid,
  output logic [LOCAL_HEAD_W-1:0]                  evict_head,
  output logic [SLOT_W-1:0]                        evict_slot,
  input  logic                                     evict_ready,

  output logic                                     free_valid,
  output logic [LOCAL_HEAD_W-1:0]                  free_head,
  output logic [SLOT_W-1:0]                        free_slot,
  input  logic                                     free_ready,

  input  logic [HEADS_PER_PART-1:0]                last_pending,
  output logic [HEADS_PER_PART-1:0]                score_rd_en,
  output logic [HEADS_PER_PART-1:0][SLOT_W-1:0]    score_rd_slot,
  input  logic [HEADS_PER_PART-1:0][SCORE_W-1:0]   score_rd_data,
  output logic [HEADS_PER_PART-1:0]                clear_en,
  output logic [HEADS_PER_PART-1:0][SLOT_W-1:0]    clear_slot,
  output logic [HEADS_PER_PART-1:0]                win_push,
  output logic [HEADS_PER_PART-1:0][SLOT_W-1:0]    win_push_slot,
  output logic [HEADS_PER_PART-1:0]                win_pop_newest,
  output logic [HEADS_PER_PART-1:0]                win_clear,
  input  logic [HEADS_PER_PART-1:0][WIN_CNT_W-1:0] win_count,
  input  logic [HEADS_PER_PART-1:0][SLOT_W-1:0]    win_oldest,
  input  logic [HEADS_PER_PART-1:0][SLOT_W-1:0]    win_newest,
  output logic [HEADS_PER_PART-1:0]                work_pending,

  output logic [HEADS_PER_PART-1:0]                req_valid,
  output logic [HEADS_PER_PART-1:0]                req_insert,
  output logic [HEADS_PER_PART-1:0][NODE_W-1:0]    req_node,
  input  logic [HEADS_PER_PART-1:0]                issue,
  output logic [HEADS_PER_PART-1:0]                heap_clear,
  input  logic [HEADS_PER_PART-1:0][NODE_W-1:0]    root,
  input  logic [HEADS_PER_PART-1:0][SLOT_W-1:0]    heap_size
);

  // Score reads of one lane of a head are kept this many cycles apart, so
  // that the lane's own read-modify-write slips by at most one cycle.
  localparam int READ_GAP  = 8;
  localparam int GAP_W     = $clog2(READ_GAP);
  localparam int FULL_HEAP = SLOTS - WINDOW;

  localparam logic [1:0] TAG_MOVE  = 2'd0;
  localparam logic [1:0] TAG_ROOT0 = 2'd1;
  localparam logic [1:0] TAG_ROOT  = 2'd2;

  localparam logic [1:0] VIC_NONE   = 2'd0;
  localparam logic [1:0] VIC_WAIT   = 2'd1;
  localparam logic [1:0] VIC_OUTPUT = 2'd2;
  localparam logic [1:0] VIC_TAKEN  = 2'd3;

  // ==========================================================================
  // Score key
  // ==========================================================================
  // The leading-zero count is registered with the score, and the key is
  // completed from both in the next cycle. A score of 0 counts 25 zeros.
  function automatic logic [4:0] leading_zeros(input logic [SCORE_W-1:0] score);
    logic [4:0] zeros;
    zeros = 5'(SCORE_W - 1);
    for (int b = 0; b < SCORE_W; b++) begin
      if (score[b]) begin
        zeros = 5'(SCORE_W - 1 - b);
      end
    end
    return zeros;
  endfunction

  function automatic logic [KEY_W-1:0] score_key(input logic [SCORE_W-1:0] score,
                                                 input logic [4:0]         zeros);
    return {5'(SCORE_W - 1) - zeros, (KEY_W - 5)'((score << zeros) >> (SCORE_W - 1 - (KEY_W - 5)))};
  endfunction

  // Lowest and highest score of a key. Key 0 holds the scores 0 and 1.
  function automatic logic [SCORE_W-1:0] key_low(input logic [KEY_W-1:0] key);
    logic [SCORE_W+KEY_W-6:0] base;
    base = {{(SCORE_W - 1){1'b0}}, 1'b1, key[KEY_W-6:0]} << key[KEY_W-1 -: 5];
    return (key == '0) ? '0 : SCORE_W'(base >> (KEY_W - 5));
  endfunction

  function automatic logic [SCORE_W-1:0] key_high(input logic [KEY_W-1:0] key);
    logic [SCORE_W+KEY_W-6:0] span;
    span = ({{(SCORE_W + KEY_W - 6){1'b0}}, 1'b1} << key[KEY_W-1 -: 5]) - 1'b1;
    return (key == '0) ? SCORE_W'(1) : key_low(key) | SCORE_W'(span >> (KEY_W - 5));
  endfunction

  // ==========================================================================
  // Input registers
  // ==========================================================================
  logic                      op_valid;
  logic [1:0]                op_code;
  logic [LOCAL_HEAD_W-1:0]   op_head;
  logic [SLOT_W-1:0]         op_slot;
  logic [ROLL_W-1:0]         op_count;
  logic [HEADS_PER_PART-1:0] last_pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid       <= 1'b0;
      last_pending_q <= '0;
    end else begin
      op_valid       <= alloc_valid;
      last_pending_q <= last_pending;
    end
  end

  always_ff @(posedge clk) begin
    op_code  <= alloc_op;
    op_head  <= alloc_head;
    op_slot  <= alloc_slot;
    op_count <= alloc_count;
  end

  logic [REKEY_W-1:0] limit_in;

  assign limit_in = (cfg_rekey_limit > REKEY_W'(REKEY_MAX)) ? REKEY_W'(REKEY_MAX) : cfg_rekey_limit;

  // ==========================================================================
  // Per-head engines
  // ==========================================================================
  logic [HEADS_PER_PART-1:0]             vic_ask;
  logic [HEADS_PER_PART-1:0][SLOT_W-1:0] vic_ask_slot;
  logic [HEADS_PER_PART-1:0]             vic_grant;
  logic [HEADS_PER_PART-1:0]             free_ask;
  logic [HEADS_PER_PART-1:0]             free_grant;
  logic                                  skid_valid;
  logic [LOCAL_HEAD_W-1:0]               skid_head;
  logic [SLOT_W-1:0]                     skid_slot;

  for (genvar h = 0; h < HEADS_PER_PART; h++) begin : g_head

    // ------------------------------------------------------------------------
    // Op intake
    // ------------------------------------------------------------------------
    logic       taken;
    logic       accept;
    logic       busy;
    logic       busy_next;
    logic       ready_q;
    logic [1:0] op;

    assign accept = op_valid && (op_head == LOCAL_HEAD_W'(h));
    assign taken  = alloc_valid && (alloc_head == LOCAL_HEAD_W'(h));

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------
    logic                      push_q;
    logic [SLOT_W-1:0]         push_slot_q;
    logic                      clear_q;
    logic [SLOT_W-1:0]         clear_slot_q;
    logic                      win_clear_q;
    logic                      heap_clear_q;

    logic [SLOT_W-1:0]         move_slot;
    logic                      move_need;
    logic                      move_known;
    logic [KEY_W-1:0]          move_key;

    logic                      root0_need;
    logic                      root0_known;
    logic                      op0_sent;
    logic                      root_need;
    logic [NODE_W-1:0]         held;
    logic [REKEY_W-1:0]        budget;
    logic                      no_budget;
    logic [1:0]                vic_state;
    logic [SLOT_W-1:0]         vic_slot;
    logic                      release_need;
    logic [ROLL_W-1:0]         roll_count;
    logic                      roll_clamp;

    logic                      req_v;
    logic                      req_ins;
    logic                      req_follow;
    logic [NODE_W-1:0]         req_n;
    logic [1:0]                root_wait;

    logic                      rd1_valid;
    logic [1:0]                rd1_tag;
    logic [SLOT_W-1:0]         rd1_slot;
    logic [SCORE_W-1:0]        rd1_high;
    logic                      rd2_valid;
    logic [1:0]                rd2_tag;
    logic [SLOT_W-1:0]         rd2_slot;
    logic [SCORE_W-1:0]        rd2_high;
    logic                      kv_valid;
    logic [1:0]                kv_tag;
    logic [SLOT_W-1:0]         kv_slot;
    logic [SCORE_W-1:0]        kv_score;
    logic [4:0]                kv_zeros;
    logic                      kv_stale;
    logic [KEY_W-1:0]          kv_key;
    logic [SCORE_W-1:0]        held_low;

    logic [GAP_W-1:0]          guard [LANES];

    // ------------------------------------------------------------------------
    // Score read selection
    // ------------------------------------------------------------------------
    // The root of the step is read first, because with no stale key it is
    // the victim. The leaving slot follows, then the later roots.
    logic               scores_settled;
    logic               root_final;
    logic [SLOT_W-1:0]  root_slot;
    logic [LANES-1:0]   lane_free;
    logic               root_lane_free;
    logic               move_lane_free;
    logic               read_root0;
    logic               read_move;
    logic               read_root;
    logic               read_any;
    logic [LANES-1:0]   read_lane;

    assign scores_settled = !last_pending_q[h];
    assign root_final     = (root_wait == '0) && !req_v;
    assign root_slot      = root[h][SLOT_W-1:0];
    assign root_lane_free = lane_free[root_slot[1:0]];
    assign move_lane_free = lane_free[move_slot[1:0]];

    assign read_root0 = root0_need && scores_settled && root_final && root_lane_free;
    assign read_move  = !read_root0 && move_need && scores_settled && move_lane_free &&
                        (op == OP_EVICT || !req_v);
    assign read_root  = !read_root0 && !read_move && root_need && root_final && root_lane_free;
    assign read_any   = read_root0 || read_move || read_root;

    assign score_rd_en[h]   = read_any;
    assign score_rd_slot[h] = read_move ? move_slot : root_slot;

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      assign read_lane[l] = (read_move && move_slot[1:0] == 2'(l)) ||
                            ((read_root0 || read_root) && root_slot[1:0] == 2'(l));

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          guard[l]     <= '0;
          lane_free[l] <= 1'b1;
        end else if (read_lane[l]) begin
          guard[l]     <= GAP_W'(READ_GAP - 2);
          lane_free[l] <= 1'b0;
        end else begin
          guard[l]     <= (guard[l] == '0) ? '0 : guard[l] - 1'b1;
          lane_free[l] <= (guard[l] == '0);
        end
      end
    end

    // ------------------------------------------------------------------------
    // Read pipeline and key
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rd1_valid <= 1'b0;
        rd2_valid <= 1'b0;
        kv_valid  <= 1'b0;
      end else begin
        rd1_valid <= read_any;
        rd2_valid <= rd1_valid;
        kv_valid  <= rd2_valid;
      end
    end

    always_ff @(posedge clk) begin
      rd1_tag  <= read_move ? TAG_MOVE : read_root0 ? TAG_ROOT0 : TAG_ROOT;
      rd1_slot <= score_rd_slot[h];
      rd1_high <= key_high(root[h][NODE_W-1:SLOT_W]);
      rd2_tag  <= rd1_tag;
      rd2_slot <= rd1_slot;
      rd2_high <= rd1_high;
      kv_tag   <= rd2_tag;
      kv_slot  <= rd2_slot;
      kv_score <= score_rd_data[h];
      kv_zeros <= leading_zeros(score_rd_data[h]);
      kv_stale <= score_rd_data[h] > rd2_high;
    end

    assign kv_key = score_key(kv_score, kv_zeros);

    // ------------------------------------------------------------------------
    // Decision
    // ------------------------------------------------------------------------
    // Stale and below-held compare the score with the bounds of the stored
    // and held keys, so the key itself is needed only for the node written.
    // The stale compare is made as the score arrives, for the first root.
    logic [NODE_W-1:0]  rekeyed;
    logic               stale;
    logic               below_held;
    logic               exhausted;
    logic               got_move;
    logic               got_root0;
    logic               got_root;
    logic               push_insert;
    logic               send_op0;
    logic               decide_op;
    logic [NODE_W-1:0]  decide_node;
    logic               decide_follow;
    logic               vic_set;
    logic               vic_fast;
    logic [SLOT_W-1:0]  vic_set_slot;

    assign rekeyed    = {kv_key, kv_slot};
    assign stale      = kv_stale;
    assign below_held = kv_score < held_low;
    assign exhausted  = budget <= REKEY_W'(1);

    assign got_move  = kv_valid && kv_tag == TAG_MOVE;
    assign got_root0 = kv_valid && kv_tag == TAG_ROOT0;
    assign got_root  = kv_valid && kv_tag == TAG_ROOT;

    assign push_insert = got_move && op == OP_PUSH;
    assign send_op0    = busy && op == OP_EVICT && (move_known || got_move) && root0_known &&
                         !op0_sent && !req_v;

    // Root decisions
    always_comb begin
      decide_op     = 1'b0;
      decide_node   = rekeyed;
      decide_follow = 1'b0;
      vic_set       = 1'b0;
      vic_set_slot  = kv_slot;
      if (got_root0) begin
        vic_set = !stale || no_budget;
      end else if (got_root) begin
        if (stale) begin
          decide_op     = 1'b1;
          decide_node   = below_held ? held : rekeyed;
          decide_follow = !exhausted;
          vic_set       = exhausted;
          vic_set_slot  = below_held ? kv_slot : held[SLOT_W-1:0];
        end else begin
          decide_op    = below_held;
          decide_node  = held;
          vic_set      = 1'b1;
          vic_set_slot = below_held ? kv_slot : held[SLOT_W-1:0];
        end
      end
    end

    // The step's first root, when it is the victim, goes to the port in the
    // cycle its score is back. Victims found later wait a cycle in vic_slot.
    assign vic_fast        = got_root0 && (!stale || no_budget);
    assign vic_ask[h]      = vic_fast || vic_state == VIC_WAIT;
    assign vic_ask_slot[h] = vic_fast ? kv_slot : vic_slot;

    // ------------------------------------------------------------------------
    // Heap request
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        req_v      <= 1'b0;
        root_wait  <= '0;
        root_need  <= 1'b0;
      end else begin
        if (issue[h]) begin
          req_v     <= 1'b0;
          root_wait <= 2'd1;
          root_need <= req_follow;
        end else begin
          if (push_insert || send_op0 || decide_op) begin
            req_v <= 1'b1;
          end
          if (root_wait != '0) begin
            root_wait <= root_wait - 1'b1;
          end
          if (read_root) begin
            root_need <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (push_insert) begin
        req_ins    <= 1'b1;
        req_n      <= {kv_key, move_slot};
        req_follow <= 1'b0;
      end else if (send_op0) begin
        req_ins    <= 1'b0;
        req_n      <= {got_move ? kv_key : move_key, move_slot};
        req_follow <= (vic_state == VIC_NONE);
      end else if (decide_op) begin
        req_ins    <= 1'b0;
        req_n      <= decide_node;
        req_follow <= decide_follow;
      end
    end

    assign req_valid[h]  = req_v;
    assign req_insert[h] = req_ins;
    assign req_node[h]   = req_n;

    // ------------------------------------------------------------------------
    // Operation state
    // ------------------------------------------------------------------------
    logic evict_done;
    logic push_done;
    logic roll_done;
    logic release_done;
    logic vic_out_taken;

    assign vic_out_taken = evict_valid && evict_ready && evict_head == LOCAL_HEAD_W'(h);
    assign evict_done    = op == OP_EVICT && vic_state == VIC_TAKEN && op0_sent;
    assign push_done     = op == OP_PUSH && !move_need && !rd1_valid && !rd2_valid && !kv_valid && push_q;
    assign roll_done     = op == OP_ROLLBACK && !roll_clamp && roll_count == '0 &&
                           !(free_valid && free_head == LOCAL_HEAD_W'(h)) &&
                           !(skid_valid && skid_head == LOCAL_HEAD_W'(h));
    assign release_done  = op == OP_RELEASE && win_clear_q;

    always_comb begin
      busy_next = busy;
      if (accept) begin
        busy_next = 1'b1;
      end else if (busy && (evict_done || push_done || push_insert || roll_done || release_done)) begin
        busy_next = 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        busy    <= 1'b0;
        ready_q <= 1'b0;
      end else begin
        busy    <= busy_next;
        ready_q <= !busy_next && !taken && !ready_hold;
      end
    end

    assign alloc_ready[h] = ready_q;

    always_ff @(posedge clk) begin
      if (accept) begin
        op <= op_code;
      end
    end

    // Window and score pulses
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        push_q       <= 1'b0;
        clear_q      <= 1'b0;
        win_clear_q  <= 1'b0;
        heap_clear_q <= 1'b0;
        release_need <= 1'b0;
      end else begin
        push_q       <= (accept && op_code == OP_PUSH) || vic_set;
        clear_q      <= (accept && op_code == OP_PUSH) || vic_set;
        win_clear_q  <= release_need && !req_v;
        heap_clear_q <= release_need && !req_v;
        if (accept && op_code == OP_RELEASE) begin
          release_need <= 1'b1;
        end else if (!req_v) begin
          release_need <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (accept) begin
        push_slot_q  <= op_slot;
        clear_slot_q <= op_slot;
      end else if (vic_set) begin
        push_slot_q  <= vic_set_slot;
        clear_slot_q <= vic_set_slot;
      end
    end

    assign win_push[h]      = push_q;
    assign win_push_slot[h] = push_slot_q;
    assign clear_en[h]      = clear_q;
    assign clear_slot[h]    = clear_slot_q;
    assign win_clear[h]     = win_clear_q;
    assign heap_clear[h]    = heap_clear_q;

    // Slot leaving the window
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        move_need  <= 1'b0;
        move_known <= 1'b0;
      end else begin
        if (accept) begin
          move_need  <= (op_code == OP_EVICT) ||
                        (op_code == OP_PUSH && win_count[h] == WIN_CNT_W'(WINDOW));
          move_known <= 1'b0;
        end else begin
          if (read_move) begin
            move_need <= 1'b0;
          end
          if (got_move) begin
            move_known <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (accept) begin
        move_slot <= win_oldest[h];
      end
      if (got_move) begin
        move_key <= kv_key;
      end
    end

    // Evict progress
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        root0_need  <= 1'b0;
        root0_known <= 1'b0;
        op0_sent    <= 1'b0;
        vic_state   <= VIC_NONE;
        budget      <= '0;
        no_budget   <= 1'b0;
      end else begin
        if (accept) begin
          root0_need  <= (op_code == OP_EVICT);
          root0_known <= 1'b0;
          op0_sent    <= 1'b0;
          budget      <= limit_in;
          no_budget   <= (limit_in == '0);
        end else begin
          if (read_root0) begin
            root0_need <= 1'b0;
          end
          if (got_root0) begin
            root0_known <= 1'b1;
          end
          if (send_op0) begin
            op0_sent <= 1'b1;
          end
          if (got_root && stale) begin
            budget <= budget - 1'b1;
          end
        end

        if (vic_set) begin
          vic_state <= (vic_fast && vic_grant[h]) ? VIC_OUTPUT : VIC_WAIT;
        end else if (vic_state == VIC_WAIT && vic_grant[h]) begin
          vic_state <= VIC_OUTPUT;
        end else if (vic_state == VIC_OUTPUT && vic_out_taken) begin
          vic_state <= VIC_TAKEN;
        end else if (evict_done) begin
          vic_state <= VIC_NONE;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (vic_set) begin
        vic_slot <= vic_set_slot;
      end
      if (got_root0 && stale) begin
        held <= rekeyed;
      end else if (got_root && stale && below_held) begin
        held <= rekeyed;
      end
      held_low <= key_low(held[NODE_W-1:SLOT_W]);
    end

    // Rollback
    // The count is taken first and clamped to the window in the next cycle.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        roll_count <= '0;
        roll_clamp <= 1'b0;
      end else begin
        roll_clamp <= accept && op_code == OP_ROLLBACK;
        if (accept && op_code == OP_ROLLBACK) begin
          roll_count <= op_count;
        end else if (roll_clamp) begin
          roll_count <= (roll_count < ROLL_W'(win_count[h])) ? roll_count : ROLL_W'(win_count[h]);
        end else if (free_grant[h]) begin
          roll_count <= roll_count - 1'b1;
        end
      end
    end

    assign free_ask[h]       = busy && op == OP_ROLLBACK && !roll_clamp && roll_count != '0;
    assign win_pop_newest[h] = free_grant[h];

    // Head clock-gate enable
    assign work_pending[h] = busy || push_q || clear_q || win_clear_q || rd1_valid || rd2_valid;

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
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

    always_ff @(posedge clk) begin
      if (rst_n && checks_on && taken) begin
        a_taken_ready : assert (ready_q);
      end
      if (rst_n && checks_on && accept) begin
        if (op_code == OP_EVICT) begin
          a_evict_size   : assert (heap_size[h] <= SLOT_W'(FULL_HEAP));
          a_evict_filled : assert (heap_size[h] != '0);
          a_evict_window : assert (win_count[h] == WIN_CNT_W'(WINDOW));
        end
      end
    end
`endif
  end

  // ==========================================================================
  // Victim port
  // ==========================================================================
  // As at the free port, a skid entry keeps evict_ready off the grant.
  logic                    evict_skid_valid;
  logic [LOCAL_HEAD_W-1:0] evict_skid_head;
  logic [SLOT_W-1:0]       evict_skid_slot;
  logic                    vic_push;
  logic [LOCAL_HEAD_W-1:0] vic_push_head;
  logic [SLOT_W-1:0]       vic_push_slot;

  always_comb begin
    vic_grant = '0;
    for (int h = HEADS_PER_PART - 1; h >= 0; h--) begin
      if (!evict_skid_valid && vic_ask[h]) begin
        vic_grant    = '0;
        vic_grant[h] = 1'b1;
      end
    end
  end

  always_comb begin
    vic_push      = 1'b0;
    vic_push_head = '0;
    vic_push_slot = '0;
    for (int h = 0; h < HEADS_PER_PART; h++) begin
      if (vic_grant[h]) begin
        vic_push      = 1'b1;
        vic_push_head = LOCAL_HEAD_W'(h);
        vic_push_slot = vic_ask_slot[h];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_valid      <= 1'b0;
      evict_skid_valid <= 1'b0;
    end else if (!evict_valid || evict_ready) begin
      evict_valid      <= evict_skid_valid || vic_push;
      evict_skid_valid <= evict_skid_valid && vic_push;
    end else if (vic_push) begin
      evict_skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!evict_valid || evict_ready) begin
      evict_head <= evict_skid_valid ? evict_skid_head : vic_push_head;
      evict_slot <= evict_skid_valid ? evict_skid_slot : vic_push_slot;
    end
    if (vic_push) begin
      evict_skid_head <= vic_push_head;
      evict_skid_slot <= vic_push_slot;
    end
  end

  // ==========================================================================
  // Free port
  // ==========================================================================
  // A skid entry behind the output register keeps free_ready off the window
  // pop, which is decided from registered state alone.
  always_comb begin
    free_grant = '0;
    for (int h = HEADS_PER_PART - 1; h >= 0; h--) begin
      if (!skid_valid && free_ask[h]) begin
        free_grant    = '0;
        free_grant[h] = 1'b1;
      end
    end
  end

  logic                    free_push;
  logic [LOCAL_HEAD_W-1:0] push_head;
  logic [SLOT_W-1:0]       push_slot;

  always_comb begin
    free_push = 1'b0;
    push_head = '0;
    push_slot = '0;
    for (int h = 0; h < HEADS_PER_PART; h++) begin
      if (free_grant[h]) begin
        free_push = 1'b1;
        push_head = LOCAL_HEAD_W'(h);
        push_slot = win_newest[h];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!free_valid || free_ready) begin
      free_valid <= skid_valid || free_push;
      skid_valid <= skid_valid && free_push;
    end else if (free_push) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!free_valid || free_ready) begin
      free_head <= skid_valid ? skid_head : push_head;
      free_slot <= skid_valid ? skid_slot : push_slot;
    end
    if (free_push) begin
      skid_head <= push_head;
      skid_slot <= push_slot;
    end
  end

endmodule
