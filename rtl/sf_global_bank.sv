// Global tier bank
module sf_global_bank
  import sf_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  output logic init_done,

  // Input from the crossbar
  input  logic in_valid,
  input  bank_msg_t in_msg,
  output logic in_pop,

  // Results
  output logic done_valid,
  output bank_done_t done,
  output logic snoop_valid,
  output bank_snoop_t snoop_result,

  // Answers to the home link
  output logic answer_valid,
  output logic [41:0] answer_slot,
  input  logic answer_credit,

  // Victims to the back-invalidation queue
  input  logic victim_token,
  output logic victim_valid,
  output logic [LINE_W-1:0] victim_line,
  output logic [3:0] victim_presence,

  // Event
  output logic spill_event
);

  // SRAMs; the instance names are fixed, because the floorplan finds them by name
  logic sram_enable;
  logic sram_write;
  logic [7:0] sram_address;
  logic [255:0] sram_write_data;
  logic [255:0] sram_read_data;

  sf_sram_256x128 u_sram_low (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_write_data[127:0]),
    .read_data(sram_read_data[127:0])
  );

  sf_sram_256x128 u_sram_high (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_write_data[255:128]),
    .read_data(sram_read_data[255:128])
  );


  // Initialization
  logic [7:0] init_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_row <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_row <= init_row + 8'd1;
      init_done <= init_row == 8'hFF;
    end
  end

  // Input queue
  logic [1:0] queue_read;
  logic [1:0] queue_write;
  logic [2:0] queue_count;
  logic [3:0] queue_clock;
  bank_msg_t [3:0] queue_entry;
  logic issue;

  for (genvar i = 0; i < 4; i++) begin : g_queue
    sf_clock_gate u_gate (
      .clk(clk),
      .enable(in_valid && queue_write == 2'(i)),
      .test_enable(test_enable),
      .gated_clk(queue_clock[i])
    );

    bank_msg_t stored;

    always_ff @(posedge queue_clock[i]) begin
      stored <= in_msg;
    end

    assign queue_entry[i] = stored;
  end

  // Write every arrival, so an empty queue passes the message through in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      queue_read <= queue_read + 2'(issue);
      queue_write <= queue_write + 2'(in_valid);
      queue_count <= queue_count + 3'(in_valid) - 3'(issue);
    end
  end

  logic head_valid;
  bank_msg_t head;

  assign head_valid = queue_count != 3'd0 || in_valid;
  assign head = queue_count != 3'd0 ? queue_entry[queue_read] : in_msg;

  // Pipeline state
  logic s1_valid;
  bank_msg_t s1_msg;
  logic s2_valid;
  logic s2_write;
  bank_msg_t s2_msg;
  logic [255:0] s2_row;
  logic s2_hit;
  logic s2_victim;
  logic [7:0] s2_way;
  logic [7:0] s2_allocate;
  logic s3_write;
  logic [7:0] s3_set;
  logic [255:0] s3_row;
  logic [255:0] update_row;

  // Issue conditions
  logic [3:0] answer_credits;
  logic [1:0] victim_tokens;
  logic [1:0] spills_in_flight;
  logic kind_ready;

  // Count spills from the read stage on, because each of them can still need a victim
  assign spills_in_flight = 2'(s1_valid && s1_msg.kind == MSG_SPILL)
                          + 2'(s2_valid && s2_msg.kind == MSG_SPILL)
                          + 2'(spill_event);

  always_comb begin
    case (head.kind)
      MSG_QUERY: kind_ready = answer_credits != 4'd0;
      MSG_SPILL: kind_ready = victim_tokens > spills_in_flight;
      default: kind_ready = 1'b1;
    endcase
  end

  assign issue = init_done && head_valid && !s3_write && kind_ready;
  assign in_pop = issue;

  // Answer credits and victim tokens
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_credits <= 4'd8;
      victim_tokens <= '0;
    end else begin
      answer_credits <= answer_credits - 4'(issue && head.kind == MSG_QUERY) + 4'(answer_credit);
      victim_tokens <= victim_tokens + 2'(victim_token) - 2'(victim_valid);
    end
  end

  // SRAM port
  assign sram_enable = !init_done || issue || s3_write;
  assign sram_write = !init_done || s3_write;

  always_comb begin
    if (!init_done) begin
      sram_address = init_row;
    end else if (s3_write) begin
      sram_address = s3_set;
    end else begin
      sram_address = head.line[9:2];
    end
  end

  assign sram_write_data = init_done ? s3_row : '0;

  // Read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    s1_msg <= head;
  end

  // Bypass the rows of older writes to the same set
  logic [7:0] s1_set;
  logic [7:0] s2_set;
  logic [255:0] lookup_row;

  assign s1_set = s1_msg.line[9:2];
  assign s2_set = s2_msg.line[9:2];

  // Compare the sets a cycle early, because the row select fans out to 256 bits
  logic s2_set_match;
  logic s3_set_match;

  always_ff @(posedge clk) begin
    s2_set_match <= head.line[9:2] == s1_set;
    s3_set_match <= head.line[9:2] == s2_set;
  end

  always_comb begin
    if (s2_write && s2_set_match) begin
      lookup_row = update_row;
    end else if (s3_write && s3_set_match) begin
      lookup_row = s3_row;
    end else begin
      lookup_row = sram_read_data;
    end
  end

  // Compare tags
  global_entry_t [7:0] lookup_entry;
  logic [7:0] lookup_valid;
  logic [7:0] hit_way;
  logic lookup_hit;

  assign lookup_entry = lookup_row;

  for (genvar w = 0; w < 8; w++) begin : g_compare
    logic [3:0] presence;

    assign presence = lookup_entry[w].presence;
    assign lookup_valid[w] = lookup_entry[w].state == 2'b01;
    assign hit_way[w] = lookup_valid[w]
                     && lookup_entry[w].tag == s1_msg.line[33:10]
                     && (s1_msg.kind != MSG_QUERY || presence[s1_msg.cluster]);
  end

  assign lookup_hit = |hit_way;

  // Find the lowest invalid way
  logic [7:0] free_way;

  always_comb begin
    free_way = '0;
    for (int w = 7; w >= 0; w--) begin
      if (!lookup_valid[w]) begin
        free_way = 8'b1 << w;
      end
    end
  end

  // Follow the PLRU tree to its victim
  logic [6:0] lookup_plru;
  logic [2:0] plru_index;
  logic [7:0] plru_way;

  assign lookup_plru = {lookup_entry[3].spare[0], lookup_entry[2].spare, lookup_entry[1].spare,
                        lookup_entry[0].spare};
  assign plru_index[2] = lookup_plru[0];
  assign plru_index[1] = plru_index[2] ? lookup_plru[2] : lookup_plru[1];
  assign plru_index[0] = lookup_plru[3 + {plru_index[2], plru_index[1]}];
  assign plru_way = 8'b1 << plru_index;

  // Choose the way to update
  logic [7:0] spill_way;
  logic lookup_write;

  assign spill_way = lookup_hit ? hit_way : free_way != 8'd0 ? free_way : plru_way;

  always_comb begin
    case (s1_msg.kind)
      MSG_QUERY: lookup_write = lookup_hit;
      MSG_SPILL: lookup_write = 1'b1;
      MSG_SNOOP: lookup_write = lookup_hit && s1_msg.invalidate;
      default: lookup_write = 1'b0;
    endcase
  end

  // Compare stage registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s2_write <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_write <= s1_valid && lookup_write;
    end
  end

  always_ff @(posedge clk) begin
    s2_msg <= s1_msg;
    s2_row <= lookup_row;
    s2_hit <= lookup_hit;
    s2_victim <= s1_msg.kind == MSG_SPILL && !lookup_hit && free_way == 8'd0;
    s2_way <= s1_msg.kind == MSG_SPILL ? spill_way : hit_way;
    s2_allocate <= s1_msg.kind == MSG_SPILL && !lookup_hit ? spill_way : '0;
  end

  // Touch the PLRU path of the written way
  global_entry_t [7:0] s2_entry;
  logic [6:0] s2_plru;
  logic [2:0] s2_index;
  logic [6:0] touched_plru;

  assign s2_entry = s2_row;
  assign s2_plru = {s2_entry[3].spare[0], s2_entry[2].spare, s2_entry[1].spare, s2_entry[0].spare};

  always_comb begin
    s2_index = '0;
    for (int w = 0; w < 8; w++) begin
      if (s2_way[w]) begin
        s2_index = s2_index | 3'(w);
      end
    end
  end

  always_comb begin
    touched_plru = s2_plru;
    touched_plru[0] = !s2_index[2];
    if (s2_index[2]) begin
      touched_plru[2] = !s2_index[1];
    end else begin
      touched_plru[1] = !s2_index[1];
    end
    touched_plru[3 + s2_index[2:1]] = !s2_index[0];
  end

  // Form the new row
  global_entry_t [7:0] update_entry;
  logic [3:0] cluster_bit;

  assign cluster_bit = 4'b1 << s2_msg.cluster;

  // Spread the touched PLRU bits over the spare fields of ways 0 to 3
  logic [7:0][1:0] plru_spare;

  assign plru_spare[0] = touched_plru[1:0];
  assign plru_spare[1] = touched_plru[3:2];
  assign plru_spare[2] = touched_plru[5:4];
  assign plru_spare[3] = {1'b0, touched_plru[6]};
  assign plru_spare[7:4] = '0;

  for (genvar w = 0; w < 8; w++) begin : g_update
    global_entry_t old_entry;
    global_entry_t new_entry;

    assign old_entry = s2_entry[w];

    always_comb begin
      new_entry = old_entry;
      if (s2_way[w]) begin
        case (s2_msg.kind)
          MSG_QUERY: begin
            new_entry.presence = old_entry.presence & ~cluster_bit;
            if ((old_entry.presence & ~cluster_bit) == 4'd0) begin
              new_entry.state = 2'b00;
            end
          end
          MSG_SPILL: begin
            new_entry.presence = old_entry.presence | cluster_bit;
          end
          MSG_SNOOP: begin
            if (s2_msg.invalidate) begin
              new_entry.presence = '0;
              new_entry.state = 2'b00;
            end
          end
          default: begin
          end
        endcase
      end
      if (s2_allocate[w]) begin
        new_entry.tag = s2_msg.line[33:10];
        new_entry.presence = cluster_bit;
        new_entry.state = 2'b01;
      end
      if (s2_msg.kind == MSG_SPILL) begin
        new_entry.spare = plru_spare[w];
      end
    end

    assign update_entry[w] = new_entry;
  end

  assign update_row = update_entry;

  // Select the entry of the chosen way
  global_entry_t chosen_entry;

  always_comb begin
    chosen_entry = '0;
    for (int w = 0; w < 8; w++) begin
      if (s2_way[w]) begin
        chosen_entry = chosen_entry | s2_entry[w];
      end
    end
  end

  // Write stage registers and outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_write <= 1'b0;
      done_valid <= 1'b0;
      snoop_valid <= 1'b0;
      answer_valid <= 1'b0;
      victim_valid <= 1'b0;
      spill_event <= 1'b0;
    end else begin
      s3_write <= s2_write;
      done_valid <= s2_valid && (s2_msg.kind == MSG_QUERY || s2_msg.kind == MSG_SPILL);
      snoop_valid <= s2_valid && s2_msg.kind == MSG_SNOOP;
      answer_valid <= s2_valid && s2_msg.kind == MSG_QUERY;
      victim_valid <= s2_valid && s2_victim;
      spill_event <= s2_valid && s2_msg.kind == MSG_SPILL;
    end
  end

  always_ff @(posedge clk) begin
    s3_set <= s2_set;
    s3_row <= update_row;
    done.kind <= s2_msg.kind == MSG_SPILL ? DONE_SPILL : s2_hit ? DONE_REFETCH : DONE_NOCOPY;
    done.tid <= s2_msg.tag;
    snoop_result.id <= s2_msg.tag[2:0];
    snoop_result.presence <= chosen_entry.presence;
    answer_slot <= {s2_hit ? RES_REFETCHED : RES_NEW, s2_msg.core, s2_msg.cluster, s2_msg.line,
                    SLOT_READ_ANS};
    victim_line <= {chosen_entry.tag, s2_set, 2'(BANK)};
    victim_presence <= chosen_entry.presence;
  end

endmodule
