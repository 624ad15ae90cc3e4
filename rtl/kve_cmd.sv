// ============================================================================
// kve_cmd.sv  Command intake, in-order queue and dispatch
// ============================================================================

module kve_cmd
  import kve_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      port_hold,
  input  logic                      ports_up,

  input  logic                      cmd_valid,
  input  logic [CMD_W-1:0]          cmd_data,
  output logic                      cmd_ready,

  input  logic                      step_end,
  output logic [1:0]                steps_waiting,
  output logic [REG_DATA_W-1:0]     step_count,

  output logic [PARTS-1:0]          disp_valid,
  output logic [1:0]                disp_op,
  output logic [LOCAL_HEAD_W-1:0]   disp_head,
  output logic [POS_W-1:0]          disp_pos,
  output logic [COUNT_W-1:0]        disp_count,
  input  logic [HEADS_PER_PART-1:0] head_space [PARTS],
  input  logic [PARTS-1:0]          step_held
);

  localparam int DEPTH  = 4;
  localparam int PTR_W  = 2;
  localparam int CNT_W  = 3;
  localparam int PART_W = $clog2(PARTS);
  localparam int USED_W = COUNT_W + POS_W + HEAD_IDX_W + 2;

  // ==========================================================================
  // Command register
  // ==========================================================================

  logic              in_valid;
  logic [USED_W-1:0] in_data;
  logic              cmd_reserved_unused;

  assign cmd_reserved_unused = ^cmd_data[CMD_W-1:USED_W];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= cmd_valid & cmd_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      in_data <= cmd_data[USED_W-1:0];
    end
  end

  // ==========================================================================
  // Queue
  // ==========================================================================
  logic [USED_W-1:0] queue [DEPTH];
  logic [PTR_W-1:0]  write_ptr;
  logic [PTR_W-1:0]  read_ptr;
  logic [CNT_W-1:0]  queue_count;
  logic [CNT_W-1:0]  queue_count_next;
  logic              queue_pop;

  always_comb begin
    queue_count_next = queue_count;
    if (in_valid) begin
      queue_count_next = queue_count_next + 1'b1;
    end
    if (queue_pop) begin
      queue_count_next = queue_count_next - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr   <= '0;
      read_ptr    <= '0;
      queue_count <= '0;
    end else begin
      if (in_valid) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (queue_pop) begin
        read_ptr <= read_ptr + 1'b1;
      end
      queue_count <= queue_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      queue[write_ptr] <= in_data;
    end
  end

  // ==========================================================================
  // Port ready
  // ==========================================================================
  // Ready is a flop, so it counts the command register as taken. Pops are
  // left out to keep the dispatch decision off this path.
  logic in_valid_next;

  assign in_valid_next = cmd_valid & cmd_ready;

  always_ff @(posedge clk) begin
    cmd_ready <= ~port_hold & ports_up
               & (queue_count + CNT_W'(in_valid) + CNT_W'(in_valid_next) < CNT_W'(DEPTH));
  end

  // ==========================================================================
  // Step ends
  // ==========================================================================
  // Ended steps whose STEP command has not been dispatched, and the one
  // dispatched step that some head has not yet started to allocate. Two of
  // them waiting stop the probability stream. Only one STEP can be held in
  // the slices, because a STEP is dispatched only when every head has room.
  logic [1:0] steps_ended;
  logic       step_taken;
  logic       step_out;
  logic       dispatch_gap;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_out <= 1'b0;
    end else begin
      step_out <= step_taken | (step_out & (dispatch_gap | (|step_held)));
    end
  end

  assign steps_waiting = steps_ended + {1'b0, step_out};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steps_ended <= '0;
    end else begin
      steps_ended <= steps_ended + {1'b0, step_end} - {1'b0, step_taken};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_count <= '0;
    end else if (step_end) begin
      step_count <= step_count + 1'b1;
    end
  end

  // ==========================================================================
  // Head of queue
  // ==========================================================================
  logic [USED_W-1:0]       head_cmd;
  logic [1:0]              head_op;
  logic [HEAD_IDX_W-1:0]   head_index;
  logic [POS_W-1:0]        head_pos;
  logic [COUNT_W-1:0]      head_count;
  logic [PART_W-1:0]       head_part;
  logic [LOCAL_HEAD_W-1:0] head_local;
  logic                    head_exists;
  logic                    head_room;
  logic                    all_room;
  logic [COUNT_W-1:0]      roll_count;

  assign head_cmd   = queue[read_ptr];
  assign head_op    = head_cmd[1:0];
  assign head_index = head_cmd[5:2];
  assign head_pos   = head_cmd[29:6];
  assign head_count = head_cmd[40:30];

  assign head_part   = PART_W'(head_index / HEADS_PER_PART);
  assign head_local  = LOCAL_HEAD_W'(head_index % HEADS_PER_PART);
  assign head_exists = (HEADS == 1 << HEAD_IDX_W) || (head_index < HEAD_IDX_W'(HEADS));
  assign head_room   = head_space[head_part][head_local];

  always_comb begin
    all_room = 1'b1;
    for (int p = 0; p < PARTS; p++) begin
      all_room = all_room & (&head_space[p]);
    end
  end

  // A rollback never drops more than the window holds.
  assign roll_count = (head_count > COUNT_W'(WINDOW)) ? COUNT_W'(WINDOW) : head_count;

  // ==========================================================================
  // Dispatch
  // ==========================================================================
  // At most one dispatch every other cycle, because the slices report queue
  // room from a flop that lags a dispatch by one cycle.
  logic queue_any;
  logic is_noop;
  logic can_send;

  assign queue_any = queue_count != '0;
  assign is_noop   = (head_op != CMD_STEP && !head_exists)
                   | ((head_op == CMD_PREFILL || head_op == CMD_ROLLBACK) && head_count == '0);

  always_comb begin
    case (head_op)
      CMD_STEP: can_send = all_room & ((steps_ended != '0) | step_end);
      default:  can_send = head_room;
    endcase
  end

  assign queue_pop  = queue_any & ~dispatch_gap & (is_noop | can_send);
  assign step_taken = queue_pop & ~is_noop & (head_op == CMD_STEP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_valid   <= '0;
      dispatch_gap <= 1'b0;
    end else begin
      dispatch_gap <= queue_pop & ~is_noop;
      for (int p = 0; p < PARTS; p++) begin
        disp_valid[p] <= queue_pop & ~is_noop & (head_op == CMD_STEP || head_part == PART_W'(p));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      disp_op    <= head_op;
      disp_head  <= head_local;
      disp_pos   <= head_pos;
      disp_count <= (head_op == CMD_ROLLBACK) ? roll_count : head_count;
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
      a_queue_room : assert (!(in_valid && queue_count == CNT_W'(DEPTH) && !queue_pop));
      a_steps_room : assert (!(step_end && !step_taken && steps_ended == 2'd2));
      a_steps_held : assert (3'(steps_ended) + 3'(step_out) <= 3'd2);
    end
  end
`endif

endmodule
