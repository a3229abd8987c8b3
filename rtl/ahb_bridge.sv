// AHB-Lite slave on hclk that passes each register access to the core clock domain by a
// four-phase request and acknowledge. The fabric half captures the address phase, holds
// the data phase with hreadyout low, loads the request registers and raises the request
// level; the core half turns that level into one reg_req pulse and raises the acknowledge
// with the answer held in registers. Accesses that are malformed, or arrive while the core
// is not ready, end with ERROR at once without a request.
module ahb_bridge (
  input  logic        hclk,
  input  logic        fabric_rst,
  // The capture flops take hresetn as a synchronous reset, the synchronizers as an
  // asynchronous one
  /* verilator lint_off SYNCASYNCNET */
  input  logic        hresetn,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        clk,
  input  logic        core_rst,
  input  logic        scan_en,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  htrans,
  input  logic [2:0]  hburst,
  input  logic [3:0]  hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,

  input  logic        core_ready,
  output logic        reg_req,
  output logic        reg_write,
  output logic [9:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic        reg_error
);

  // Crossings into hclk
  logic        request_level;
  logic        acknowledge_level;
  logic        acknowledge_sync;
  logic        core_ready_sync;
  logic [31:0] held_rdata;
  logic        held_error;

  // These two follow core state, which a fabric reset leaves running, so the fabric
  // reset must not clear them: a cleared copy would show an open handshake as finished.
  sync_2ff u_acknowledge_sync (
    .clk      (hclk),
    .rst      (1'b0),
    .data_in  (acknowledge_level),
    .data_out (acknowledge_sync)
  );

  sync_2ff u_core_ready_sync (
    .clk      (hclk),
    .rst      (1'b0),
    .data_in  (core_ready),
    .data_out (core_ready_sync)
  );

  // Reset of the bus outputs. Its bypass is tied off: through the bypass mux hresetn would
  // reach hreadyout as a timed path, and its budgets at both ports leave no time for it.
  logic bus_reset;

  reset_sync u_bus_reset (
    .clk       (hclk),
    .arst_n    (hresetn),
    .test_mode (1'b0),
    .rst       (bus_reset)
  );

  // Address phase capture
  logic       address_phase;
  logic       malformed;
  logic       immediate_reject;
  logic       phase_valid;
  logic       phase_write;
  logic [9:0] phase_address;
  logic       phase_malformed;
  logic       phase_in_reset;
  logic       capture_clk;

  assign address_phase = hsel & hready & htrans[1];
  assign malformed = (hsize != 3'd2) | (haddr[1:0] != 2'd0);
  assign immediate_reject = address_phase & ~fabric_rst & (malformed | ~core_ready_sync);

  clock_gate u_capture_gate (
    .clk         (hclk),
    .enable      (hready | ~hresetn),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // Reset from the pin, so that an address phase in the first cycle after hresetn rises
  // is taken while the synchronized reset still holds the rest of the bridge
  always_ff @(posedge capture_clk) begin
    if (!hresetn) begin
      phase_valid <= 1'b0;
      phase_write <= 1'b0;
      phase_address <= '0;
      phase_malformed <= 1'b0;
      phase_in_reset <= 1'b0;
    end else begin
      phase_valid <= address_phase;
      phase_write <= hwrite;
      phase_address <= haddr[11:2];
      phase_malformed <= malformed;
      phase_in_reset <= address_phase & bus_reset;
    end
  end

  // Data phase control
  typedef enum logic [1:0] {
    STEP_IDLE,
    STEP_ISSUE,
    STEP_WAIT
  } step_t;

  step_t step;
  logic  reset_window;
  logic  response_ready;
  logic  response_error;
  logic  response_pending;
  logic  reject;
  logic  load_request;
  logic  start_request;
  logic  issue_request;
  logic  core_lost;
  logic  acknowledged;
  logic  finish_okay;
  logic  finish_error;
  logic  step_clk;

  assign response_pending = phase_valid & ~response_ready & ~response_error;

  // Only an access taken while the synchronized reset was high gets here
  assign reject = ~fabric_rst
                & (step == STEP_IDLE)
                & response_pending
                & (phase_malformed | ~core_ready_sync);
  // The core has stopped sampling the request registers once the request level is low
  assign load_request = (step == STEP_IDLE)
                      & response_pending
                      & ~phase_malformed
                      & ~request_level;
  assign start_request = ~fabric_rst & load_request & core_ready_sync;
  assign issue_request = ~fabric_rst & (step == STEP_ISSUE) & ~acknowledge_sync;
  assign core_lost = ~fabric_rst & (step == STEP_WAIT) & ~core_ready_sync;
  assign acknowledged = ~fabric_rst & (step == STEP_WAIT) & core_ready_sync & acknowledge_sync;
  assign finish_okay = acknowledged & ~held_error;
  assign finish_error = reject | core_lost | (acknowledged & held_error);

  clock_gate u_step_gate (
    .clk         (hclk),
    .enable      (response_pending | (step != STEP_IDLE) | fabric_rst),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (fabric_rst) begin
      step <= STEP_IDLE;
    end else begin
      case (step)
        STEP_IDLE: begin
          if (start_request) begin
            step <= STEP_ISSUE;
          end
        end
        STEP_ISSUE: begin
          if (issue_request) begin
            step <= STEP_WAIT;
          end
        end
        STEP_WAIT: begin
          if (core_lost | acknowledged) begin
            step <= STEP_IDLE;
          end
        end
        default: begin
          step <= STEP_IDLE;
        end
      endcase
    end
  end

  // Response to the bus
  logic response_clk;

  clock_gate u_response_gate (
    .clk         (hclk),
    .enable      (address_phase | ~response_ready | response_error | bus_reset | ~hresetn),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  // Reset from the pin with the capture flops, which they answer. While the reset window
  // shows the slave ready, these flops act as ready too, so a reset pulse that misses every
  // edge cannot leave them waiting on a transfer the bus has already ended.
  always_ff @(posedge response_clk) begin
    if (!hresetn) begin
      response_ready <= 1'b1;
      response_error <= 1'b0;
    end else if (response_ready | reset_window) begin
      response_ready <= ~address_phase;
      response_error <= immediate_reject;
    end else begin
      response_ready <= finish_okay | response_error;
      response_error <= response_error | finish_error;
    end
  end

  // The bus reset rises as hresetn falls, so the bus sees the slave ready from then on,
  // except for an access taken while hresetn was high, whose data phase stays stretched,
  // and from power-up to the reset's first hclk edge, while the flops keep power-up values.
  assign reset_window = bus_reset & ~phase_in_reset;
  assign hreadyout = response_ready | reset_window;
  assign hresp = response_error & ~reset_window;

  // Read data
  logic read_clk;

  clock_gate u_read_gate (
    .clk         (hclk),
    .enable      ((finish_okay & ~phase_write) | fabric_rst),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (fabric_rst) begin
      hrdata <= '0;
    end else begin
      hrdata <= held_rdata;
    end
  end

  // Request registers keep their values through a fabric reset. Their gate is enabled
  // only from registered hclk state and never while the request level is high, so a reset
  // edge cannot load a bus value into them while the core may still be sampling them.
  logic request_data_clk;

  clock_gate u_request_data_gate (
    .clk         (hclk),
    .enable      (load_request),
    .test_enable (scan_en),
    .gated_clk   (request_data_clk)
  );

  always_ff @(posedge request_data_clk) begin
    reg_write <= phase_write;
    reg_addr <= phase_address;
    reg_wdata <= hwdata;
  end

  // The request level stays through a fabric reset until the core has answered, because
  // the core completes every request it has seen. A core reset ends the handshake.
  logic request_level_clk;

  clock_gate u_request_level_gate (
    .clk         (hclk),
    .enable      (issue_request | acknowledge_sync | ~core_ready_sync),
    .test_enable (scan_en),
    .gated_clk   (request_level_clk)
  );

  always_ff @(posedge request_level_clk) begin
    if (acknowledge_sync | ~core_ready_sync) begin
      request_level <= 1'b0;
    end else begin
      request_level <= 1'b1;
    end
  end

  // Core half. The request synchronizer resets to a seen request, so that a request level
  // left high over a core reset is not taken as a new one.
  logic request_sync;

  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .rst      (core_rst),
    .data_in  (request_level),
    .data_out (request_sync)
  );

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_BUSY,
    CORE_ANSWER,
    CORE_RELEASE
  } core_step_t;

  core_step_t core_step;
  logic       core_step_clk;

  clock_gate u_core_step_gate (
    .clk         (clk),
    .enable      (request_sync | (core_step != CORE_IDLE) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (core_step_clk)
  );

  // Out of reset the core half waits in CORE_RELEASE until the synchronized request is
  // low, which the fabric half gives once it has seen core_ready fall
  always_ff @(posedge core_step_clk) begin
    if (core_rst) begin
      core_step <= CORE_RELEASE;
      reg_req <= 1'b0;
      acknowledge_level <= 1'b0;
    end else begin
      reg_req <= 1'b0;
      case (core_step)
        CORE_IDLE: begin
          if (request_sync) begin
            reg_req <= 1'b1;
            core_step <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          if (reg_done) begin
            core_step <= CORE_ANSWER;
          end
        end
        CORE_ANSWER: begin
          acknowledge_level <= 1'b1;
          core_step <= CORE_RELEASE;
        end
        CORE_RELEASE: begin
          if (!request_sync) begin
            acknowledge_level <= 1'b0;
            core_step <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Answer held for the fabric half. It has no reset, because the fabric half may still
  // read it under a stale acknowledge for two hclk edges after a core reset.
  logic answer_clk;

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (reg_done),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk) begin
    held_rdata <= reg_rdata;
    held_error <= reg_error;
  end

endmodule
