// Four-state reset check
`timescale 1ns/1ps
module fourstate_tb;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  // Inputs idle at known levels
  logic [3:0] zero4 = '0;
  logic [95:0] zero96 = '0;
  logic [127:0] zero128 = '0;

  wire [3:0] req_ready;
  wire [3:0] snp_valid;
  wire [3:0] srsp_ready;
  wire hn_tx_valid;
  wire hn_rx_credit;
  wire [127:0] hn_tx_data;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire apb_irq;
  wire [15:0] scan_out;
  wire [3:0][63:0] snp_data;

  always #0.5555 clk = ~clk;
  always #2.5 pclk = ~pclk;

  beaminster_sf dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .clu0_req_valid(1'b0), .clu0_req_ready(req_ready[0]), .clu0_req_data(zero96),
    .clu0_snp_valid(snp_valid[0]), .clu0_snp_ready(1'b1), .clu0_snp_data(snp_data[0]),
    .clu0_srsp_valid(1'b0), .clu0_srsp_ready(srsp_ready[0]), .clu0_srsp_data(16'h0),
    .clu1_req_valid(1'b0), .clu1_req_ready(req_ready[1]), .clu1_req_data(zero96),
    .clu1_snp_valid(snp_valid[1]), .clu1_snp_ready(1'b1), .clu1_snp_data(snp_data[1]),
    .clu1_srsp_valid(1'b0), .clu1_srsp_ready(srsp_ready[1]), .clu1_srsp_data(16'h0),
    .clu2_req_valid(1'b0), .clu2_req_ready(req_ready[2]), .clu2_req_data(zero96),
    .clu2_snp_valid(snp_valid[2]), .clu2_snp_ready(1'b1), .clu2_snp_data(snp_data[2]),
    .clu2_srsp_valid(1'b0), .clu2_srsp_ready(srsp_ready[2]), .clu2_srsp_data(16'h0),
    .clu3_req_valid(1'b0), .clu3_req_ready(req_ready[3]), .clu3_req_data(zero96),
    .clu3_snp_valid(snp_valid[3]), .clu3_snp_ready(1'b1), .clu3_snp_data(snp_data[3]),
    .clu3_srsp_valid(1'b0), .clu3_srsp_ready(srsp_ready[3]), .clu3_srsp_data(16'h0),
    .hn_tx_valid(hn_tx_valid), .hn_tx_data(hn_tx_data), .hn_tx_credit(1'b0),
    .hn_rx_valid(1'b0), .hn_rx_data(zero128), .hn_rx_credit(hn_rx_credit),
    .apb_psel(1'b0), .apb_penable(1'b0), .apb_pwrite(1'b0), .apb_paddr(12'h0), .apb_pwdata(32'h0),
    .apb_prdata(apb_prdata), .apb_pready(apb_pready), .apb_pslverr(apb_pslverr), .apb_irq(apb_irq),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'h0), .scan_out(scan_out)
  );

  // Control outputs of the block
  wire [16:0] control = {req_ready, snp_valid, srsp_ready, hn_tx_valid, hn_rx_credit,
                         apb_pready, apb_pslverr, apb_irq};

  integer cycle;
  integer unknown;

  initial begin
    unknown = 0;
    $display("fourstate: reset asserted");
    repeat (8) @(posedge pclk);
    // The broken case leaves the core reset unknown, which the check must report
    rst_n = $test$plusargs("broken") ? 1'bx : 1'b1;
    presetn = 1'b1;
    $display("fourstate: reset released, checking control outputs for 600 cycles");
    // Give the synchronizers and one cycle of reset time to act
    repeat (4) @(posedge clk);
    for (cycle = 0; cycle < 600; cycle++) begin
      @(negedge clk);
      if (^control === 1'bx) begin
        if (unknown < 10)
          $display("fourstate: cycle %0d control outputs %b", cycle, control);
        unknown = unknown + 1;
      end
    end
    if (unknown != 0) begin
      $display("FOURSTATE FAIL: %0d cycles with an unknown control output", unknown);
    end else begin
      $display("FOURSTATE PASS: no control output unknown after reset");
    end
    $finish;
  end

endmodule
