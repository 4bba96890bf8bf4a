// APB registers
module sf_apb_regs
  import sf_pkg::*;
(
  // APB, pclk domain
  input  logic pclk,
  input  logic presetn,
  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,
  output logic apb_irq,

  // Core domain
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic init_done,
  input  logic [1:0] sent_requests,
  input  logic [1:0] sent_private_hits,
  input  logic [1:0] sent_refetches,
  input  logic sent_snoop,
  input  logic [3:0] spill_event,
  input  logic binv_event,
  input  logic protocol_error,
  input  logic [3:0] parity_error,
  input  logic [3:0][SET_W-1:0] parity_set,
  input  logic [3:0][1:0] parity_way,
  output logic [3:0] inject_parity,
  input  logic [3:0] inject_done
);

  // Synchronize the APB reset
  logic preset_sync_n;

  sf_reset_sync u_preset (
    .clk(pclk),
    .async_rst_n(presetn),
    .sync_rst_n(preset_sync_n)
  );

  // Handshake signals between the domains
  logic request;
  logic request_sync;
  logic acknowledge;
  logic acknowledge_sync;
  logic [11:0] held_address;
  logic held_write;
  logic [31:0] held_write_data;
  logic [31:0] held_read_data;
  logic held_error;

  sf_sync u_acknowledge_sync (
    .clk(pclk),
    .rst_n(preset_sync_n),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  sf_sync u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .async_in(request),
    .sync_out(request_sync)
  );

  // Wait after the APB reset until the acknowledge synchronizer holds real samples
  logic [1:0] pclk_settle;
  logic pclk_idle;
  logic start;
  logic complete;
  logic ready_reg;
  logic error_reg;

  assign pclk_idle = ~request & pclk_settle[1] & ~acknowledge_sync;

  // Block a start in the pready cycle. A core reset can cut the acknowledge
  // short, and the access phase that is still up must not request twice.
  assign start = pclk_idle & apb_psel & apb_penable & ~ready_reg;
  assign complete = request & acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (!preset_sync_n) begin
      pclk_settle <= '0;
      request <= 1'b0;
      ready_reg <= 1'b0;
      error_reg <= 1'b0;
    end else begin
      pclk_settle <= {pclk_settle[0], 1'b1};
      if (start) begin
        request <= 1'b1;
      end else if (complete) begin
        request <= 1'b0;
      end
      ready_reg <= complete;
      error_reg <= complete & held_error;
    end
  end

  assign apb_pready = ready_reg & preset_sync_n;
  assign apb_pslverr = error_reg & preset_sync_n;

  // Hold the access for the core domain
  logic access_clk;

  sf_clock_gate u_access_gate (
    .clk(pclk),
    .enable(start),
    .test_enable(test_enable),
    .gated_clk(access_clk)
  );

  always_ff @(posedge access_clk) begin
    held_address <= apb_paddr;
    held_write <= apb_pwrite;
    held_write_data <= apb_pwdata;
  end

  // Capture the read data once the acknowledge is seen
  logic read_data_clk;

  sf_clock_gate u_read_data_gate (
    .clk(pclk),
    .enable(complete | ~preset_sync_n),
    .test_enable(test_enable),
    .gated_clk(read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!preset_sync_n) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= held_read_data;
    end
  end

  // Forward the interrupt level
  logic irq;

  sf_sync u_irq_sync (
    .clk(pclk),
    .rst_n(preset_sync_n),
    .async_in(irq),
    .sync_out(apb_irq)
  );

  // Core side of the handshake
  logic [3:0] core_age;
  logic core_settled;
  logic fresh;
  logic perform;
  logic access;

  // Count cycles since the core reset. The request synchronizer holds real
  // samples from the third cycle on. The error answer for a request that was
  // up across the reset waits 15 cycles, so that a completion the APB side may
  // still take from the acknowledge raised before the reset sees stable data.
  assign core_settled = core_age >= 4'd2;
  assign perform = request_sync & ~acknowledge & (~fresh | (core_age == 4'd15));
  assign access = perform & ~fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_age <= '0;
      fresh <= 1'b1;
      acknowledge <= 1'b0;
    end else begin
      if (core_age != 4'd15) begin
        core_age <= core_age + 4'd1;
      end
      if (core_settled & ~request_sync) begin
        fresh <= 1'b0;
      end
      if (perform) begin
        acknowledge <= 1'b1;
      end else if (~request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Decode the held address
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_PARITY_LOG = 12'h00C;
  localparam logic [11:0] ADDR_REQUESTS = 12'h010;
  localparam logic [11:0] ADDR_PRIVATE_HITS = 12'h014;
  localparam logic [11:0] ADDR_REFETCHES = 12'h018;
  localparam logic [11:0] ADDR_SPILLS = 12'h01C;
  localparam logic [11:0] ADDR_BACK_INVALIDATIONS = 12'h020;
  localparam logic [11:0] ADDR_HOME_SNOOPS = 12'h024;

  logic [3:0] inject_enable;
  logic parity_irq_enable;
  logic protocol_irq_enable;
  logic parity_flag;
  logic protocol_flag;
  logic [SET_W-1:0] log_set;
  logic [1:0] log_way;
  logic [1:0] log_cluster;
  logic [15:0] error_count;
  logic [31:0] requests;
  logic [31:0] private_hits;
  logic [31:0] refetches;
  logic [31:0] spills;
  logic [31:0] back_invalidations;
  logic [31:0] home_snoops;
  logic [31:0] read_value;
  logic mapped;

  always_comb begin
    mapped = 1'b1;
    read_value = '0;
    case (held_address)
      ADDR_ID: read_value = 32'h5346_0100;
      ADDR_CONTROL: read_value = {22'b0, protocol_irq_enable, parity_irq_enable, 4'b0, inject_enable};
      ADDR_STATUS: read_value = {23'b0, init_done, 6'b0, protocol_flag, parity_flag};
      ADDR_PARITY_LOG: read_value = {error_count, 4'b0, log_cluster, log_way, log_set};
      ADDR_REQUESTS: read_value = requests;
      ADDR_PRIVATE_HITS: read_value = private_hits;
      ADDR_REFETCHES: read_value = refetches;
      ADDR_SPILLS: read_value = spills;
      ADDR_BACK_INVALIDATIONS: read_value = back_invalidations;
      ADDR_HOME_SNOOPS: read_value = home_snoops;
      default: mapped = 1'b0;
    endcase
  end

  // Hold the answer until the next access
  logic answer_clk;

  sf_clock_gate u_answer_gate (
    .clk(clk),
    .enable(perform),
    .test_enable(test_enable),
    .gated_clk(answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    held_read_data <= fresh ? 32'b0 : read_value;
    held_error <= fresh | ~mapped;
  end

  // Register writes
  logic write_control;
  logic write_status;

  assign write_control = access & held_write & (held_address == ADDR_CONTROL);
  assign write_status = access & held_write & (held_address == ADDR_STATUS);

  // Log the lowest cluster that reports a parity error
  logic [1:0] error_cluster;
  logic [2:0] error_number;

  always_comb begin
    error_cluster = '0;
    for (int c = 3; c >= 0; c--) begin
      if (parity_error[c]) begin
        error_cluster = 2'(c);
      end
    end
  end

  assign error_number = {2'b0, parity_error[0]} + {2'b0, parity_error[1]} + {2'b0, parity_error[2]} + {2'b0, parity_error[3]};

  // Count the events of the cycle
  logic [2:0] spill_number;
  logic [16:0] error_sum;

  assign spill_number = {2'b0, spill_event[0]} + {2'b0, spill_event[1]} + {2'b0, spill_event[2]} + {2'b0, spill_event[3]};
  assign error_sum = {1'b0, error_count} + {14'b0, error_number};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_enable <= '0;
      parity_irq_enable <= 1'b0;
      protocol_irq_enable <= 1'b0;
      parity_flag <= 1'b0;
      protocol_flag <= 1'b0;
      log_set <= '0;
      log_way <= '0;
      log_cluster <= '0;
      error_count <= '0;
      requests <= '0;
      private_hits <= '0;
      refetches <= '0;
      spills <= '0;
      back_invalidations <= '0;
      home_snoops <= '0;
      irq <= 1'b0;
    end else begin
      if (write_control) begin
        inject_enable <= held_write_data[3:0];
        parity_irq_enable <= held_write_data[8];
        protocol_irq_enable <= held_write_data[9];
      end else begin
        inject_enable <= inject_enable & ~inject_done;
      end

      // Let an event win over a clear in the same cycle
      if (|parity_error) begin
        parity_flag <= 1'b1;
      end else if (write_status & held_write_data[0]) begin
        parity_flag <= 1'b0;
      end
      if (protocol_error) begin
        protocol_flag <= 1'b1;
      end else if (write_status & held_write_data[1]) begin
        protocol_flag <= 1'b0;
      end

      if (|parity_error) begin
        log_set <= parity_set[error_cluster];
        log_way <= parity_way[error_cluster];
        log_cluster <= error_cluster;
        error_count <= error_sum[16] ? 16'hFFFF : error_sum[15:0];
      end

      requests <= requests + {30'b0, sent_requests};
      private_hits <= private_hits + {30'b0, sent_private_hits};
      refetches <= refetches + {30'b0, sent_refetches};
      spills <= spills + {29'b0, spill_number};
      back_invalidations <= back_invalidations + {31'b0, binv_event};
      home_snoops <= home_snoops + {31'b0, sent_snoop};

      irq <= (parity_flag & parity_irq_enable) | (protocol_flag & protocol_irq_enable);
    end
  end

  assign inject_parity = inject_enable;

endmodule
