// ============================================================================
// kve_heap.sv  Ten-level pipelined min-heap for the partition's heads
// ============================================================================

module kve_heap
  import kve_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  input  logic [HEADS_PER_PART-1:0]             req_valid,
  input  logic [HEADS_PER_PART-1:0]             req_insert,
  input  logic [HEADS_PER_PART-1:0][NODE_W-1:0] req_node,
  output logic [HEADS_PER_PART-1:0]             issue,
  input  logic [HEADS_PER_PART-1:0]             heap_clear,
  output logic [HEADS_PER_PART-1:0][NODE_W-1:0] root,
  output logic [HEADS_PER_PART-1:0][SLOT_W-1:0] size,

  input  logic                                  bist_en,
  input  logic                                  bist_we,
  input  logic                                  bist_re,
  input  logic [BIST_AW-1:0]                    bist_addr,
  input  logic                                  bist_pattern,
  input  logic                                  bist_clear,
  output logic [6:0]                            bist_fail
);

  localparam int PATH_W  = LEVELS - 1;
  localparam int DEPTH_W = 4;
  localparam int PAD_W   = NODE_MEM_W - NODE_W;
  localparam int PAIR_W  = 2 * NODE_MEM_W;

  function automatic logic [PAIR_W-1:0] pack_pair(input logic [NODE_W-1:0] left,
                                                  input logic [NODE_W-1:0] right);
    return {{PAD_W{1'b0}}, right, {PAD_W{1'b0}}, left};
  endfunction

  // ==========================================================================
  // Issue slots
  // ==========================================================================
  // Head k issues at edge 8m+2k (edge 0 below). The root's children are
  // flops and are taken at edge 0, so the root is written at edge 1, a cycle
  // ahead of the rest of the schedule. Level i (1 to 9) then works from edge
  // 2i-1: its child pair is registered at 2i, the next level's read is
  // sampled at 2i+1 and level i is written at 2i+2. Memory reads fall on odd
  // edges and writes on even edges after issue, and one head's operations
  // are 8 cycles apart, so a level is written before the next read of it.
  logic [2:0]              phase;
  logic [LOCAL_HEAD_W-1:0] issue_head;
  logic                    issue_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 3'd1;
    end
  end

  assign issue_head = phase[2:1];

  for (genvar h = 0; h < HEADS_PER_PART; h++) begin : g_issue
    assign issue[h] = req_valid[h] && (phase == 3'(2 * h));
  end

  assign issue_any = |issue;

  // One copy of the phase bit a level, to split the enable fan-out.
  logic [LEVELS:0] odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      odd <= '0;
    end else begin
      odd <= ~odd;
    end
  end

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
    if (rst_n && checks_on) begin
      a_one_issue : assert ($onehot0(issue));
    end
  end
`endif

  // ==========================================================================
  // Heap sizes and insert paths
  // ==========================================================================
  // The insert target (size + 1) gives its depth and its left-aligned path
  // in two register steps, within the eight cycles to the head's next slot.
  // Bit 8-i of ins_path selects the child taken from level i.
  logic [SLOT_W-1:0]  size_q    [HEADS_PER_PART];
  logic [SLOT_W-1:0]  target    [HEADS_PER_PART];
  logic [DEPTH_W-1:0] ins_depth [HEADS_PER_PART];
  logic [SLOT_W-1:0]  ins_path  [HEADS_PER_PART];

  for (genvar h = 0; h < HEADS_PER_PART; h++) begin : g_size
    logic [DEPTH_W-1:0] depth;

    always_comb begin
      depth = '0;
      for (int b = 0; b < SLOT_W; b++) begin
        if (target[h][b]) begin
          depth = DEPTH_W'(b);
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || heap_clear[h]) begin
        size_q[h] <= '0;
        target[h] <= SLOT_W'(1);
      end else if (issue[h] && req_insert[h]) begin
        size_q[h] <= size_q[h] + SLOT_W'(1);
        target[h] <= target[h] + SLOT_W'(1);
      end
    end

    always_ff @(posedge clk) begin
      ins_depth[h] <= depth;
      ins_path[h]  <= target[h] << (DEPTH_W'(SLOT_W - 1) - ins_depth[h]);
    end

    assign size[h] = size_q[h];

`ifndef SYNTHESIS
    always_ff @(posedge clk) begin
      if (rst_n && checks_on) begin
        a_no_overflow : assert (!(issue[h] && req_insert[h] && size_q[h] == '1));
        a_not_empty   : assert (!(issue[h] && !req_insert[h] && size_q[h] == '0));
      end
    end
`endif
  end

  // ==========================================================================
  // Levels 0 to 4 in flops
  // ==========================================================================
  // One array a level, indexed by head and position in the level. The
  // writes are in the section on flop-level writes.
  for (genvar i = 0; i < FLOP_LEVELS; i++) begin : g_tree
    logic [NODE_W-1:0] node [HEADS_PER_PART][2**i];
  end

  for (genvar h = 0; h < HEADS_PER_PART; h++) begin : g_root
    assign root[h] = g_tree[0].node[h][0];
  end

  // ==========================================================================
  // Pipeline stages
  // ==========================================================================
  // Stage i: the operation at level i, held two cycles
  logic                    st_valid    [LEVELS];
  logic                    st_insert   [LEVELS];
  logic [LOCAL_HEAD_W-1:0] st_head     [LEVELS];
  logic [PATH_W-1:0]       st_pos      [LEVELS];
  logic [NODE_W-1:0]       st_carry    [LEVELS];
  logic [NODE_W-1:0]       st_left     [LEVELS];
  logic [NODE_W-1:0]       st_right    [LEVELS];
  logic [SLOT_W-1:0]       st_size     [LEVELS];
  logic [DEPTH_W-1:0]      st_depth    [LEVELS];
  logic [SLOT_W-1:0]       st_path     [LEVELS];
  logic [NODE_W-1:0]       st_other_left;
  logic [NODE_W-1:0]       st_other_right;

  // Fetch-cycle registers
  logic                    exist_left  [LEVELS];
  logic                    exist_right [LEVELS];
  logic                    insert_less [LEVELS];
  logic [NODE_W-1:0]       fetch_left  [FLOP_LEVELS-1];
  logic [NODE_W-1:0]       fetch_right [FLOP_LEVELS-1];

  // Child pairs and compare results
  logic [NODE_W-1:0]       child_left  [LEVELS];
  logic [NODE_W-1:0]       child_right [LEVELS];
  logic [NODE_W-1:0]       resident    [LEVELS];
  logic [SLOT_W:0]         left_node   [LEVELS];
  logic                    next_valid  [LEVELS];
  logic [PATH_W-1:0]       next_pos    [LEVELS];
  logic [NODE_W-1:0]       next_carry  [LEVELS];
  logic [NODE_W-1:0]       winner      [LEVELS];

  // Memory read data
  logic [PAIR_W-1:0]       l5_rdata;
  logic [PAIR_W-1:0]       l6_rdata;
  logic [PAIR_W-1:0]       l7_rdata;
  logic [PAIR_W-1:0]       l8_rdata    [2];
  logic [2*PAIR_W-1:0]     l9_rdata    [2];
  logic [NODE_W-1:0]       l9_other_left;
  logic [NODE_W-1:0]       l9_other_right;

  // --------------------------------------------------------------------------
  // Stage 0 from the issuing head
  // --------------------------------------------------------------------------
  // The issuing head follows from the phase alone, so the root compare of
  // an insert is made for every head before the mux.
  logic [HEADS_PER_PART-1:0] head_less;

  for (genvar h = 0; h < HEADS_PER_PART; h++) begin : g_head_less
    assign head_less[h] = req_node[h][NODE_W-1:SLOT_W] < g_tree[0].node[h][0][NODE_W-1:SLOT_W];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_valid[0] <= 1'b0;
    end else if (!odd[0]) begin
      st_valid[0] <= issue_any;
    end
  end

  always_ff @(posedge clk) begin
    if (!odd[0]) begin
      st_insert[0]   <= req_insert[issue_head];
      st_head[0]     <= issue_head;
      st_carry[0]    <= req_node[issue_head];
      st_left[0]     <= g_tree[0].node[issue_head][0];
      st_size[0]     <= size_q[issue_head];
      st_depth[0]    <= ins_depth[issue_head];
      st_path[0]     <= ins_path[issue_head];
      exist_left[0]  <= size_q[issue_head] >= SLOT_W'(2);
      exist_right[0] <= size_q[issue_head] >= SLOT_W'(3);
      insert_less[0] <= head_less[issue_head];
      fetch_left[0]  <= g_tree[1].node[issue_head][0];
      fetch_right[0] <= g_tree[1].node[issue_head][1];
    end
  end

  // --------------------------------------------------------------------------
  // Stages 1 to 9
  // --------------------------------------------------------------------------
  for (genvar i = 1; i < LEVELS; i++) begin : g_stage
    logic less_left;
    logic less_right;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        st_valid[i] <= 1'b0;
      end else if (odd[i]) begin
        st_valid[i] <= next_valid[i-1];
      end
    end

    always_ff @(posedge clk) begin
      if (odd[i]) begin
        st_insert[i] <= st_insert[i-1];
        st_head[i]   <= st_head[i-1];
        st_pos[i][i-1:0] <= next_pos[i-1][i-1:0];
        st_carry[i]  <= next_carry[i-1];
        st_left[i]   <= child_left[i-1];
        st_right[i]  <= child_right[i-1];
        st_size[i]   <= st_size[i-1];
        st_depth[i]  <= st_depth[i-1];
        st_path[i]   <= st_path[i-1];
      end
    end

    // Both halves are compared so that the position bit selects a result,
    // not a key.
    assign less_left  = st_carry[i][NODE_W-1:SLOT_W] < st_left[i][NODE_W-1:SLOT_W];
    assign less_right = st_carry[i][NODE_W-1:SLOT_W] < st_right[i][NODE_W-1:SLOT_W];

    always_ff @(posedge clk) begin
      if (!odd[i]) begin
        exist_left[i]  <= (i < LEVELS - 1) && (left_node[i] <= {1'b0, st_size[i]});
        exist_right[i] <= (i < LEVELS - 1) && (left_node[i] + 1'b1 <= {1'b0, st_size[i]});
        insert_less[i] <= st_pos[i][0] ? less_right : less_left;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (odd[LEVELS-1]) begin
      st_other_left  <= l9_other_left;
      st_other_right <= l9_other_right;
    end
  end

  // Flop-level children from the stage registers, off the compare path
  for (genvar i = 1; i < FLOP_LEVELS - 1; i++) begin : g_fetch
    always_ff @(posedge clk) begin
      if (!odd[i]) begin
        fetch_left[i]  <= g_tree[i+1].node[st_head[i]][{st_pos[i][i-1:0], 1'b0}];
        fetch_right[i] <= g_tree[i+1].node[st_head[i]][{st_pos[i][i-1:0], 1'b1}];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Compare cycle: three-way minimum
  // --------------------------------------------------------------------------
  for (genvar i = 0; i < LEVELS; i++) begin : g_level
    logic [KEY_W-1:0] key_carry;
    logic [KEY_W-1:0] key_left;
    logic [KEY_W-1:0] key_right;
    logic             right_below_left;
    logic             right_wins;
    logic             left_wins;
    logic             at_target;
    logic             path_bit;
    logic             next_bit;


    assign key_carry        = st_carry[i][NODE_W-1:SLOT_W];
    assign key_left         = child_left[i][NODE_W-1:SLOT_W];
    assign key_right        = child_right[i][NODE_W-1:SLOT_W];
    assign right_below_left = key_right < key_left;
    assign right_wins       = exist_right[i] & right_below_left & (key_right < key_carry);
    assign left_wins        = exist_left[i] & (key_left < key_carry) & ~(exist_right[i] & right_below_left);
    assign at_target        = (st_depth[i] == DEPTH_W'(i));

    if (i < LEVELS - 1) begin : g_path
      assign path_bit = st_path[i][LEVELS-2-i];
    end else begin : g_leaf
      assign path_bit = 1'b0;
    end

    // Insert: ties keep the resident. Replace-top: the carried node wins a
    // tie with a child, and the left child wins a tie with the right.
    assign winner[i]     = st_insert[i] ? ((at_target || insert_less[i]) ? st_carry[i] : resident[i])
                         : right_wins   ? child_right[i]
                         : left_wins    ? child_left[i]
                         :                st_carry[i];
    assign next_carry[i] = (st_insert[i] && insert_less[i]) ? resident[i] : st_carry[i];
    assign next_valid[i] = st_valid[i] && (st_insert[i] ? !at_target : (left_wins || right_wins));
    assign next_bit      = st_insert[i] ? path_bit : right_wins;

    // Level i keeps i position bits; the bits above are never stored.
    if (i == 0) begin : g_top
      assign resident[i]  = st_left[i];
      assign left_node[i] = (SLOT_W + 1)'(2);
      assign next_pos[i]  = PATH_W'(next_bit);
    end else begin : g_below
      assign resident[i]  = st_pos[i][0] ? st_right[i] : st_left[i];
      assign left_node[i] = (SLOT_W + 1)'((1 << (i + 1)) | (int'(st_pos[i][i-1:0]) << 1));
      assign next_pos[i]  = PATH_W'({st_pos[i][i-1:0], next_bit});
    end
  end

  // ==========================================================================
  // Flop levels: writes
  // ==========================================================================
  // The root is written at the end of its compare cycle, one cycle after
  // issue. Levels 1 to 4 go through a write register, one cycle later.
  logic                    flop_wr_valid [FLOP_LEVELS];
  logic [LOCAL_HEAD_W-1:0] flop_wr_head  [FLOP_LEVELS];
  logic [FLOP_LEVELS-2:0]  flop_wr_pos   [FLOP_LEVELS];
  logic [NODE_W-1:0]       flop_wr_data  [FLOP_LEVELS];

  for (genvar i = 1; i < FLOP_LEVELS; i++) begin : g_flop_write
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flop_wr_valid[i] <= 1'b0;
      end else if (odd[i]) begin
        flop_wr_valid[i] <= st_valid[i];
      end
    end

    always_ff @(posedge clk) begin
      if (odd[i]) begin
        flop_wr_head[i] <= st_head[i];
        flop_wr_pos[i][i-1:0] <= st_pos[i][i-1:0];
        flop_wr_data[i] <= winner[i];
      end
    end
  end

  // Each flop-level write repeats in the cycle after it with the same data,
  // which no read can see, so the node registers need no phase enable.
  always_ff @(posedge clk) begin
    if (st_valid[0]) begin
      g_tree[0].node[st_head[0]][0] <= winner[0];
    end
  end

  for (genvar i = 1; i < FLOP_LEVELS; i++) begin : g_tree_write
    always_ff @(posedge clk) begin
      if (flop_wr_valid[i]) begin
        g_tree[i].node[flop_wr_head[i]][flop_wr_pos[i][i-1:0]] <= flop_wr_data[i];
      end
    end
  end

  // ==========================================================================
  // Memory levels: read requests
  // ==========================================================================
  // The read of level m is driven in the compare cycle of level m-2. Only the
  // lowest address bit of levels 5 to 8 depends on the compare, and level 9
  // does not depend on it.
  logic       l5_rd_en;
  logic [6:0] l5_rd_addr;
  logic       l6_rd_en;
  logic [6:0] l6_rd_addr;
  logic       l7_rd_en;
  logic [7:0] l7_rd_addr;
  logic       l8_rd_en [2];
  logic [7:0] l8_rd_addr;
  logic       l9_rd_en [2];
  logic [7:0] l9_rd_addr;
  logic       read_5;
  logic       read_6;
  logic       read_7;
  logic       read_8;
  logic       read_9;

  assign read_5 = odd[5] && st_valid[3] && (st_insert[3] ? (st_depth[3] >= 4'd5) : exist_left[3]);
  assign read_6 = odd[6] && st_valid[4] && (st_insert[4] ? (st_depth[4] >= 4'd6) : exist_left[4]);
  assign read_7 = odd[7] && st_valid[5] && (st_insert[5] ? (st_depth[5] >= 4'd7) : exist_left[5]);
  assign read_8 = odd[8] && st_valid[6] && (st_insert[6] ? (st_depth[6] >= 4'd8) : exist_left[6]);
  assign read_9 = odd[9] && st_valid[7] && (st_insert[7] ? (st_depth[7] >= 4'd9) : exist_left[7]);

  assign l5_rd_en   = read_5;
  assign l5_rd_addr = {1'b0, st_head[3], next_pos[3][3:0]};
  assign l6_rd_en   = read_6;
  assign l6_rd_addr = {st_head[4], next_pos[4][4:0]};
  assign l7_rd_en   = read_7;
  assign l7_rd_addr = {st_head[5], next_pos[5][5:0]};
  assign l8_rd_addr = {st_head[6][0], next_pos[6][6:0]};
  assign l9_rd_addr = {st_head[7][0], st_pos[7][6:0]};

  for (genvar b = 0; b < 2; b++) begin : g_bank_read
    assign l8_rd_en[b] = read_8 && (st_head[6][1] == b[0]);
    assign l9_rd_en[b] = read_9 && (st_head[7][1] == b[0]);
  end

  // ==========================================================================
  // Memory levels: child pairs
  // ==========================================================================
  logic [PAIR_W-1:0] l8_pair;
  logic [PAIR_W-1:0] l9_pair;
  logic [PAIR_W-1:0] child_pair [FLOP_LEVELS-1:LEVELS-2];

  // Bank selects get registers of their own, beside st_head, to keep their
  // fan-out to the read data.
  logic l8_bank;
  logic l9_bank;

  always_ff @(posedge clk) begin
    if (odd[7]) begin
      l8_bank <= st_head[6][1];
    end
    if (odd[8]) begin
      l9_bank <= st_head[7][1];
    end
  end

  assign l8_pair  = l8_rdata[l8_bank];
  assign l9_pair  = st_pos[8][0] ? l9_rdata[l9_bank][PAIR_W +: PAIR_W]
                                 : l9_rdata[l9_bank][0 +: PAIR_W];
  assign l9_other_left  = l9_rdata[l9_bank][(st_pos[8][0] ? 0 : PAIR_W) +: NODE_W];
  assign l9_other_right = l9_rdata[l9_bank][(st_pos[8][0] ? 0 : PAIR_W) + NODE_MEM_W +: NODE_W];

  assign child_pair[4] = l5_rdata;
  assign child_pair[5] = l6_rdata;
  assign child_pair[6] = l7_rdata;
  assign child_pair[7] = l8_pair;
  assign child_pair[8] = l9_pair;

  for (genvar i = 0; i < FLOP_LEVELS - 1; i++) begin : g_flop_child
    assign child_left[i]  = fetch_left[i];
    assign child_right[i] = fetch_right[i];
  end

  for (genvar i = FLOP_LEVELS - 1; i < LEVELS - 1; i++) begin : g_mem_child
    assign child_left[i]  = child_pair[i][0 +: NODE_W];
    assign child_right[i] = child_pair[i][NODE_MEM_W +: NODE_W];
  end

  assign child_left[LEVELS-1]  = '0;
  assign child_right[LEVELS-1] = '0;

  // ==========================================================================
  // Memory levels: writes
  // ==========================================================================
  // Each level is written one cycle after its compare. The macros have no
  // write mask, so the sibling (and at level 9 the other pair of the word),
  // read earlier by the same operation, is written back with the winner.
  logic                    mem_wr_valid [FLOP_LEVELS:LEVELS-1];
  logic [LOCAL_HEAD_W-1:0] mem_wr_head  [FLOP_LEVELS:LEVELS-1];
  logic [PATH_W-1:0]       mem_wr_pos   [FLOP_LEVELS:LEVELS-1];
  logic [NODE_W-1:0]       mem_wr_node  [FLOP_LEVELS:LEVELS-1];
  logic [NODE_W-1:0]       mem_wr_twin  [FLOP_LEVELS:LEVELS-1];
  logic [PAIR_W-1:0]       mem_wr_pair  [FLOP_LEVELS:LEVELS-1];
  logic [PAIR_W-1:0]       l9_wr_other;

  for (genvar i = FLOP_LEVELS; i < LEVELS; i++) begin : g_mem_write
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        mem_wr_valid[i] <= 1'b0;
      end else if (odd[i]) begin
        mem_wr_valid[i] <= st_valid[i];
      end
    end

    // The winner and its sibling are registered apart and form the word in
    // the write cycle, to keep the half select off the compare path.
    always_ff @(posedge clk) begin
      if (odd[i]) begin
        mem_wr_head[i] <= st_head[i];
        mem_wr_pos[i][i-1:0] <= st_pos[i][i-1:0];
        mem_wr_node[i] <= winner[i];
        mem_wr_twin[i] <= st_pos[i][0] ? st_left[i] : st_right[i];
      end
    end

    assign mem_wr_pair[i] = mem_wr_pos[i][0] ? pack_pair(mem_wr_twin[i], mem_wr_node[i])
                                             : pack_pair(mem_wr_node[i], mem_wr_twin[i]);
  end

  always_ff @(posedge clk) begin
    if (odd[LEVELS]) begin
      l9_wr_other <= pack_pair(st_other_left, st_other_right);
    end
  end

  logic                l5_wr_en;
  logic [6:0]          l5_wr_addr;
  logic                l6_wr_en;
  logic [6:0]          l6_wr_addr;
  logic                l7_wr_en;
  logic [7:0]          l7_wr_addr;
  logic                l8_wr_en [2];
  logic [7:0]          l8_wr_addr;
  logic                l9_wr_en [2];
  logic [7:0]          l9_wr_addr;
  logic [2*PAIR_W-1:0] l9_wr_data;

  assign l5_wr_en   = !odd[5] && mem_wr_valid[5];
  assign l5_wr_addr = {1'b0, mem_wr_head[5], mem_wr_pos[5][4:1]};
  assign l6_wr_en   = !odd[6] && mem_wr_valid[6];
  assign l6_wr_addr = {mem_wr_head[6], mem_wr_pos[6][5:1]};
  assign l7_wr_en   = !odd[7] && mem_wr_valid[7];
  assign l7_wr_addr = {mem_wr_head[7], mem_wr_pos[7][6:1]};
  assign l8_wr_addr = {mem_wr_head[8][0], mem_wr_pos[8][7:1]};
  assign l9_wr_addr = {mem_wr_head[9][0], mem_wr_pos[9][8:2]};
  assign l9_wr_data = mem_wr_pos[9][1] ? {mem_wr_pair[9], l9_wr_other}
                                       : {l9_wr_other, mem_wr_pair[9]};

  for (genvar b = 0; b < 2; b++) begin : g_bank_write
    assign l8_wr_en[b] = !odd[8] && mem_wr_valid[8] && (mem_wr_head[8][1] == b[0]);
    assign l9_wr_en[b] = !odd[9] && mem_wr_valid[9] && (mem_wr_head[9][1] == b[0]);
  end

  // ==========================================================================
  // Level memories
  // ==========================================================================
  kve_sram_sp128x64 u_l5 (
    .clk          (clk),
    .rd_en        (l5_rd_en),
    .rd_addr      (l5_rd_addr),
    .rdata        (l5_rdata),
    .wr_en        (l5_wr_en),
    .wr_addr      (l5_wr_addr),
    .wr_data      (mem_wr_pair[5]),
    .bist_en      (bist_en),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  kve_sram_sp128x64 u_l6 (
    .clk          (clk),
    .rd_en        (l6_rd_en),
    .rd_addr      (l6_rd_addr),
    .rdata        (l6_rdata),
    .wr_en        (l6_wr_en),
    .wr_addr      (l6_wr_addr),
    .wr_data      (mem_wr_pair[6]),
    .bist_en      (bist_en),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  kve_sram_sp256x64 u_l7 (
    .clk          (clk),
    .rd_en        (l7_rd_en),
    .rd_addr      (l7_rd_addr),
    .rdata        (l7_rdata),
    .wr_en        (l7_wr_en),
    .wr_addr      (l7_wr_addr),
    .wr_data      (mem_wr_pair[7]),
    .bist_en      (bist_en),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[2])
  );

  kve_sram_sp256x64 u_l8_bank0 (
    .clk          (clk),
    .rd_en        (l8_rd_en[0]),
    .rd_addr      (l8_rd_addr),
    .rdata        (l8_rdata[0]),
    .wr_en        (l8_wr_en[0]),
    .wr_addr      (l8_wr_addr),
    .wr_data      (mem_wr_pair[8]),
    .bist_en      (bist_en),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[3])
  );

  kve_sram_sp256x64 u_l8_bank1 (
    .clk          (clk),
    .rd_en        (l8_rd_en[1]),
    .rd_addr      (l8_rd_addr),
    .rdata        (l8_rdata[1]),
    .wr_en        (l8_wr_en[1]),
    .wr_addr      (l8_wr_addr),
    .wr_data      (mem_wr_pair[8]),
    .bist_en      (bist_en),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[4])
  );

  kve_sram_sp256x128 u_l9_bank0 (
    .clk          (clk),
    .rd_en        (l9_rd_en[0]),
    .rd_addr      (l9_rd_addr),
    .rdata        (l9_rdata[0]),
    .wr_en        (l9_wr_en[0]),
    .wr_addr      (l9_wr_addr),
    .wr_data      (l9_wr_data),
    .bist_en      (bist_en),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[5])
  );

  kve_sram_sp256x128 u_l9_bank1 (
    .clk          (clk),
    .rd_en        (l9_rd_en[1]),
    .rd_addr      (l9_rd_addr),
    .rdata        (l9_rdata[1]),
    .wr_en        (l9_wr_en[1]),
    .wr_addr      (l9_wr_addr),
    .wr_data      (l9_wr_data),
    .bist_en      (bist_en),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[6])
  );

endmodule
