// Cluster port
module sf_cluster_port
  import sf_pkg::*;
#(
  parameter int CLUSTER = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic init_done,
  input  logic test_enable,

  // Cluster side
  input  logic req_valid,
  output logic req_ready,
  input  logic [95:0] req_data,
  output logic snp_valid,
  input  logic snp_ready,
  output logic [63:0] snp_data,
  input  logic srsp_valid,
  output logic srsp_ready,
  input  logic [15:0] srsp_data,

  // Request skid buffer head, to the private pipe
  output logic head_valid,
  output request_t head,
  input  logic head_pop,

  // Snoop sources
  input  logic home_snoop_valid,
  input  cluster_snoop_t home_snoop,
  output logic home_snoop_ready,
  input  logic binv_snoop_valid,
  input  cluster_snoop_t binv_snoop,
  output logic binv_snoop_ready,

  // Snoop responses
  output logic response_valid,
  output cluster_response_t response
);

  // Decode the request pins
  request_t incoming;

  assign incoming.line = req_data[42:9];
  assign incoming.core = req_data[44:43];
  assign incoming.evict = req_data[45];

  // Request skid buffer: head register and one spare entry
  logic ready_reg;
  logic accept;
  logic skid_valid;
  logic [1:0] request_count;
  logic [1:0] request_count_next;
  logic head_load;
  logic skid_load;
  logic head_clk;
  logic skid_clk;
  request_t skid;

  assign req_ready = ready_reg & rst_n;
  assign accept = req_valid & req_ready;
  assign request_count_next = request_count + {1'b0, accept} - {1'b0, head_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_count <= '0;
      ready_reg <= 1'b0;
    end else begin
      request_count <= request_count_next;
      ready_reg <= init_done & (request_count_next != 2'd2);
    end
  end

  assign head_valid = request_count != 2'd0;
  assign skid_valid = request_count == 2'd2;

  // Refill the head from the spare entry first, so requests stay in order
  assign head_load = (~head_valid | head_pop) & (skid_valid | accept);
  assign skid_load = accept & head_valid & (skid_valid | ~head_pop);

  sf_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(test_enable),
    .gated_clk(head_clk)
  );

  sf_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(test_enable),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= skid_valid ? skid : incoming;
  end

  always_ff @(posedge skid_clk) begin
    skid <= incoming;
  end

  // Arbitrate the two snoop sources round robin
  logic [1:0] snoop_count;
  logic snoop_room;
  logic binv_last;
  logic pick_home;
  logic pick_binv;
  logic snoop_push;
  logic snoop_pop;
  logic write_pointer;
  logic read_pointer;
  cluster_snoop_t push_snoop;

  assign snoop_room = snoop_count != 2'd2;
  assign pick_home = home_snoop_valid & (~binv_snoop_valid | binv_last);
  assign pick_binv = binv_snoop_valid & ~pick_home;
  assign home_snoop_ready = snoop_room & pick_home;
  assign binv_snoop_ready = snoop_room & pick_binv;
  assign snoop_push = home_snoop_ready | binv_snoop_ready;
  assign push_snoop = pick_home ? home_snoop : binv_snoop;

  // Snoop output queue
  assign snp_valid = snoop_count != 2'd0;
  assign snoop_pop = snp_valid & snp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snoop_count <= '0;
      binv_last <= 1'b0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      snoop_count <= snoop_count + {1'b0, snoop_push} - {1'b0, snoop_pop};
      if (snoop_push) begin
        binv_last <= pick_binv;
        write_pointer <= ~write_pointer;
      end
      if (snoop_pop) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  cluster_snoop_t [1:0] snoop_entry;

  for (genvar i = 0; i < 2; i++) begin : g_snoop_entry
    logic entry_clk;
    cluster_snoop_t stored;

    sf_clock_gate u_gate (
      .clk(clk),
      .enable(snoop_push & (write_pointer == 1'(i))),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= push_snoop;
    end

    assign snoop_entry[i] = stored;
  end

  cluster_snoop_t out_snoop;

  assign out_snoop = snoop_entry[read_pointer];
  assign snp_data = {24'b0, out_snoop.id, out_snoop.invalidate, out_snoop.line};

  // Register the snoop responses
  assign srsp_ready = rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= srsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response.id <= srsp_data[4:0];
    response.held <= srsp_data[5];
    response.dirty <= srsp_data[6];
  end

endmodule
