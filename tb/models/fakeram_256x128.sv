// ============================================================================
// fakeram_256x128.sv  Behavioural model of the 256 x 128 single-port SRAM
// ============================================================================

// The bench sets and clears this flag while a run goes on, for a fault that
// shows in one BIST run and not the next.
package fakeram_256x128_fault;
  bit transient = 1'b0;
endpackage

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  localparam int DEPTH = 256;

  // No reset and no initial value, so the array starts unknown.
  logic [127:0] mem [0:DEPTH-1];

  // Fault injection for BIST tests. With +mem_fault=fakeram_256x128, or
  // while the transient flag is set, bit 0 of word 1 reads as 1 in every
  // instance of this macro.
  function automatic bit fault_selected();
    string name;
    return $value$plusargs("mem_fault=%s", name) && name == "fakeram_256x128";
  endfunction

  wire fault_on = fault_selected();

  // Read data appears after the sampling edge and holds until the next read.
  // An unknown control or write address leaves the port output and, when a
  // write is possible, the whole array unknown.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[addr_in] | 128'((fault_on || fakeram_256x128_fault::transient) && addr_in == 1);
    end else if (ce_in === 1'b1 && we_in === 1'b1 && !$isunknown(addr_in)) begin
      mem[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0) begin
      if (we_in !== 1'b1) begin
        rd_out <= 'x;
      end
      if (we_in !== 1'b0) begin
        for (int i = 0; i < DEPTH; i++) begin
          mem[i] <= 'x;
        end
      end
    end
  end

endmodule
