// Toggle handshake that carries one register access at a time from clk_ring into clk_core and back.
module tcc_ring_bridge (
  input  wire        clk_ring,
  input  wire        rst_ring_n,
  input  wire        ring_request,
  input  wire        ring_write,
  input  wire [7:0]  ring_addr,
  input  wire [15:0] ring_write_data,
  output wire        ring_busy,
  output wire        ring_core_in_reset,
  output wire        ring_reply,
  output wire        ring_reply_failed,
  output wire        ring_reply_bad_addr,
  output wire [15:0] ring_read_data,
  input  wire        clk_core,
  input  wire        rst_core_n,
  output wire        core_request,
  output wire        core_write,
  output wire [7:0]  core_addr,
  output wire [15:0] core_write_data,
  input  wire        core_done,
  input  wire        core_bad_addr,
  input  wire [15:0] core_read_data
);

  // A reset of the far half never clears a toggle. The half that sees the
  // other side's reset instead stops acting on toggle edges and lets its
  // outgoing toggle follow the incoming one, so that no edge is left over
  // when both halves run again. Each far reset crosses in two stages and
  // each toggle in three, so the reset is seen no later than any toggle
  // edge that it caused.

  // RING HALF STATE
  reg         ring_alive;     // low while the ring half is in reset, sent to the core half
  reg         request_toggle;
  reg         ring_pending;
  reg         acknowledge_last;
  reg         held_write;
  reg  [7:0]  held_addr;
  reg  [15:0] held_write_data;
  wire        acknowledge_seen;
  wire        core_running;

  // CORE HALF STATE
  reg         core_alive;     // low while the core half is in reset, sent to the ring half
  reg         request_last;
  reg         acknowledge_toggle;
  reg         held_bad_addr;
  reg  [15:0] held_read_data;
  wire        request_seen;
  wire        core_reset_done;
  wire        ring_running;

  // RING HALF
  tcc_sync #(.STAGES(3), .RESET_VALUE(1'b0)) u_sync_acknowledge (
    .clk   (clk_ring),
    .rst_n (1'b1),
    .d     (acknowledge_toggle),
    .q     (acknowledge_seen)
  );

  tcc_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_sync_core_reset (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (core_alive),
    .q     (core_running)
  );

  wire ring_accept = ring_request && !ring_busy && core_running;
  wire acknowledge_edge = acknowledge_seen ^ acknowledge_last;

  always @(posedge clk_ring or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      ring_alive <= 1'b0;
      request_toggle <= 1'b0;
      ring_pending <= 1'b0;
    end else begin
      ring_alive <= 1'b1;
      if (ring_accept)
        request_toggle <= !request_toggle;
      if (ring_accept)
        ring_pending <= 1'b1;
      else if (ring_reply)
        ring_pending <= 1'b0;
    end
  end

  // Follows the synchronizer, so edges seen while nothing is pending are dropped.
  always @(posedge clk_ring) begin
    acknowledge_last <= acknowledge_seen;
  end

  // Held fields, stable while the request toggle is in flight
  always @(posedge clk_ring) begin
    if (ring_accept) begin
      held_write <= ring_write;
      held_addr <= ring_addr;
      held_write_data <= ring_write_data;
    end
  end

  assign ring_busy = request_toggle ^ acknowledge_seen;
  assign ring_core_in_reset = !core_running;
  assign ring_reply = ring_pending && (acknowledge_edge || !core_running);
  assign ring_reply_failed = !core_running;

  // CORE HALF
  tcc_sync #(.STAGES(3), .RESET_VALUE(1'b0)) u_sync_request (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (request_toggle),
    .q     (request_seen)
  );

  tcc_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_sync_ring_reset (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (ring_alive),
    .q     (ring_running)
  );

  // The core reset is sampled too, so that acknowledge_toggle, which has no
  // reset, switches to following the request toggle on a clock edge.
  tcc_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_sync_own_reset (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (core_alive),
    .q     (core_reset_done)
  );

  always @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n)
      core_alive <= 1'b0;
    else
      core_alive <= 1'b1;
  end

  wire core_enabled = ring_running && core_reset_done;

  always @(posedge clk_core) begin
    request_last <= request_seen;
  end

  always @(posedge clk_core) begin
    if (!core_enabled)
      acknowledge_toggle <= request_seen;
    else if (core_done)
      acknowledge_toggle <= request_last;
  end

  // Held reply, stable while the acknowledge toggle is in flight
  always @(posedge clk_core) begin
    if (core_enabled && core_done) begin
      held_bad_addr <= core_bad_addr;
      held_read_data <= core_read_data;
    end
  end

  assign core_request = (request_seen ^ request_last) && core_enabled;
  assign core_write = held_write;
  assign core_addr = held_addr;
  assign core_write_data = held_write_data;

  assign ring_reply_bad_addr = held_bad_addr && core_running;
  assign ring_read_data = held_read_data;

endmodule
