// Home node link
module sf_home_link
  import sf_pkg::*;
#(
  parameter int TX_CREDITS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic init_done,

  // Link pins
  output logic hn_tx_valid,
  output logic [127:0] hn_tx_data,
  input  logic hn_tx_credit,
  input  logic hn_rx_valid,
  input  logic [127:0] hn_rx_data,
  output logic hn_rx_credit,

  // Request answers, sources 0 to 3 are pipes and 4 to 7 banks
  input  logic [7:0] answer_valid,
  input  logic [7:0][41:0] answer_slot,
  output logic [7:0] answer_credit,

  // Snoop answers
  input  logic snoop_answer_valid,
  input  logic [41:0] snoop_answer_slot,
  output logic snoop_answer_ready,

  // Home snoops
  output logic snoop_valid,
  output logic [LINE_W-1:0] snoop_line,
  output logic snoop_invalidate,
  input  logic snoop_ready,

  // Events
  output logic protocol_error,
  output logic [1:0] sent_requests,
  output logic [1:0] sent_private_hits,
  output logic [1:0] sent_refetches,
  output logic sent_snoop
);

  // Answer FIFOs of eight entries, one per source
  logic [7:0][2:0] fifo_write;
  logic [7:0][2:0] fifo_read;
  logic [7:0][3:0] fifo_count;
  logic [7:0][41:0] fifo_head;
  logic [7:0] fifo_valid;
  logic [7:0] fifo_pop;

  for (genvar s = 0; s < 8; s++) begin : g_fifo
    logic [7:0][41:0] entry;

    for (genvar e = 0; e < 8; e++) begin : g_entry
      logic entry_clk;
      logic [41:0] stored;

      sf_clock_gate u_gate (
        .clk(clk),
        .enable(answer_valid[s] & (fifo_write[s] == 3'(e))),
        .test_enable(test_enable),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= answer_slot[s];
      end

      assign entry[e] = stored;
    end

    assign fifo_head[s] = entry[fifo_read[s]];
    assign fifo_valid[s] = fifo_count[s] != 4'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fifo_write[s] <= '0;
        fifo_read[s] <= '0;
        fifo_count[s] <= '0;
      end else begin
        fifo_count[s] <= fifo_count[s] + {3'b0, answer_valid[s]} - {3'b0, fifo_pop[s]};
        if (answer_valid[s]) begin
          fifo_write[s] <= fifo_write[s] + 3'd1;
        end
        if (fifo_pop[s]) begin
          fifo_read[s] <= fifo_read[s] + 3'd1;
        end
      end
    end
  end

  // Transmit credits
  localparam int CREDIT_W = $clog2(TX_CREDITS + 1);

  logic [CREDIT_W-1:0] tx_credit;
  logic tx_open;

  assign tx_open = tx_credit != '0;

  // Pick two FIFO heads, starting at the round-robin pointer
  logic [2:0] priority_source;
  logic [15:0] doubled_valid;
  logic [7:0] rotated_valid;
  logic first_found;
  logic second_found;
  logic [2:0] first_offset;
  logic [2:0] second_offset;
  logic [2:0] first_source;
  logic [2:0] second_source;

  assign doubled_valid = {fifo_valid, fifo_valid};
  assign rotated_valid = doubled_valid[{1'b0, priority_source} +: 8];

  always_comb begin
    first_found = 1'b0;
    second_found = 1'b0;
    first_offset = '0;
    second_offset = '0;
    for (int k = 0; k < 8; k++) begin
      if (rotated_valid[k]) begin
        if (!first_found) begin
          first_found = 1'b1;
          first_offset = 3'(k);
        end else if (!second_found) begin
          second_found = 1'b1;
          second_offset = 3'(k);
        end
      end
    end
  end

  assign first_source = priority_source + first_offset;
  assign second_source = priority_source + second_offset;

  // Fill slots 0 and 1 from the FIFOs and slot 2 from the snoop table
  logic [7:0] first_grant;
  logic [7:0] second_grant;
  logic [41:0] slot0;
  logic [41:0] slot1;
  logic [41:0] slot2;
  logic snoop_take;
  logic send;

  always_comb begin
    slot0 = '0;
    slot1 = '0;
    for (int i = 0; i < 8; i++) begin
      first_grant[i] = tx_open & first_found & (first_source == 3'(i));
      second_grant[i] = tx_open & second_found & (second_source == 3'(i));
      slot0 = slot0 | ({42{first_grant[i]}} & fifo_head[i]);
      slot1 = slot1 | ({42{second_grant[i]}} & fifo_head[i]);
    end
  end

  assign fifo_pop = first_grant | second_grant;
  assign snoop_answer_ready = tx_open;
  assign snoop_take = snoop_answer_valid & tx_open;
  assign slot2 = {42{snoop_take}} & snoop_answer_slot;
  assign send = (tx_open & first_found) | snoop_take;

  // Count the answers of the flit
  logic [1:0] request_in_slot;
  logic [1:0] hit_in_slot;
  logic [1:0] refetch_in_slot;

  assign request_in_slot[0] = (slot0[1:0] == SLOT_READ_ANS) | (slot0[1:0] == SLOT_EVICT_ANS);
  assign request_in_slot[1] = (slot1[1:0] == SLOT_READ_ANS) | (slot1[1:0] == SLOT_EVICT_ANS);
  assign hit_in_slot[0] = (slot0[1:0] == SLOT_READ_ANS) & (slot0[41:40] == RES_PRIVATE_HIT);
  assign hit_in_slot[1] = (slot1[1:0] == SLOT_READ_ANS) & (slot1[41:40] == RES_PRIVATE_HIT);
  assign refetch_in_slot[0] = (slot0[1:0] == SLOT_READ_ANS) & (slot0[41:40] == RES_REFETCHED);
  assign refetch_in_slot[1] = (slot1[1:0] == SLOT_READ_ANS) & (slot1[41:40] == RES_REFETCHED);

  // Update transmit state and register the flit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_credit <= CREDIT_W'(TX_CREDITS);
      priority_source <= '0;
      hn_tx_valid <= 1'b0;
      answer_credit <= '0;
      sent_requests <= '0;
      sent_private_hits <= '0;
      sent_refetches <= '0;
      sent_snoop <= 1'b0;
    end else begin
      tx_credit <= tx_credit - CREDIT_W'(send) + CREDIT_W'(hn_tx_credit);
      if (tx_open & first_found) begin
        priority_source <= (second_found ? second_source : first_source) + 3'd1;
      end
      hn_tx_valid <= send;
      answer_credit <= fifo_pop;
      sent_requests <= {1'b0, request_in_slot[0]} + {1'b0, request_in_slot[1]};
      sent_private_hits <= {1'b0, hit_in_slot[0]} + {1'b0, hit_in_slot[1]};
      sent_refetches <= {1'b0, refetch_in_slot[0]} + {1'b0, refetch_in_slot[1]};
      sent_snoop <= snoop_take;
    end
  end

  // Empty slots are zero, so the data register loads every cycle without an enable
  always_ff @(posedge clk) begin
    hn_tx_data <= {2'b00, slot2, slot1, slot0};
  end

  // Decode the slots of an arriving flit
  logic [2:0] incoming_pending;
  logic [2:0] incoming_bad;

  for (genvar k = 0; k < 3; k++) begin : g_incoming
    logic [1:0] slot_type;

    assign slot_type = hn_rx_data[42*k +: 2];
    assign incoming_pending[k] = (slot_type == SLOT_SNOOP_INV) | (slot_type == SLOT_SNOOP_QUERY);
    assign incoming_bad[k] = slot_type == 2'b11;
  end

  // Accept a flit only against a credit the home node holds
  logic [3:0] rx_granted;
  logic [3:0] rx_owed;
  logic rx_accept;
  logic rx_store;
  logic rx_empty_flit;
  logic credit_return;

  assign rx_accept = hn_rx_valid & (rx_granted != 4'd0);
  assign rx_store = rx_accept & (|incoming_pending);
  assign rx_empty_flit = rx_accept & ~(|incoming_pending);
  assign credit_return = init_done & (rx_owed != 4'd0);

  // Receive buffer
  logic [2:0] rx_write;
  logic [2:0] rx_read;
  logic [7:0][2:0] rx_pending;
  logic [7:0][2:0][LINE_W:0] rx_entry;

  for (genvar e = 0; e < 8; e++) begin : g_rx_entry
    logic entry_clk;
    logic [2:0][LINE_W:0] stored;

    sf_clock_gate u_gate (
      .clk(clk),
      .enable(rx_accept & (rx_write == 3'(e))),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    // Keep the low type bit, which is set for an invalidating snoop
    always_ff @(posedge entry_clk) begin
      for (int k = 0; k < 3; k++) begin
        stored[k] <= {hn_rx_data[42*k], hn_rx_data[42*k+2 +: LINE_W]};
      end
    end

    assign rx_entry[e] = stored;
  end

  // Hand out the slots of the oldest flit in order
  logic [2:0] head_pending;
  logic [1:0] head_slot;
  logic [2:0] head_remaining;
  logic [2:0][LINE_W:0] head_entry;
  logic [LINE_W:0] head_snoop;
  logic handout;
  logic head_free;

  assign head_pending = rx_pending[rx_read];

  assign head_slot = head_pending[0] ? 2'd0 : (head_pending[1] ? 2'd1 : 2'd2);

  assign head_entry = rx_entry[rx_read];
  assign head_snoop = head_entry[head_slot];
  assign head_remaining = head_pending & ~(3'b001 << head_slot);
  assign snoop_valid = |head_pending;
  assign snoop_invalidate = head_snoop[LINE_W];
  assign snoop_line = head_snoop[LINE_W-1:0];
  assign handout = snoop_valid & snoop_ready;
  assign head_free = handout & (head_remaining == 3'b000);

  // Update receive state and return credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_granted <= '0;
      rx_owed <= 4'd8;
      rx_write <= '0;
      rx_read <= '0;
      rx_pending <= '0;
      hn_rx_credit <= 1'b0;
      protocol_error <= 1'b0;
    end else begin
      // Count a returned credit from the cycle after its pulse, when the home node can first use it
      rx_granted <= rx_granted + {3'b0, hn_rx_credit} - {3'b0, rx_accept};
      rx_owed <= rx_owed - {3'b0, credit_return} + {3'b0, head_free} + {3'b0, rx_empty_flit};
      if (rx_store) begin
        rx_pending[rx_write] <= incoming_pending;
        rx_write <= rx_write + 3'd1;
      end
      if (handout) begin
        rx_pending[rx_read] <= head_remaining;
      end
      if (head_free) begin
        rx_read <= rx_read + 3'd1;
      end
      hn_rx_credit <= credit_return;
      protocol_error <= (hn_rx_valid & ~rx_accept) | (rx_accept & (|incoming_bad));
    end
  end

endmodule
