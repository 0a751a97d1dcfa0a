module ptc_ring (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_in,
  input  logic         ring_shift,
  input  logic         ring_update,
  input  logic         ring_capture,
  output logic         ring_out,
  output logic         config_request,
  output logic [197:0] config_hold,
  input  logic         config_ack,
  input  logic         reload_request,
  input  logic         status_request,
  input  logic [54:0]  status_snapshot,
  output logic         status_ack,
  input  logic         core_rst_n
);

  // clamp_enable and slice_reset set, everything else clear
  localparam logic [197:0] DEFAULTS = {2'b11, 196'd0};

  logic [197:0] shift_q;
  logic [197:0] update_q;
  logic         pending_q;
  logic         ack_sync;
  logic         reload_sync;
  logic         status_sync;
  logic         start;
  logic         status_load;
  logic [5:0]   sticky_new;
  logic [5:0]   sticky_q;
  logic [48:0]  level_q;
  logic [54:0]  status_view;
  logic         core_live;
  logic         stale_q;
  logic         acked_q;
  logic         counted_q;

  // crossing inputs
  ptc_sync u_sync_ack (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(config_ack),
    .data_out(ack_sync)
  );

  ptc_sync u_sync_reload (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(reload_request),
    .data_out(reload_sync)
  );

  ptc_sync u_sync_status (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(status_request),
    .data_out(status_sync)
  );

  // the core's reset copy, low while the core is in reset
  ptc_sync u_sync_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .data_in(core_rst_n),
    .data_out(core_live)
  );

  // status registers, in the ring bit order
  for (genvar k = 0; k < 3; k++) begin : g_view
    assign status_view[18*k] = sticky_q[2*k];
    assign status_view[18*k+1] = sticky_q[2*k+1];
    assign status_view[18*k+17:18*k+2] = level_q[16*k+15:16*k];
  end
  assign status_view[54] = level_q[48] & ~stale_q;

  // shift register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_q <= DEFAULTS;
    end else if (ring_capture) begin
      shift_q <= {143'd0, status_view};
    end else if (ring_shift) begin
      shift_q <= {ring_in, shift_q[197:1]};
    end
  end

  assign ring_out = shift_q[0];

  // update registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_q <= DEFAULTS;
    end else if (ring_update) begin
      update_q <= shift_q;
    end
  end

  // four-phase request; a new one starts only once the previous acknowledge has dropped
  assign start = ~config_request & ~ack_sync & (pending_q | reload_sync);

  // the held word changes in reset only after the request has dropped, because the core may
  // still be loading it in the cycle the reset arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      config_request <= 1'b0;
      if (!config_request) begin
        config_hold <= DEFAULTS;
      end
    end else begin
      if (ring_update) begin
        pending_q <= 1'b1;
      end else if (start) begin
        pending_q <= 1'b0;
      end
      if (start) begin
        config_request <= 1'b1;
        config_hold <= update_q;
      end else if (ack_sync) begin
        config_request <= 1'b0;
      end
    end
  end

  // status snapshot from the core; none is loaded while the core is in reset
  assign status_load = status_sync & ~status_ack & core_live;

  for (genvar k = 0; k < 3; k++) begin : g_sticky
    assign sticky_new[2*k] = status_snapshot[18*k];
    assign sticky_new[2*k+1] = status_snapshot[18*k+1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_ack <= 1'b0;
      sticky_q <= 6'd0;
      level_q <= 49'd0;
    end else begin
      status_ack <= status_sync;
      if (ring_capture) begin
        sticky_q <= status_load ? sticky_new : 6'd0;
      end else if (status_load) begin
        sticky_q <= sticky_q | sticky_new;
      end
      // a core reset clears the counts and idle, as it clears them in the core
      if (!core_live) begin
        level_q <= 49'd0;
      end else if (status_load) begin
        level_q <= {status_snapshot[54], status_snapshot[53:38], status_snapshot[35:20], status_snapshot[17:2]};
      end
    end
  end

  // idle after a configuration transfer: from the update (or a reload's start) idle reads 0 until the
  // second snapshot loaded after the acknowledge of that transfer was seen. The first may have been taken
  // before the core's load; the core takes the second only after the ring acknowledged the first, so
  // after the load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_q <= 1'b0;
      acked_q <= 1'b0;
      counted_q <= 1'b0;
    end else if (ring_update || start) begin
      stale_q <= 1'b1;
      acked_q <= 1'b0;
      counted_q <= 1'b0;
    end else begin
      if (config_request && ack_sync && !pending_q) begin
        acked_q <= 1'b1;
      end
      if (acked_q && status_load) begin
        counted_q <= 1'b1;
        if (counted_q) begin
          stale_q <= 1'b0;
        end
      end
    end
  end

endmodule
