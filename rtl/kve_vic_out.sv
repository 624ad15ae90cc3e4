// ============================================================================
// kve_vic_out.sv  Victim record queue and output port
// ============================================================================

module kve_vic_out
  import kve_pkg::*;
#(
  localparam int REC_W = LOCAL_HEAD_W + VIC_W - HEAD_IDX_W - 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_hold,

  input  logic [PARTS-1:0] rec_valid,
  input  logic [REC_W-1:0] rec_data [PARTS],
  output logic [PARTS-1:0] rec_taken,

  output logic             vic_valid,
  output logic [VIC_W-1:0] vic_data,
  input  logic             vic_ready
);

  // The 16-entry queue is kept as one bank of four a slice. A slice holds
  // one credit a bank entry, so a record never arrives at a full bank, and
  // records of one head stay in order because a head lives in one slice.
  localparam int BANK   = 4;
  localparam int PTR_W  = 2;
  localparam int CNT_W  = 3;
  localparam int PART_W = $clog2(PARTS);

  // ==========================================================================
  // Banks
  // ==========================================================================
  logic [REC_W-1:0] bank      [PARTS][BANK];
  logic [PTR_W-1:0] write_ptr [PARTS];
  logic [PTR_W-1:0] read_ptr  [PARTS];
  logic [CNT_W-1:0] count     [PARTS];
  logic [PARTS-1:0] filled;
  logic [PARTS-1:0] pop;

  always_comb begin
    for (int s = 0; s < PARTS; s++) begin
      filled[s] = count[s] != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < PARTS; s++) begin
      if (!rst_n) begin
        write_ptr[s] <= '0;
        read_ptr[s]  <= '0;
        count[s]     <= '0;
      end else begin
        if (rec_valid[s]) begin
          write_ptr[s] <= write_ptr[s] + 1'b1;
        end
        if (pop[s]) begin
          read_ptr[s] <= read_ptr[s] + 1'b1;
        end
        count[s] <= count[s] + CNT_W'(rec_valid[s]) - CNT_W'(pop[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < PARTS; s++) begin
      if (rec_valid[s]) begin
        bank[s][write_ptr[s]] <= rec_data[s];
      end
    end
  end

  // ==========================================================================
  // Round-robin pick
  // ==========================================================================
  logic [PART_W-1:0] last_pick;
  logic [PART_W-1:0] pick;
  logic              pick_any;
  logic              load;

  // The index wraps in PART_W bits, so PARTS must be a power of two.
  logic [PART_W-1:0] candidate;

  always_comb begin
    pick_any  = 1'b0;
    pick      = '0;
    candidate = last_pick;
    for (int i = 0; i < PARTS; i++) begin
      candidate = candidate + 1'b1;
      if (!pick_any && filled[candidate]) begin
        pick_any = 1'b1;
        pick     = candidate;
      end
    end
  end

  assign load = pick_any & (~vic_valid | vic_ready) & ~port_hold;

  always_comb begin
    for (int s = 0; s < PARTS; s++) begin
      pop[s] = load & (pick == PART_W'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_pick <= '0;
      rec_taken <= '0;
    end else begin
      if (load) begin
        last_pick <= pick;
      end
      rec_taken <= pop;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vic_valid <= 1'b0;
    end else begin
      vic_valid <= ~port_hold & (load | (vic_valid & ~vic_ready));
    end
  end

  logic [REC_W-1:0]      pick_record;
  logic [HEAD_IDX_W-1:0] pick_head;

  assign pick_record = bank[pick][read_ptr[pick]];
  assign pick_head   = HEAD_IDX_W'(pick) * HEAD_IDX_W'(HEADS_PER_PART)
                     + HEAD_IDX_W'(pick_record[REC_W-1 -: LOCAL_HEAD_W]);

  always_ff @(posedge clk) begin
    if (load) begin
      vic_data[VIC_W-1:1] <= {pick_head, pick_record[REC_W-LOCAL_HEAD_W-1:0]};
    end
  end

  assign vic_data[0] = 1'b0;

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
      for (int s = 0; s < PARTS; s++) begin
        a_bank_room : assert (!(rec_valid[s] && count[s] == CNT_W'(BANK)));
      end
    end
  end
`endif

endmodule
