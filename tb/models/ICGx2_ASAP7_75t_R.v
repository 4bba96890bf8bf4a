// Behavioural model of the ICGx2_ASAP7_75t_R clock gate
module ICGx2_ASAP7_75t_R (
  output GCLK,
  input ENA,
  input SE,
  input CLK
);

  reg enable_latch;

  // Transparent while the clock is low
  always @(*) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
