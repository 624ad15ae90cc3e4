// ============================================================================
// kve_check_start.sv  Start of a unit's simulation checks
// ============================================================================

module kve_check_start #(
  parameter int SOURCE_STAGES = 0
) (
  input  logic clk,
  input  logic source_rst_n,
  input  logic rst_n,
  output logic checks_on
);

  // Registers power up in any state, and so do the stages between the reset
  // source and the unit. A release of rst_n is taken as real only after the
  // source has been seen asserted and then released, both with known values
  // and while rst_n was low, because from then on the stages hold the
  // source's own reset.
  //
  // A source that comes through SOURCE_STAGES registers with power-up values
  // counts as asserted only once it has been low at that many edges in a
  // row, because a shorter low can come from those values.
  int   low_edges       = 0;
  logic source_low      = 1'b0;
  logic source_released = 1'b0;
  logic reset_low       = 1'b0;

  always_ff @(posedge clk) begin
    if (source_rst_n !== 1'b0) begin
      low_edges <= 0;
    end else if (low_edges < SOURCE_STAGES) begin
      low_edges <= low_edges + 1;
    end
    if (source_rst_n === 1'b0 && rst_n === 1'b0 && low_edges >= SOURCE_STAGES - 1) begin
      source_low <= 1'b1;
    end
    if (source_low && source_rst_n === 1'b1 && rst_n === 1'b0) begin
      source_released <= 1'b1;
    end
    if (source_released && rst_n === 1'b0) begin
      reset_low <= 1'b1;
    end
  end

  assign checks_on = reset_low && rst_n === 1'b1;

endmodule
