// Ordering tracker
module sf_tracker
  import sf_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 32,
  localparam int PART = TRACKER_ENTRIES / 4,
  localparam int PART_W = $clog2(PART)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,

  // Issue checks
  input  logic [3:0][LINE_W-1:0] check_line,
  output logic [3:0] check_hold,
  input  logic [LINE_W-1:0] snoop_line,
  output logic snoop_hold,

  // Entry state, pipe p owns entries p*PART to p*PART+PART-1
  output logic [TRACKER_ENTRIES-1:0] entry_valid,
  output logic [TRACKER_ENTRIES-1:0] entry_fetch,
  output logic [TRACKER_ENTRIES-1:0] entry_ready,
  output logic [TRACKER_ENTRIES-1:0][SET_W-1:0] entry_set,
  output logic [TRACKER_ENTRIES-1:0][1:0] entry_way,

  // Allocation and release by the pipes
  input  logic [3:0] fetch_alloc,
  input  logic [3:0][PART_W-1:0] fetch_index,
  input  logic [3:0][LINE_W-1:0] fetch_line,
  input  logic [3:0][1:0] fetch_way,
  input  logic [3:0] spill_alloc,
  input  logic [3:0][PART_W-1:0] spill_index,
  input  logic [3:0][LINE_W-1:0] spill_line,
  input  logic [3:0] release_valid,
  input  logic [3:0][PART_W-1:0] release_index,

  // Bank results
  input  logic [3:0] done_valid,
  input  bank_done_t [3:0] done
);

  logic [3:0][TRACKER_ENTRIES-1:0] check_match;
  logic [TRACKER_ENTRIES-1:0] snoop_match;

  for (genvar i = 0; i < TRACKER_ENTRIES; i++) begin : g_entry
    localparam int PIPE = i / PART;
    localparam logic [PART_W-1:0] INDEX = PART_W'(i % PART);
    localparam logic [TID_W-1:0] TID = TID_W'(i);

    logic fetch_load;
    logic spill_load;
    logic load;
    logic released;
    logic done_free;
    logic done_ready;
    logic valid_q;
    logic fetch_q;
    logic ready_q;
    logic gated_clk;
    logic [LINE_W-1:0] line_q;
    logic [1:0] way_q;

    // Decode events for this entry
    assign fetch_load = fetch_alloc[PIPE] & (fetch_index[PIPE] == INDEX);
    assign spill_load = spill_alloc[PIPE] & (spill_index[PIPE] == INDEX);
    assign load = fetch_load | spill_load;
    assign released = release_valid[PIPE] & (release_index[PIPE] == INDEX);

    always_comb begin
      done_free = 1'b0;
      done_ready = 1'b0;
      for (int b = 0; b < 4; b++) begin
        if (done_valid[b] && done[b].tid == TID) begin
          if (done[b].kind == DONE_NOCOPY || done[b].kind == DONE_SPILL) begin
            done_free = 1'b1;
          end
          if (done[b].kind == DONE_REFETCH) begin
            done_ready = 1'b1;
          end
        end
      end
    end

    // Update entry state. A new allocation wins over a free of the same index.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        fetch_q <= 1'b0;
        ready_q <= 1'b0;
      end else if (load) begin
        valid_q <= 1'b1;
        fetch_q <= fetch_load;
        ready_q <= 1'b0;
      end else if (released || done_free) begin
        valid_q <= 1'b0;
        ready_q <= 1'b0;
      end else if (done_ready && valid_q) begin
        ready_q <= 1'b1;
      end
    end

    // Load line and way on the gated clock
    sf_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(test_enable),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (fetch_load) begin
        line_q <= fetch_line[PIPE];
        way_q <= fetch_way[PIPE];
      end else begin
        line_q <= spill_line[PIPE];
        way_q <= 2'b00;
      end
    end

    assign entry_valid[i] = valid_q;
    assign entry_fetch[i] = fetch_q;
    assign entry_ready[i] = ready_q;
    assign entry_set[i] = line_q[SET_W-1:0];
    assign entry_way[i] = way_q;

    // Compare against the issue and snoop lines
    for (genvar p = 0; p < 4; p++) begin : g_check
      assign check_match[p][i] = valid_q & ~|(line_q ^ check_line[p]);
    end

    assign snoop_match[i] = valid_q & ~|(line_q ^ snoop_line);
  end

  // Reduce the matches with no register, because the holds gate pipe issue in the same cycle
  for (genvar p = 0; p < 4; p++) begin : g_hold
    assign check_hold[p] = |check_match[p];
  end

  assign snoop_hold = |snoop_match;

endmodule
