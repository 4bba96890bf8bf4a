// Reset synchronizer
module sf_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  // Sample the raw reset in both directions, because no scan flop of the
  // kit has an asynchronous clear; the clock must run during reset.
  always_ff @(posedge clk) begin
    stage1 <= async_rst_n;
    stage2 <= stage1;
  end

  assign sync_rst_n = stage2;

endmodule
