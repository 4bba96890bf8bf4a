// Back-invalidation queue
module sf_biq
  import sf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // Victims from the banks
  output logic [3:0] token_grant,
  input  logic [3:0] victim_valid,
  input  logic [3:0][LINE_W-1:0] victim_line,
  input  logic [3:0][3:0] victim_presence,

  // Snoops to the cluster ports
  output logic [3:0] snoop_valid,
  output cluster_snoop_t [3:0] snoop,
  input  logic [3:0] snoop_ready,
  input  logic [3:0] response_valid,
  input  logic [3:0][3:0] response_id,

  // Line compare for home snoops
  input  logic [1:0][LINE_W-1:0] compare_line,
  output logic [1:0] compare_hit,

  // Event
  output logic binv_event
);


  localparam int ENTRIES = 16;

  // Entry state
  logic [ENTRIES-1:0][3:0] to_send;
  logic [ENTRIES-1:0][3:0] waiting;
  logic [ENTRIES-1:0][LINE_W-1:0] entry_line;
  logic [ENTRIES-1:0] entry_valid;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_valid
    assign entry_valid[e] = to_send[e] != 4'd0 || waiting[e] != 4'd0;
  end

  // Reserve a specific free entry with every token, so a victim needs no search for a free entry
  logic [3:0][1:0] reserved;
  logic [ENTRIES-1:0] entry_reserved;
  logic [ENTRIES-1:0][1:0] entry_owner;
  logic [ENTRIES-1:0] open_entry;
  logic [ENTRIES-1:0] open_pick;

  assign open_entry = ~entry_valid & ~entry_reserved;

  always_comb begin
    open_pick = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (open_entry[e]) begin
        open_pick = ENTRIES'(1) << e;
      end
    end
  end

  // Grant one token a cycle, rotating over the banks
  logic [1:0] grant_start;
  logic [1:0] grant_bank;
  logic grant_wanted;
  logic grant;

  always_comb begin
    grant_bank = '0;
    grant_wanted = 1'b0;
    for (int k = 3; k >= 0; k--) begin
      if (reserved[2'(grant_start + 2'(k))] < 2'd2) begin
        grant_bank = 2'(grant_start + 2'(k));
        grant_wanted = 1'b1;
      end
    end
  end

  assign grant = grant_wanted && open_entry != '0;

  always_comb begin
    token_grant = '0;
    token_grant[grant_bank] = grant;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      grant_start <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        reserved[b] <= reserved[b] + 2'(token_grant[b]) - 2'(victim_valid[b]);
      end
      if (grant) begin
        grant_start <= grant_bank + 2'd1;
      end
    end
  end

  // Fill the lowest entry that each bank holds
  logic [3:0][ENTRIES-1:0] fill_bank;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [ENTRIES-1:0] owned;
    logic [ENTRIES-1:0] lowest;

    for (genvar e = 0; e < ENTRIES; e++) begin : g_owned
      assign owned[e] = entry_reserved[e] && entry_owner[e] == 2'(b);
    end

    always_comb begin
      lowest = '0;
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (owned[e]) begin
          lowest = ENTRIES'(1) << e;
        end
      end
    end

    assign fill_bank[b] = victim_valid[b] ? lowest : '0;
  end

  logic [ENTRIES-1:0] fill;
  logic [ENTRIES-1:0][LINE_W-1:0] fill_line;
  logic [ENTRIES-1:0][3:0] fill_presence;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_fill
    assign fill[e] = fill_bank[0][e] || fill_bank[1][e] || fill_bank[2][e] || fill_bank[3][e];
    assign fill_line[e] = victim_line[entry_owner[e]];
    assign fill_presence[e] = victim_presence[entry_owner[e]];
  end

  // Pick the lowest entry to snoop for each cluster
  logic [3:0][ENTRIES-1:0] pick;

  for (genvar c = 0; c < 4; c++) begin : g_pick
    logic [ENTRIES-1:0] wanted;
    logic [ENTRIES-1:0] lowest;
    logic [LINE_W-1:0] line;
    logic [3:0] id;

    for (genvar e = 0; e < ENTRIES; e++) begin : g_wanted
      assign wanted[e] = to_send[e][c];
    end

    always_comb begin
      lowest = '0;
      for (int e = ENTRIES - 1; e >= 0; e--) begin
        if (wanted[e]) begin
          lowest = ENTRIES'(1) << e;
        end
      end
    end

    always_comb begin
      line = '0;
      id = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (lowest[e]) begin
          line = line | entry_line[e];
          id = id | 4'(e);
        end
      end
    end

    assign pick[c] = lowest;
    assign snoop_valid[c] = lowest != '0;
    assign snoop[c].line = line;
    assign snoop[c].invalidate = 1'b1;
    assign snoop[c].id = {1'b1, id};
  end

  // Entries
  logic [ENTRIES-1:0] line_clock;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic [3:0] sent;
    logic [3:0] answered;

    for (genvar c = 0; c < 4; c++) begin : g_cluster
      assign sent[c] = pick[c][e] && snoop_ready[c];
      assign answered[c] = response_valid[c] && response_id[c] == 4'(e);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_reserved[e] <= 1'b0;
        entry_owner[e] <= '0;
      end else if (fill[e]) begin
        entry_reserved[e] <= 1'b0;
      end else if (grant && open_pick[e]) begin
        entry_reserved[e] <= 1'b1;
        entry_owner[e] <= grant_bank;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        to_send[e] <= '0;
        waiting[e] <= '0;
      end else if (fill[e]) begin
        to_send[e] <= fill_presence[e];
        waiting[e] <= '0;
      end else begin
        to_send[e] <= to_send[e] & ~sent;
        waiting[e] <= (waiting[e] | sent) & ~answered;
      end
    end

    sf_clock_gate u_gate (
      .clk(clk),
      .enable(fill[e]),
      .test_enable(test_enable),
      .gated_clk(line_clock[e])
    );

    logic [LINE_W-1:0] stored_line;

    always_ff @(posedge line_clock[e]) begin
      stored_line <= fill_line[e];
    end

    assign entry_line[e] = stored_line;
  end

  // Compare lines for home snoops
  always_comb begin
    compare_hit = '0;
    for (int k = 0; k < 2; k++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_valid[e] && entry_line[e] == compare_line[k]) begin
          compare_hit[k] = 1'b1;
        end
      end
    end
  end

  // Pulse once for each filled entry, spreading simultaneous fills over later cycles
  logic [2:0] fill_count;
  logic [4:0] binv_pending;
  logic [5:0] binv_total;

  always_comb begin
    fill_count = '0;
    for (int b = 0; b < 4; b++) begin
      fill_count = fill_count + 3'(victim_valid[b]);
    end
  end

  assign binv_total = 6'(binv_pending) + 6'(fill_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      binv_pending <= '0;
      binv_event <= 1'b0;
    end else begin
      binv_event <= binv_total != 6'd0;
      if (binv_total == 6'd0) begin
        binv_pending <= '0;
      end else if (binv_total > 6'd32) begin
        binv_pending <= 5'h1F;
      end else begin
        binv_pending <= 5'(binv_total - 6'd1);
      end
    end
  end

endmodule
