// Pipe and bank crossbar
module sf_xbar
  import sf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Pipe queue heads
  input  logic [3:0] pipe_valid,
  input  logic [3:0][1:0] pipe_bank,
  input  bank_msg_t [3:0] pipe_msg,
  output logic [3:0] pipe_pop,

  // Home snoop lookup, which wins its bank in the cycle that it issues
  input  logic snoop_valid,
  input  logic [1:0] snoop_bank,
  input  bank_msg_t snoop_msg,
  output logic [3:0] bank_ready,

  // Bank queues
  output logic [3:0] bank_valid,
  output bank_msg_t [3:0] bank_msg,
  input  logic [3:0] bank_pop,

  // Return path
  input  logic [3:0] done_in_valid,
  input  bank_done_t [3:0] done_in,
  output logic [3:0] done_out_valid,
  output bank_done_t [3:0] done_out,
  input  logic [3:0] snoop_in_valid,
  input  bank_snoop_t [3:0] snoop_in,
  output logic [3:0] snoop_out_valid,
  output bank_snoop_t [3:0] snoop_out
);

  localparam logic [2:0] QUEUE_DEPTH = 3'd4;

  logic [3:0][2:0] credit;
  logic [3:0][1:0] last_grant;
  logic [3:0] snoop_send;
  logic [3:0] pipe_send;
  logic [3:0][1:0] pipe_grant;
  logic [3:0] send;

  // A snoop is sent the cycle after it issues, and a pipe may take a credit in the issue cycle, so the snoop
  // issues only while two credits are left
  assign bank_ready[0] = credit[0] >= 3'd2;
  assign bank_ready[1] = credit[1] >= 3'd2;
  assign bank_ready[2] = credit[2] >= 3'd2;
  assign bank_ready[3] = credit[3] >= 3'd2;

  // Arbitrate each bank, snoop first, then round robin from the pipe after the last grant
  always_comb begin
    pipe_pop = '0;
    for (int b = 0; b < 4; b++) begin
      logic [3:0] request;
      logic [1:0] candidate;

      snoop_send[b] = snoop_valid & (snoop_bank == 2'(b));
      for (int p = 0; p < 4; p++) begin
        request[p] = pipe_valid[p] & (pipe_bank[p] == 2'(b));
      end

      pipe_grant[b] = last_grant[b];
      for (int k = 4; k >= 1; k--) begin
        candidate = last_grant[b] + 2'(k);
        if (request[candidate]) begin
          pipe_grant[b] = candidate;
        end
      end

      pipe_send[b] = ~snoop_send[b] & (credit[b] != 3'd0) & |request;
      send[b] = snoop_send[b] | pipe_send[b];
      if (pipe_send[b]) begin
        pipe_pop[pipe_grant[b]] = 1'b1;
      end
    end
  end

  // Count credits of the bank input queues
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit <= {4{QUEUE_DEPTH}};
    end else begin
      for (int b = 0; b < 4; b++) begin
        credit[b] <= credit[b] - 3'(send[b]) + 3'(bank_pop[b]);
      end
    end
  end

  // Move the round-robin pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= {4{2'd3}};
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (pipe_send[b]) begin
          last_grant[b] <= pipe_grant[b];
        end
      end
    end
  end

  // Register the messages sent
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= '0;
    end else begin
      bank_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (snoop_send[b]) begin
        bank_msg[b] <= snoop_msg;
      end else if (pipe_send[b]) begin
        bank_msg[b] <= pipe_msg[pipe_grant[b]];
      end
    end
  end

  // Register the return paths
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_out_valid <= '0;
      snoop_out_valid <= '0;
    end else begin
      done_out_valid <= done_in_valid;
      snoop_out_valid <= snoop_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    done_out <= done_in;
    snoop_out <= snoop_in;
  end

endmodule
