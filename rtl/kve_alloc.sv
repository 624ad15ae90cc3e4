// ============================================================================
// kve_alloc.sv  Slot allocator slice above one partition
// ============================================================================

module kve_alloc
  import kve_pkg::*;
#(
  localparam int REC_W = LOCAL_HEAD_W + VIC_W - HEAD_IDX_W - 1
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      disp_valid,
  input  logic [1:0]                disp_op,
  input  logic [LOCAL_HEAD_W-1:0]   disp_head,
  input  logic [POS_W-1:0]          disp_pos,
  input  logic [COUNT_W-1:0]        disp_count,
  output logic [HEADS_PER_PART-1:0] head_space,
  output logic                      step_held,

  output logic                      alloc_valid,
  output logic [1:0]                alloc_op,
  output logic [LOCAL_HEAD_W-1:0]   alloc_head,
  output logic [SLOT_W-1:0]         alloc_slot,
  output logic [ROLL_W-1:0]         alloc_count,
  input  logic [HEADS_PER_PART-1:0] alloc_ready,

  input  logic                      evict_valid,
  input  logic [LOCAL_HEAD_W-1:0]   evict_head,
  input  logic [SLOT_W-1:0]         evict_slot,
  output logic                      evict_ready,

  input  logic                      free_valid,
  input  logic [LOCAL_HEAD_W-1:0]   free_head,
  input  logic [SLOT_W-1:0]         free_slot,
  output logic                      free_ready,

  output logic                      rec_valid,
  output logic [REC_W-1:0]          rec_data,
  input  logic                      rec_taken,

  input  logic                      bist_en,
  input  logic                      bist_we,
  input  logic                      bist_re,
  input  logic [BIST_AW-1:0]        bist_addr,
  input  logic                      bist_pattern,
  input  logic                      bist_clear,
  output logic [1:0]                bist_fail
);

  localparam int HPP        = HEADS_PER_PART;
  localparam int MAP_AW     = SLOT_W + 1;
  localparam int MARK_W     = SLOT_W + 1;
  localparam int CREDITS    = 4;
  localparam int CREDIT_W   = 3;
  localparam int READY_WAIT = 2;

  // Slot-map entry {flags[4:0], link[9:0], pos[23:0]}
  localparam int FLAGS_W    = 5;
  localparam int ENTRY_W    = FLAGS_W + SLOT_W + POS_W;
  localparam int LINK_LSB   = POS_W;
  localparam int FLAGS_LSB  = POS_W + SLOT_W;
  localparam int FLAG_HOLDS = 0;
  localparam int FLAG_LINK  = 1;

  // Slot-map jobs
  localparam logic [1:0] JOB_NEW   = 2'd0;
  localparam logic [1:0] JOB_POP   = 2'd1;
  localparam logic [1:0] JOB_EVICT = 2'd2;
  localparam logic [1:0] JOB_FREE  = 2'd3;

  function automatic logic is_alloc(input logic [1:0] op);
    return op == CMD_STEP || op == CMD_PREFILL;
  endfunction

  function automatic logic map_of(input int head);
    return head >= 2;
  endfunction

  // ==========================================================================
  // Per-head work
  // ==========================================================================
  // One command a head is held here while it executes. A STEP is held as one
  // allocation. The next command waits in the command queue, so a stalled
  // victim port holds back at most one step a head in this slice.
  logic [HPP-1:0]     work_valid;
  logic [1:0]         work_op   [HPP];
  logic [POS_W-1:0]   work_pos  [HPP];
  logic [COUNT_W-1:0] work_left [HPP];
  logic [HPP-1:0]     work_load;
  logic [HPP-1:0]     work_done;
  logic [HPP-1:0]     work_step;

  always_comb begin
    for (int h = 0; h < HPP; h++) begin
      work_load[h] = disp_valid & (disp_op == CMD_STEP || disp_head == LOCAL_HEAD_W'(h));
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < HPP; h++) begin
      if (!rst_n) begin
        work_valid[h] <= 1'b0;
        head_space[h] <= 1'b0;
      end else begin
        work_valid[h] <= work_load[h] | (work_valid[h] & ~work_done[h]);
        head_space[h] <= ~work_load[h] & (~work_valid[h] | work_done[h]);
      end
    end
  end

  always_comb begin
    step_held = 1'b0;
    for (int h = 0; h < HPP; h++) begin
      step_held = step_held | (work_valid[h] & (work_op[h] == CMD_STEP));
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < HPP; h++) begin
      if (work_load[h]) begin
        work_op[h]   <= disp_op;
        work_pos[h]  <= disp_pos;
        work_left[h] <= (disp_op == CMD_STEP) ? COUNT_W'(1) : disp_count;
      end else if (work_step[h]) begin
        work_pos[h]  <= work_pos[h] + 1'b1;
        work_left[h] <= work_left[h] - 1'b1;
      end
    end
  end

  // ==========================================================================
  // Freed-slot FIFO
  // ==========================================================================
  // Slots freed by a rollback arrive newest first and are pushed on the
  // head's free list in that order.
  logic [LOCAL_HEAD_W-1:0] freed_head [2];
  logic [SLOT_W-1:0]       freed_slot [2];
  logic                    freed_write;
  logic                    freed_read;
  logic [1:0]              freed_count;
  logic                    freed_push;
  logic                    freed_pop;

  assign free_ready = ~freed_count[1];
  assign freed_push = free_valid & free_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      freed_write <= 1'b0;
      freed_read  <= 1'b0;
      freed_count <= '0;
    end else begin
      freed_write <= freed_write ^ freed_push;
      freed_read  <= freed_read ^ freed_pop;
      freed_count <= freed_count + {1'b0, freed_push} - {1'b0, freed_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (freed_push) begin
      freed_head[freed_write] <= free_head;
      freed_slot[freed_write] <= free_slot;
    end
  end

  // ==========================================================================
  // Victim FIFO
  // ==========================================================================
  logic [LOCAL_HEAD_W-1:0] victim_head [2];
  logic [SLOT_W-1:0]       victim_slot [2];
  logic                    victim_write;
  logic                    victim_read;
  logic [1:0]              victim_count;
  logic                    victim_push;
  logic                    victim_pop;

  assign evict_ready = ~victim_count[1];
  assign victim_push = evict_valid & evict_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      victim_write <= 1'b0;
      victim_read  <= 1'b0;
      victim_count <= '0;
    end else begin
      victim_write <= victim_write ^ victim_push;
      victim_read  <= victim_read ^ victim_pop;
      victim_count <= victim_count + {1'b0, victim_push} - {1'b0, victim_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (victim_push) begin
      victim_head[victim_write] <= evict_head;
      victim_slot[victim_write] <= evict_slot;
    end
  end

  // ==========================================================================
  // Head state
  // ==========================================================================
  logic [MARK_W-1:0]   mark         [HPP];
  logic [SLOT_W-1:0]   free_top     [HPP];
  logic [HPP-1:0]      free_any;
  logic [HPP-1:0]      busy;
  logic [1:0]          ready_wait   [HPP];
  logic [HPP-1:0]      pending_job;
  logic [HPP-1:0]      pending_pop;
  logic [SLOT_W-1:0]   pending_slot [HPP];
  logic [POS_W-1:0]    token_pos    [HPP];
  logic [CREDIT_W-1:0] credit;

  // ==========================================================================
  // Operation grant
  // ==========================================================================
  // A head may send its next operation when the partition reports it ready,
  // its last record is out and no freed slot is still on its way to a list.
  // alloc_ready is ignored for READY_WAIT cycles after a send, because the
  // partition may lower it up to one edge after it samples the operation.
  logic [HPP-1:0]          head_want;
  logic                    grant_any;
  logic [LOCAL_HEAD_W-1:0] grant_head;
  logic [1:0]              grant_op;
  logic                    grant_alloc;
  logic                    grant_list;
  logic                    grant_mark;
  logic [SLOT_W-1:0]       grant_slot;

  always_comb begin
    for (int h = 0; h < HPP; h++) begin
      head_want[h] = work_valid[h] & alloc_ready[h] & (ready_wait[h] == 2'd0)
                   & ~busy[h] & (freed_count == 2'd0)
                   & (~is_alloc(work_op[h]) | (credit != '0));
    end
  end

  always_comb begin
    grant_any  = 1'b0;
    grant_head = '0;
    for (int h = HPP - 1; h >= 0; h--) begin
      if (head_want[h]) begin
        grant_any  = 1'b1;
        grant_head = LOCAL_HEAD_W'(h);
      end
    end
  end

  assign grant_op    = work_op[grant_head];
  assign grant_alloc = grant_any & is_alloc(grant_op);
  assign grant_list  = free_any[grant_head];
  assign grant_mark  = ~free_any[grant_head] & ~mark[grant_head][SLOT_W];
  assign grant_slot  = grant_list ? free_top[grant_head] : mark[grant_head][SLOT_W-1:0];

  always_comb begin
    for (int h = 0; h < HPP; h++) begin
      work_step[h] = grant_any & (grant_head == LOCAL_HEAD_W'(h));
      work_done[h] = work_step[h] & (~is_alloc(work_op[h]) | (work_left[h] <= COUNT_W'(1)));
    end
  end

  // ==========================================================================
  // Partition operation
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= grant_any;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_any) begin
      alloc_head  <= grant_head;
      alloc_slot  <= grant_slot;
      alloc_count <= ROLL_W'(work_left[grant_head]);
      case (grant_op)
        CMD_RELEASE:  alloc_op <= OP_RELEASE;
        CMD_ROLLBACK: alloc_op <= OP_ROLLBACK;
        default:      alloc_op <= (grant_list | grant_mark) ? OP_PUSH : OP_EVICT;
      endcase
    end
  end

  // ==========================================================================
  // Slot-map job choice
  // ==========================================================================
  // One job is issued a cycle, victims first. Every job writes its entry in
  // the cycle after issue, so a job that reads must not directly follow a
  // job on the same map.
  logic                    issue_valid;
  logic [1:0]              issue_kind;
  logic [LOCAL_HEAD_W-1:0] issue_head;
  logic [SLOT_W-1:0]       issue_slot;
  logic                    issue_read;
  logic                    issue_map;
  logic [HPP-1:0]          issue_take;

  logic                    write_valid;
  logic [1:0]              write_kind;
  logic [LOCAL_HEAD_W-1:0] write_head;
  logic [SLOT_W-1:0]       write_slot;
  logic                    write_map;
  logic                    write_holds;
  logic                    write_link_valid;
  logic [SLOT_W-1:0]       write_link;
  logic [POS_W-1:0]        write_pos;
  logic [ENTRY_W-1:0]      write_entry;

  logic                    victim_ok;
  logic [HPP-1:0]          pending_ok;

  assign victim_ok = (victim_count != 2'd0)
                   & ~(write_valid & (write_map == victim_head[victim_read][1]));

  always_comb begin
    for (int h = 0; h < HPP; h++) begin
      pending_ok[h] = pending_job[h]
                    & ~(pending_pop[h] && write_valid && write_map == map_of(h));
    end
  end

  always_comb begin
    issue_valid = 1'b0;
    issue_kind  = JOB_NEW;
    issue_head  = '0;
    issue_slot  = '0;
    issue_take  = '0;
    victim_pop  = 1'b0;
    freed_pop   = 1'b0;
    if (victim_ok) begin
      issue_valid = 1'b1;
      issue_kind  = JOB_EVICT;
      issue_head  = victim_head[victim_read];
      issue_slot  = victim_slot[victim_read];
      victim_pop  = 1'b1;
    end else if (freed_count != 2'd0) begin
      issue_valid = 1'b1;
      issue_kind  = JOB_FREE;
      issue_head  = freed_head[freed_read];
      issue_slot  = freed_slot[freed_read];
      freed_pop   = 1'b1;
    end else begin
      for (int h = HPP - 1; h >= 0; h--) begin
        if (pending_ok[h]) begin
          issue_valid = 1'b1;
          issue_kind  = pending_pop[h] ? JOB_POP : JOB_NEW;
          issue_head  = LOCAL_HEAD_W'(h);
          issue_slot  = pending_slot[h];
          issue_take  = HPP'(1) << h;
        end
      end
    end
  end

  assign issue_read = issue_valid & (issue_kind == JOB_EVICT || issue_kind == JOB_POP);
  assign issue_map  = issue_head[1];

  // ==========================================================================
  // Head state update
  // ==========================================================================
  logic [HPP-1:0]    result_done;
  logic [SLOT_W-1:0] result_link;
  logic              result_link_valid;

  always_ff @(posedge clk) begin
    for (int h = 0; h < HPP; h++) begin
      if (!rst_n) begin
        mark[h]        <= '0;
        free_any[h]    <= 1'b0;
        busy[h]        <= 1'b0;
        ready_wait[h]  <= '0;
        pending_job[h] <= 1'b0;
      end else begin
        if (ready_wait[h] != 2'd0) begin
          ready_wait[h] <= ready_wait[h] - 1'b1;
        end
        if (issue_take[h]) begin
          pending_job[h] <= 1'b0;
        end
        if (result_done[h]) begin
          busy[h] <= 1'b0;
        end

        // Grant
        if (work_step[h]) begin
          ready_wait[h] <= 2'(READY_WAIT);
          if (grant_op == CMD_RELEASE) begin
            mark[h]     <= '0;
            free_any[h] <= 1'b0;
          end else if (grant_alloc) begin
            busy[h]        <= 1'b1;
            pending_job[h] <= grant_list | grant_mark;
            if (grant_list) begin
              free_any[h] <= 1'b0;
            end else if (grant_mark) begin
              mark[h] <= mark[h] + 1'b1;
            end
          end
        end

        // Freed slot pushed on the list
        if (freed_pop && issue_head == LOCAL_HEAD_W'(h)) begin
          free_any[h] <= 1'b1;
        end

        // Link of a popped slot read back
        if (result_done[h] && result_link_valid) begin
          free_any[h] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int h = 0; h < HPP; h++) begin
      if (work_step[h] && grant_alloc) begin
        pending_pop[h]  <= grant_list;
        pending_slot[h] <= grant_slot;
        token_pos[h]    <= work_pos[h];
      end
      if (freed_pop && issue_head == LOCAL_HEAD_W'(h)) begin
        free_top[h] <= issue_slot;
      end
      if (result_done[h] && result_link_valid) begin
        free_top[h] <= result_link;
      end
    end
  end

  // ==========================================================================
  // Record credits
  // ==========================================================================
  // A credit is one entry of this slice's bank in the output queue. It is
  // taken when an allocation is granted, so a record never waits for room.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= CREDIT_W'(CREDITS);
    end else begin
      credit <= credit - CREDIT_W'(grant_alloc) + CREDIT_W'(rec_taken);
    end
  end

  // ==========================================================================
  // Slot-map job pipeline
  // ==========================================================================
  // Entry bits that are always 0 are not registered, to avoid constant flops.
  logic              issue_holds;
  logic              issue_link_valid;
  logic [SLOT_W-1:0] issue_link;
  logic [POS_W-1:0]  issue_pos;
  logic              issue_free;

  assign issue_free       = issue_kind == JOB_FREE;
  assign issue_holds      = ~issue_free;
  assign issue_link_valid = issue_free & free_any[issue_head];
  assign issue_link       = issue_free ? free_top[issue_head] : '0;
  assign issue_pos        = issue_free ? '0 : token_pos[issue_head];

  logic                    result_valid;
  logic [1:0]              result_kind;
  logic [LOCAL_HEAD_W-1:0] result_head;
  logic [SLOT_W-1:0]       result_slot;
  logic                    result_map;
  logic [POS_W-1:0]        result_pos;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid  <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      write_valid  <= issue_valid;
      result_valid <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    write_kind       <= issue_kind;
    write_head       <= issue_head;
    write_slot       <= issue_slot;
    write_map        <= issue_map;
    write_holds      <= issue_holds;
    write_link_valid <= issue_link_valid;
    write_link       <= issue_link;
    write_pos        <= issue_pos;
    result_kind      <= write_kind;
    result_head      <= write_head;
    result_slot      <= write_slot;
    result_map       <= write_map;
    result_pos       <= write_pos;
  end

  // ==========================================================================
  // Slot maps
  // ==========================================================================
  // Map j holds local heads 2j and 2j+1, addressed {head[0], slot}.
  logic [ENTRY_W-1:0] map_rdata [2];
  logic [1:0]         map_rd_en;
  logic [1:0]         map_wr_en;
  logic [MAP_AW-1:0]  map_rd_addr;
  logic [MAP_AW-1:0]  map_wr_addr;

  assign map_rd_en[0] = issue_read & ~issue_map;
  assign map_rd_en[1] = issue_read & issue_map;
  assign map_wr_en[0] = write_valid & ~write_map;
  assign map_wr_en[1] = write_valid & write_map;
  assign map_rd_addr  = {issue_head[0], issue_slot};
  assign map_wr_addr  = {write_head[0], write_slot};

  always_comb begin
    write_entry                        = '0;
    write_entry[FLAGS_LSB + FLAG_HOLDS] = write_holds;
    write_entry[FLAGS_LSB + FLAG_LINK]  = write_link_valid;
    write_entry[LINK_LSB +: SLOT_W]     = write_link;
    write_entry[POS_W-1:0]              = write_pos;
  end

  kve_sram_sp2048x39 u_map0 (
    .clk          (clk),
    .rd_en        (map_rd_en[0]),
    .rd_addr      (map_rd_addr),
    .rdata        (map_rdata[0]),
    .wr_en        (map_wr_en[0]),
    .wr_addr      (map_wr_addr),
    .wr_data      (write_entry),
    .bist_en      (bist_en),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[0])
  );

  kve_sram_sp2048x39 u_map1 (
    .clk          (clk),
    .rd_en        (map_rd_en[1]),
    .rd_addr      (map_rd_addr),
    .rdata        (map_rdata[1]),
    .wr_en        (map_wr_en[1]),
    .wr_addr      (map_wr_addr),
    .wr_data      (write_entry),
    .bist_en      (bist_en),
    .bist_we      (bist_we),
    .bist_re      (bist_re),
    .bist_addr    (bist_addr),
    .bist_pattern (bist_pattern),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail[1])
  );

  // ==========================================================================
  // Record assembly
  // ==========================================================================
  logic [ENTRY_W-1:0] result_entry;
  logic               result_record;

  assign result_entry      = map_rdata[result_map];
  assign result_link       = result_entry[LINK_LSB +: SLOT_W];
  assign result_link_valid = (result_kind == JOB_POP) & result_entry[FLAGS_LSB + FLAG_LINK];
  assign result_record     = result_valid & (result_kind != JOB_FREE);

  always_comb begin
    for (int h = 0; h < HPP; h++) begin
      result_done[h] = result_record & (result_head == LOCAL_HEAD_W'(h));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
    end else begin
      rec_valid <= result_record;
    end
  end

  // The record leaves with the local head. The output queue adds the
  // partition's part of the head index and the reserved bit.
  always_ff @(posedge clk) begin
    if (result_record) begin
      rec_data <= {result_head,
                   result_slot,
                   (result_kind == JOB_EVICT) ? result_entry[POS_W-1:0] : POS_W'(0),
                   result_pos,
                   result_kind == JOB_EVICT};
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
`ifndef SYNTHESIS
  // The source is the core reset synchronizer's input, reached by an upward
  // reference, because the bench drives it from time zero.
  logic checks_on;

  kve_check_start u_check_start (
    .clk          (clk),
    .source_rst_n (u_core_reset_sync.rst_async_n),
    .rst_n        (rst_n),
    .checks_on    (checks_on)
  );

  always_ff @(posedge clk) begin
    if (rst_n && checks_on) begin
      a_alloc_ready : assert (!alloc_valid || alloc_ready[alloc_head]);
      a_credit      : assert (credit <= CREDIT_W'(CREDITS));
      if (victim_push) begin
        a_victim_owner : assert (busy[evict_head] && !pending_job[evict_head]);
      end
      if (result_valid && result_kind == JOB_EVICT) begin
        a_victim_holds : assert (result_entry[FLAGS_LSB + FLAG_HOLDS] === 1'b1);
      end
      for (int h = 0; h < HPP; h++) begin
        a_head_room : assert (!(work_load[h] && work_valid[h] && !work_done[h]));
      end
    end
  end
`endif

endmodule
