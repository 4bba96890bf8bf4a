// Snoop filter reference model

package sf_ref_pkg;

  // Answer results
  localparam int RESULT_UNKNOWN = -1;
  localparam int RESULT_HIT = 0;
  localparam int RESULT_REFETCHED = 1;
  localparam int RESULT_NEW = 2;

  typedef struct {
    int result;
    bit wrote;
    bit spill;
    logic [33:0] spill_line;
    int way;
    bit wait_all_pending;
  } outcome_t;

  typedef struct {
    logic [33:0] line;
    bit [3:0] clusters;
  } victim_t;

  class sf_ref_model;

    // Private tier of each cluster
    bit [25:0] private_tag [4][256][4];
    bit [3:0] private_cores [4][256][4];
    bit private_nru [4][256][4];
    bit private_nru_unknown [4][256][4];
    bit private_pending [4][256][4];
    bit private_corrupt [4][256][4];
    bit private_set_unknown [4][256];

    // Global tier of each bank
    bit global_valid [4][256][8];
    bit [23:0] global_tag [4][256][8];
    bit [3:0] global_clusters [4][256][8];
    bit [6:0] global_plru [4][256];
    bit global_set_unknown [4][256];

    // Parity injection and log
    bit [3:0] inject;
    bit [11:0] parity_where;
    int unsigned parity_count;

    // Counters as the register block reports them
    int unsigned requests;
    int unsigned private_hits;
    int unsigned refetches;
    int unsigned spills;
    int unsigned back_invalidations;
    int unsigned home_snoops;
    int unsigned unknown_predictions;

    victim_t victims[$];

    function new();
      reset();
    endfunction

    function void reset();
      for (int c = 0; c < 4; c++) begin
        for (int s = 0; s < 256; s++) begin
          private_set_unknown[c][s] = 0;
          for (int w = 0; w < 4; w++) begin
            private_tag[c][s][w] = '0;
            private_cores[c][s][w] = '0;
            private_nru[c][s][w] = 0;
            private_nru_unknown[c][s][w] = 0;
            private_pending[c][s][w] = 0;
            private_corrupt[c][s][w] = 0;
          end
        end
      end
      for (int b = 0; b < 4; b++) begin
        for (int s = 0; s < 256; s++) begin
          global_plru[b][s] = '0;
          global_set_unknown[b][s] = 0;
          for (int w = 0; w < 8; w++) begin
            global_valid[b][s][w] = 0;
            global_tag[b][s][w] = '0;
            global_clusters[b][s][w] = '0;
          end
        end
      end
      inject = '0;
      parity_where = '0;
      parity_count = 0;
      requests = 0;
      private_hits = 0;
      refetches = 0;
      spills = 0;
      back_invalidations = 0;
      home_snoops = 0;
      unknown_predictions = 0;
      victims.delete();
    endfunction

    // Line fields
    static function int private_set(logic [33:0] line);
      return int'(line[7:0]);
    endfunction

    static function int bank_of(logic [33:0] line);
      return int'(line[1:0]);
    endfunction

    static function int global_set(logic [33:0] line);
      return int'(line[9:2]);
    endfunction

    function logic [33:0] private_line(int c, int s, int w);
      return {private_tag[c][s][w], s[7:0]};
    endfunction

    function logic [33:0] global_line(int b, int s, int w);
      return {global_tag[b][s][w], s[7:0], b[1:0]};
    endfunction

    function bit private_valid(int c, int s, int w);
      return private_cores[c][s][w] != 0;
    endfunction

    // Check parity of a row read
    function void check_row(int c, int s);
      for (int w = 0; w < 4; w++) begin
        if (private_corrupt[c][s][w]) begin
          private_corrupt[c][s][w] = 0;
          private_tag[c][s][w] = '0;
          private_cores[c][s][w] = '0;
          private_nru[c][s][w] = 0;
          private_nru_unknown[c][s][w] = 0;
          parity_where = {c[1:0], w[1:0], s[7:0]};
          if (parity_count < 65535) parity_count++;
        end
      end
    endfunction

    function int private_find(int c, logic [33:0] line);
      int s = private_set(line);
      for (int w = 0; w < 4; w++) begin
        if (private_valid(c, s, w) && private_tag[c][s][w] == line[33:8]) return w;
      end
      return -1;
    endfunction

    // Mark a row write that sets the NRU bit of one way
    function void touch(int c, int s, int w);
      bit all_set = 1;
      bit any_unknown = 0;
      private_nru[c][s][w] = 1;
      private_nru_unknown[c][s][w] = 0;
      for (int i = 0; i < 4; i++) begin
        if (private_nru_unknown[c][s][i]) any_unknown = 1;
        else if (!private_nru[c][s][i]) all_set = 0;
      end
      if (all_set && any_unknown) private_set_unknown[c][s] = 1;
      if (all_set && !any_unknown) begin
        for (int i = 0; i < 4; i++) begin
          if (i != w) private_nru[c][s][i] = 0;
        end
      end
    endfunction

    // Apply a pending parity injection to a written way
    function void take_injection(int c, int s, int w);
      if (inject[c]) begin
        private_corrupt[c][s][w] = 1;
        inject[c] = 0;
      end
    endfunction

    // Choose a private victim among the ways that are not pending
    function int private_victim(int c, int s);
      for (int w = 0; w < 4; w++) begin
        if (!private_pending[c][s][w] && !private_valid(c, s, w)) return w;
      end
      for (int w = 0; w < 4; w++) begin
        if (!private_pending[c][s][w] && private_nru_unknown[c][s][w]) private_set_unknown[c][s] = 1;
        if (!private_pending[c][s][w] && !private_nru[c][s][w]) return w;
      end
      for (int w = 0; w < 4; w++) begin
        if (!private_pending[c][s][w]) return w;
      end
      return -1;
    endfunction

    // Global tier pseudo-LRU
    function int plru_victim(int b, int s);
      bit [6:0] bits = global_plru[b][s];
      int node = 0;
      int way = 0;
      if (bits[0]) begin
        way = 4;
        node = 2;
      end else begin
        node = 1;
      end
      if (bits[node]) way += 2;
      node = (way >> 1) + 3;
      if (bits[node]) way += 1;
      return way;
    endfunction

    function void plru_touch(int b, int s, int w);
      global_plru[b][s][0] = (w < 4);
      global_plru[b][s][1 + (w >> 2)] = ((w & 2) == 0);
      global_plru[b][s][3 + (w >> 1)] = ((w & 1) == 0);
    endfunction

    function int global_find(logic [33:0] line);
      int b = bank_of(line);
      int s = global_set(line);
      for (int w = 0; w < 8; w++) begin
        if (global_valid[b][s][w] && global_tag[b][s][w] == line[33:10]) return w;
      end
      return -1;
    endfunction

    // Write a spilled entry into its global bank
    function void spill(int c, logic [33:0] line);
      int b = bank_of(line);
      int s = global_set(line);
      int w = global_find(line);
      spills++;
      if (w < 0) begin
        for (int i = 0; i < 8; i++) begin
          if (w < 0 && !global_valid[b][s][i]) w = i;
        end
        if (w < 0) begin
          victim_t victim;
          w = plru_victim(b, s);
          victim.line = global_line(b, s, w);
          victim.clusters = global_clusters[b][s][w];
          victims.push_back(victim);
          back_invalidations++;
        end
        global_valid[b][s][w] = 1;
        global_tag[b][s][w] = line[33:10];
        global_clusters[b][s][w] = '0;
      end
      global_clusters[b][s][w][c] = 1;
      plru_touch(b, s, w);
    endfunction

    // Remove one cluster from a global entry, as a lookup that refetches does
    function bit global_take(int c, logic [33:0] line);
      int b = bank_of(line);
      int s = global_set(line);
      int w = global_find(line);
      if (w < 0 || !global_clusters[b][s][w][c]) return 0;
      global_clusters[b][s][w][c] = 0;
      if (global_clusters[b][s][w] == 0) global_valid[b][s][w] = 0;
      return 1;
    endfunction

    // READ of one core
    function outcome_t read(int c, int core, logic [33:0] line, bit keep_pending = 0);
      outcome_t outcome;
      int s = private_set(line);
      int w;
      outcome.result = RESULT_UNKNOWN;
      outcome.wrote = 1;
      outcome.spill = 0;
      outcome.spill_line = '0;
      outcome.wait_all_pending = 0;
      check_row(c, s);
      w = private_find(c, line);
      outcome.way = w;
      if (w >= 0) begin
        requests++;
        private_hits++;
        outcome.result = RESULT_HIT;
        if (private_cores[c][s][w][core] && private_nru[c][s][w] && !private_nru_unknown[c][s][w]) begin
          outcome.wrote = 0;
        end else begin
          private_cores[c][s][w][core] = 1;
          touch(c, s, w);
          take_injection(c, s, w);
        end
      end else begin
        bit same_global;
        bit may_refetch;
        int g;
        w = private_victim(c, s);
        if (w < 0) begin
          outcome.wait_all_pending = 1;
          return outcome;
        end
        requests++;
        outcome.way = w;

        // Flag a spill and a refetch that meet in one global set, whose order is free
        g = global_find(line);
        may_refetch = g >= 0 && global_clusters[bank_of(line)][global_set(line)][g][c];
        if (private_valid(c, s, w)) begin
          outcome.spill = 1;
          outcome.spill_line = private_line(c, s, w);
          same_global = bank_of(outcome.spill_line) == bank_of(line) && global_set(outcome.spill_line) == global_set(line);
          if (same_global && may_refetch && global_find(outcome.spill_line) < 0) begin
            global_set_unknown[bank_of(line)][global_set(line)] = 1;
          end
          spill(c, outcome.spill_line);
        end
        private_tag[c][s][w] = line[33:8];
        private_cores[c][s][w] = 4'b1 << core;
        touch(c, s, w);
        take_injection(c, s, w);
        private_pending[c][s][w] = keep_pending;
        if (global_set_unknown[bank_of(line)][global_set(line)]) begin
          private_set_unknown[c][s] = 1;
        end
        if (global_take(c, line)) begin
          refetches++;
          private_cores[c][s][w] = 4'hf;
          outcome.result = RESULT_REFETCHED;
        end else begin
          outcome.result = RESULT_NEW;
        end
      end
      if (private_set_unknown[c][s]) begin
        outcome.result = RESULT_UNKNOWN;
        unknown_predictions++;
      end
      return outcome;
    endfunction

    // EVICT of one core
    function outcome_t evict(int c, int core, logic [33:0] line);
      outcome_t outcome;
      int s = private_set(line);
      int w;
      outcome.result = RESULT_UNKNOWN;
      outcome.wrote = 0;
      outcome.spill = 0;
      outcome.spill_line = '0;
      outcome.wait_all_pending = 0;
      check_row(c, s);
      requests++;
      w = private_find(c, line);
      outcome.way = w;
      if (w < 0) begin
        outcome.result = RESULT_NEW;
      end else begin
        outcome.result = RESULT_HIT;
        outcome.wrote = 1;

        // Predict nothing more for the set, because an EVICT hit on a clear core bit may or may not write the row
        if (!private_cores[c][s][w][core]) private_set_unknown[c][s] = 1;
        private_cores[c][s][w][core] = 0;
        touch(c, s, w);
        take_injection(c, s, w);

        // Treat the NRU bit of a way that became invalid as unknown
        if (private_cores[c][s][w] == 0) private_nru_unknown[c][s][w] = 1;
      end
      if (private_set_unknown[c][s]) begin
        outcome.result = RESULT_UNKNOWN;
        unknown_predictions++;
      end
      return outcome;
    endfunction

    // Release a pending way once its move is complete
    function void complete(int c, logic [33:0] line);
      int s = private_set(line);
      for (int w = 0; w < 4; w++) begin
        if (private_tag[c][s][w] == line[33:8]) private_pending[c][s][w] = 0;
      end
    endfunction

    // Home snoop lookup in all tiers
    function bit [3:0] snoop(logic [33:0] line, bit invalidate);
      bit [3:0] found = '0;
      int s = private_set(line);
      int b = bank_of(line);
      int gs = global_set(line);
      int g;
      for (int c = 0; c < 4; c++) begin
        int w;
        // A snoop lookup does not check parity, so it finds a corrupt way and leaves the error for the next request
        w = private_find(c, line);
        if (w >= 0) begin
          found[c] = 1;
          if (invalidate) begin
            private_tag[c][s][w] = '0;
            private_cores[c][s][w] = '0;
            private_nru_unknown[c][s][w] = 1;
          end
        end
      end
      g = global_find(line);
      if (g >= 0) begin
        found |= global_clusters[b][gs][g];
        if (invalidate) begin
          global_valid[b][gs][g] = 0;
          global_clusters[b][gs][g] = '0;
        end
      end
      home_snoops++;
      return found;
    endfunction

    // Clusters that the global tier records for a line
    function bit [3:0] global_clusters_of(logic [33:0] line);
      int g = global_find(line);
      if (g < 0) return '0;
      return global_clusters[bank_of(line)][global_set(line)][g];
    endfunction

    function int global_count(logic [33:0] line);
      int n = 0;
      int b = bank_of(line);
      int s = global_set(line);
      for (int w = 0; w < 8; w++) begin
        if (global_valid[b][s][w]) n++;
      end
      return n;
    endfunction

    function bit private_tracks(int c, logic [33:0] line);
      return private_find(c, line) >= 0;
    endfunction

    function bit [3:0] private_cores_of(int c, logic [33:0] line);
      int w = private_find(c, line);
      if (w < 0) return '0;
      return private_cores[c][private_set(line)][w];
    endfunction

    // No-write READ hit: core bit and NRU bit already set
    function bit quiet_hit(int c, int core, logic [33:0] line);
      int w = private_find(c, line);
      int s = private_set(line);
      if (w < 0) return 0;
      return private_cores[c][s][w][core] && private_nru[c][s][w] && !private_nru_unknown[c][s][w];
    endfunction

    function bit set_unknown(int c, logic [33:0] line);
      return private_set_unknown[c][private_set(line)] || global_set_unknown[bank_of(line)][global_set(line)];
    endfunction

    // Forget one private and one global set after a race
    function void mark_unknown(int c, logic [33:0] line);
      private_set_unknown[c][private_set(line)] = 1;
      global_set_unknown[bank_of(line)][global_set(line)] = 1;
    endfunction

  endclass

endpackage
