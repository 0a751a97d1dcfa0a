`timescale 1ns/1ps

module ptc_top_tb;

  localparam int STREAMS = 3;
  localparam int SLICES = 6;
  localparam int RING_BITS = 198;
  localparam int STATUS_BITS = 55;
  localparam int MAX_BEATS = 4096;
  localparam int MAX_WRITES = 4096;
  localparam int MAX_BURSTS = 2048;
  localparam int MAX_FRAMES = 16;
  localparam int QUEUE = 128;
  localparam int CLEAR_CYCLES = 256;
  localparam logic [197:0] RING_DEFAULTS = {2'b11, 196'd0};
  localparam int ENTRY_EDGES = 2;
  localparam int EXIT_EDGES = 3;
  localparam int LOAD_EDGES = 3;
  localparam int REFUSE_EDGES = 3;
  localparam int PIXELS_PER_CYCLE = 8;
  localparam int MAX_ERRORS = 20;
  localparam int NEVER = 32'h3fff_ffff;
  localparam int RAW_LINE_TILES = 64;
  localparam int RAW_LINE_CYCLES = 4 * RAW_LINE_TILES + 2;
  localparam int DROP_CYCLES = 200;

  // clocks and resets
  real core_period = 0.943;
  real ring_period = 5.0;
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_ring_n = 1'b0;

  // compositor streams
  logic [STREAMS-1:0] cmp_valid = '0;
  wire [STREAMS-1:0] cmp_ready;
  logic [STREAMS-1:0][511:0] cmp_data = '0;
  logic [STREAMS-1:0][19:0] cmp_tile = '0;
  logic [STREAMS-1:0] cmp_eof = '0;

  // axi write ports
  wire [STREAMS-1:0] awvalid;
  logic [STREAMS-1:0] awready = '0;
  wire [STREAMS-1:0] awid;
  wire [STREAMS-1:0][39:0] awaddr;
  wire [STREAMS-1:0][7:0] awlen;
  wire [STREAMS-1:0][2:0] awsize;
  wire [STREAMS-1:0][1:0] awburst;
  wire [STREAMS-1:0] wvalid;
  logic [STREAMS-1:0] wready = '0;
  wire [STREAMS-1:0][511:0] wdata;
  wire [STREAMS-1:0][63:0] wstrb;
  wire [STREAMS-1:0] wlast;
  logic [STREAMS-1:0] bvalid = '0;
  wire [STREAMS-1:0] bready;
  // response fields are unknown while bvalid is low, as AXI4 allows
  logic [STREAMS-1:0] bid = 'x;
  logic [STREAMS-1:0][1:0] bresp = 'x;

  // ring and test
  logic ring_in = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic ring_capture = 1'b0;
  wire ring_out;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [28:0] scan_in = '0;
  wire [28:0] scan_out;

  ptc_top dut (
    .clk_core     (clk_core),
    .clk_ring     (clk_ring),
    .rst_core_n   (rst_core_n),
    .rst_ring_n   (rst_ring_n),
    .cmp0_valid   (cmp_valid[0]),
    .cmp0_ready   (cmp_ready[0]),
    .cmp0_data    (cmp_data[0]),
    .cmp0_tile    (cmp_tile[0]),
    .cmp0_eof     (cmp_eof[0]),
    .cmp1_valid   (cmp_valid[1]),
    .cmp1_ready   (cmp_ready[1]),
    .cmp1_data    (cmp_data[1]),
    .cmp1_tile    (cmp_tile[1]),
    .cmp1_eof     (cmp_eof[1]),
    .cmp2_valid   (cmp_valid[2]),
    .cmp2_ready   (cmp_ready[2]),
    .cmp2_data    (cmp_data[2]),
    .cmp2_tile    (cmp_tile[2]),
    .cmp2_eof     (cmp_eof[2]),
    .axi0_awvalid (awvalid[0]),
    .axi0_awready (awready[0]),
    .axi0_awid    (awid[0]),
    .axi0_awaddr  (awaddr[0]),
    .axi0_awlen   (awlen[0]),
    .axi0_awsize  (awsize[0]),
    .axi0_awburst (awburst[0]),
    .axi0_wvalid  (wvalid[0]),
    .axi0_wready  (wready[0]),
    .axi0_wdata   (wdata[0]),
    .axi0_wstrb   (wstrb[0]),
    .axi0_wlast   (wlast[0]),
    .axi0_bvalid  (bvalid[0]),
    .axi0_bready  (bready[0]),
    .axi0_bid     (bid[0]),
    .axi0_bresp   (bresp[0]),
    .axi1_awvalid (awvalid[1]),
    .axi1_awready (awready[1]),
    .axi1_awid    (awid[1]),
    .axi1_awaddr  (awaddr[1]),
    .axi1_awlen   (awlen[1]),
    .axi1_awsize  (awsize[1]),
    .axi1_awburst (awburst[1]),
    .axi1_wvalid  (wvalid[1]),
    .axi1_wready  (wready[1]),
    .axi1_wdata   (wdata[1]),
    .axi1_wstrb   (wstrb[1]),
    .axi1_wlast   (wlast[1]),
    .axi1_bvalid  (bvalid[1]),
    .axi1_bready  (bready[1]),
    .axi1_bid     (bid[1]),
    .axi1_bresp   (bresp[1]),
    .axi2_awvalid (awvalid[2]),
    .axi2_awready (awready[2]),
    .axi2_awid    (awid[2]),
    .axi2_awaddr  (awaddr[2]),
    .axi2_awlen   (awlen[2]),
    .axi2_awsize  (awsize[2]),
    .axi2_awburst (awburst[2]),
    .axi2_wvalid  (wvalid[2]),
    .axi2_wready  (wready[2]),
    .axi2_wdata   (wdata[2]),
    .axi2_wstrb   (wstrb[2]),
    .axi2_wlast   (wlast[2]),
    .axi2_bvalid  (bvalid[2]),
    .axi2_bready  (bready[2]),
    .axi2_bid     (bid[2]),
    .axi2_bresp   (bresp[2]),
    .ring_in      (ring_in),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_capture (ring_capture),
    .ring_out     (ring_out),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run settings
  string test_name = "workload";
  string case_name = "top_noise";
  int seed = 1;
  int aw_stall = 0;
  bit aw_after_w = 1'b0;
  bit bases_at_port = 1'b0;
  int w_stall = 0;
  bit w_closed [STREAMS];
  int b_delay_min = 4;
  int b_delay_max = 4;
  int gap_percent = 0;
  int gap_max = 1;
  int error_burst [STREAMS];
  logic [1:0] error_resp [STREAMS];
  bit expected_error [STREAMS];

  // vectors
  logic [543:0] cmp_mem [0:STREAMS*MAX_BEATS-1];
  logic [639:0] exp_mem [0:SLICES*MAX_WRITES-1];
  logic [31:0] count_mem [0:8];
  logic [31:0] cfg_mem [0:5];
  logic [31:0] cfg2_mem [0:5];
  int stream_beats [STREAMS];
  int stream_frames [STREAMS];
  int frame_end [STREAMS][MAX_FRAMES];
  int slice_writes [SLICES];
  int tile_bursts [SLICES];
  int header_bursts [SLICES];
  int tile_start [SLICES][MAX_BURSTS];
  int header_start [SLICES][MAX_BURSTS];

  // bench state
  int errors = 0;
  int cycle = 0;
  int ring_edges = 0;
  int accept_from = NEVER;
  bit accept_forbidden = 1'b0;
  bit stream_blocked [STREAMS];
  bit axi_quiet = 1'b0;
  bit open_at_update = 1'b0;
  bit unblock_at_update = 1'b0;
  bit shift_with_capture = 1'b0;
  bit traffic_on = 1'b0;
  bit xcheck_on = 1'b0;
  bit rail_off = 1'b0;
  bit clamp_open = 1'b0;
  int update_cycle = 0;
  bit core_was_up = 1'b0;
  bit ring_was_up = 1'b0;
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit [STREAMS-1:0] w_inside = '0;
  int w_gaps [STREAMS];
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  logic [31:0] random_state [8];
  logic [31:0] filler = 32'h6c8e_9cf5;

  // compositor driver state
  int beat_next [STREAMS];
  int gap_left [STREAMS];
  int hold_at [STREAMS];
  int accepted [STREAMS];
  int tiles_seen [SLICES];
  int tile_time [SLICES][MAX_BURSTS];
  int tile_frame [SLICES][MAX_BURSTS];

  // axi slave and scoreboard state
  int tile_next [SLICES];
  int header_next [SLICES];
  int tiles_written [STREAMS];
  int bursts_done [STREAMS];
  int w_starts [STREAMS];
  int aw_accepts [STREAMS];
  int responses [STREAMS];
  int aw_count [STREAMS];
  int aw_head [STREAMS];
  int aw_slice [STREAMS][QUEUE];
  int aw_start [STREAMS][QUEUE];
  int aw_len [STREAMS][QUEUE];
  bit aw_known [STREAMS][QUEUE];
  bit aw_header [STREAMS][QUEUE];
  bit aw_taken [STREAMS][QUEUE];
  int aw_beats [STREAMS][QUEUE];
  int b_count [STREAMS];
  int b_pick [STREAMS];
  int outstanding [SLICES];
  int outstanding_peak [SLICES];
  bit b_reorder = 1'b0;
  bit b_withheld [STREAMS][2];
  int b_due [STREAMS][QUEUE];
  logic b_id [STREAMS][QUEUE];
  logic [1:0] b_code [STREAMS][QUEUE];
  bit aw_waiting [STREAMS];
  bit w_waiting [STREAMS];
  logic [48:0] aw_held [STREAMS];
  logic [576:0] w_held [STREAMS];
  int w_beats [STREAMS];
  int w_first [STREAMS];
  int w_final [STREAMS];
  int out_time [SLICES][MAX_BURSTS];
  int tiles_out [SLICES];
  int port_time [STREAMS][MAX_BURSTS];

  // idle W cycles between writes
  int w_ended [STREAMS];
  int w_end_cycle [STREAMS];
  int w_end_slice [STREAMS];
  int same_slice_writes [STREAMS];
  int same_slice_one_idle [STREAMS];
  int other_slice_writes [STREAMS];
  int other_slice_no_idle [STREAMS];

  // ring configuration and status
  bit config_enable [STREAMS];
  logic [31:0] config_data_base [STREAMS];
  logic [31:0] config_header_base [STREAMS];
  bit config_codec = 1'b0;
  bit config_clamp = 1'b1;
  bit config_slice_reset = 1'b1;
  logic [RING_BITS-1:0] status_bits = '0;

  // reporting

  task automatic error_found(input string text);
    errors = errors + 1;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
    if (errors == MAX_ERRORS) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  function automatic logic [31:0] random_next(input int which);
    logic [31:0] x;
    x = random_state[which];
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    random_state[which] = x;
    return x;
  endfunction

  function automatic int random_below(input int which, input int limit);
    logic [31:0] x;
    x = random_next(which);
    return (limit <= 1) ? 0 : int'(x[30:0] % limit);
  endfunction

  // clocks

  initial begin : core_clock
    real high_time;
    void'($value$plusargs("period_ns=%f", core_period));
    high_time = $floor(core_period * 500.0) / 1000.0;
    forever begin
      #(core_period - high_time) clk_core = 1'b1;
      #(high_time) clk_core = 1'b0;
    end
  end

  // the ring clock starts at an odd offset, so its edges drift against clk_core
  initial begin : ring_clock
    #(1.37);
    forever begin
      #(ring_period / 2.0) clk_ring = 1'b1;
      #(ring_period / 2.0) clk_ring = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk_ring) begin
    ring_edges <= ring_edges + 1;
  end

  initial begin : watchdog
    #(400000.0);
    error_found("watchdog: the run did not finish within 400 us");
    $display("BENCH FAIL");
    $finish;
  end

  // output checks

  // Each bus is checked on its own, so that a report names the unknown one.
  always @(posedge clk_core) begin
    if (xcheck_on) begin
      if ($isunknown(cmp_ready)) error_found($sformatf("unknown cmp_ready %b", cmp_ready));
      if ($isunknown(awvalid)) error_found($sformatf("unknown awvalid %b", awvalid));
      if ($isunknown(awid)) error_found($sformatf("unknown awid %b", awid));
      if ($isunknown(awaddr)) error_found($sformatf("unknown awaddr %h", awaddr));
      if ($isunknown(awlen)) error_found($sformatf("unknown awlen %b", awlen));
      if ($isunknown(awsize)) error_found($sformatf("unknown awsize %b", awsize));
      if ($isunknown(awburst)) error_found($sformatf("unknown awburst %b", awburst));
      if ($isunknown(wvalid)) error_found($sformatf("unknown wvalid %b", wvalid));
      if ($isunknown(wdata)) error_found($sformatf("unknown wdata %h", wdata));
      if ($isunknown(wstrb)) error_found($sformatf("unknown wstrb %h", wstrb));
      if ($isunknown(wlast)) error_found($sformatf("unknown wlast %b", wlast));
      if ($isunknown(bready)) error_found($sformatf("unknown bready %b", bready));
      if ($isunknown(ring_out)) error_found($sformatf("unknown ring_out %b", ring_out));
      if ($isunknown(scan_out)) error_found($sformatf("unknown scan_out %h", scan_out));
    end
  end

  always @(posedge clk_ring) begin
    if (xcheck_on) begin
      if ($isunknown(ring_out)) error_found($sformatf("unknown ring_out %b at a clk_ring edge", ring_out));
      if ($isunknown(scan_out)) error_found($sformatf("unknown scan_out %h at a clk_ring edge", scan_out));
    end
  end

  // Reset windows. A domain is in reset from the second edge after its pin falls to the third edge
  // after it rises, and its ready and valid registers are low from the second edge to the fourth.
  // A fall is judged only after the pin has been high once, because at power-on it never falls.
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      if (core_was_up && core_low_edges >= ENTRY_EDGES && (cmp_ready != '0 || awvalid != '0 || wvalid != '0 || bready != '0)) begin
        error_found($sformatf("core in reset but cmp_ready %b awvalid %b wvalid %b bready %b", cmp_ready, awvalid, wvalid, bready));
      end
      core_low_edges <= core_low_edges + 1;
      core_high_edges <= 0;
    end else begin
      if (core_high_edges <= EXIT_EDGES && (cmp_ready != '0 || awvalid != '0 || wvalid != '0 || bready != '0)) begin
        error_found($sformatf("core leaving reset but cmp_ready %b awvalid %b wvalid %b bready %b", cmp_ready, awvalid, wvalid, bready));
      end
      if (core_high_edges > EXIT_EDGES && bready != '1) begin
        error_found($sformatf("bready %b with the core out of reset", bready));
      end
      core_was_up <= 1'b1;
      core_low_edges <= 0;
      core_high_edges <= core_high_edges + 1;
    end
  end

  // Once a burst has begun on W, a slave that holds wready high must see a beat in every cycle up
  // to wlast. The slave holds wready high in every test that sets no W stalls.
  always @(posedge clk_core) begin
    for (int k = 0; k < STREAMS; k++) begin
      if (!rst_core_n) begin
        w_inside[k] <= 1'b0;
      end else begin
        if (w_stall == 0 && w_inside[k] && wready[k] && !wvalid[k]) begin
          w_gaps[k] = w_gaps[k] + 1;
          error_found($sformatf("port %0d: wvalid low inside a burst with wready high", k));
        end
        if (wvalid[k] && wready[k]) begin
          w_inside[k] <= !wlast[k];
        end
      end
    end
  end

  // sr holds its defaults through a ring reset, so ring_out is 0
  always @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      if (ring_was_up && ring_low_edges >= ENTRY_EDGES && ring_out !== RING_DEFAULTS[0]) begin
        error_found("ring_out is not the default of sr[0] in a ring reset");
      end
      ring_low_edges <= ring_low_edges + 1;
      ring_high_edges <= 0;
    end else begin
      if (ring_high_edges <= EXIT_EDGES && ring_out !== RING_DEFAULTS[0]) begin
        error_found("ring_out is not the default of sr[0] while the ring leaves reset");
      end
      ring_was_up <= 1'b1;
      ring_low_edges <= 0;
      ring_high_edges <= ring_high_edges + 1;
    end
  end

  // compositor drivers

  function automatic int frame_of_beat(input int k, input int beat);
    int frame;
    frame = 0;
    while (frame < stream_frames[k] - 1 && beat >= frame_end[k][frame]) begin
      frame = frame + 1;
    end
    return frame;
  endfunction

  function automatic bit offering(input int k);
    return traffic_on && beat_next[k] < stream_beats[k] && gap_left[k] == 0
           && !(hold_at[k] >= 0 && beat_next[k] >= hold_at[k]);
  endfunction

  task automatic take_beat(input int k);
    logic [31:0] control;
    int slice;
    control = cmp_mem[k * MAX_BEATS + beat_next[k]][543:512];
    if (cycle < accept_from) begin
      error_found($sformatf("stream %0d accepted beat %0d in cycle %0d, before cycle %0d (reset, configuration or header clear)",
                            k, beat_next[k], cycle, accept_from));
    end
    if (accept_forbidden) begin
      error_found($sformatf("stream %0d accepted beat %0d while the codec is off", k, beat_next[k]));
    end
    if (stream_blocked[k]) begin
      error_found($sformatf("stream %0d accepted beat %0d while it is disabled", k, beat_next[k]));
    end
    if (beat_next[k] % 4 == 0) begin
      slice = 2 * k + int'(control[0]);
      if (tiles_seen[slice] < MAX_BURSTS) begin
        tile_time[slice][tiles_seen[slice]] = cycle;
        tile_frame[slice][tiles_seen[slice]] = frame_of_beat(k, beat_next[k]);
      end
      tiles_seen[slice] = tiles_seen[slice] + 1;
    end
    accepted[k] = accepted[k] + 1;
    beat_next[k] = beat_next[k] + 1;
    if (gap_percent > 0 && random_below(k, 100) < gap_percent) begin
      gap_left[k] = 1 + random_below(k, gap_max);
    end
  endtask

  // The interface requires data, tile and end of frame to be known whenever clk_core runs, and leaves
  // their value free while valid is low. The driver puts changing values there.
  always @(posedge clk_core) begin
    for (int k = 0; k < STREAMS; k++) begin
      if (!rst_core_n) begin
        beat_next[k] = 0;
        gap_left[k] = 0;
      end else if (cmp_valid[k] && cmp_ready[k]) begin
        take_beat(k);
      end else if (!cmp_valid[k] && gap_left[k] > 0) begin
        gap_left[k] = gap_left[k] - 1;
      end

      if (rst_core_n && cmp_valid[k] && !cmp_ready[k]) begin
        cmp_valid[k] <= 1'b1;
      end else if (offering(k)) begin
        cmp_valid[k] <= 1'b1;
        cmp_data[k] <= cmp_mem[k * MAX_BEATS + beat_next[k]][511:0];
        cmp_tile[k] <= cmp_mem[k * MAX_BEATS + beat_next[k]][531:512];
        cmp_eof[k] <= cmp_mem[k * MAX_BEATS + beat_next[k]][533];
      end else begin
        cmp_valid[k] <= 1'b0;
        cmp_data[k] <= {16{filler}};
        cmp_tile[k] <= filler[31:12];
        cmp_eof[k] <= filler[k];
      end
    end
    filler = filler ^ (filler << 13);
    filler = filler ^ (filler >> 17);
    filler = filler ^ (filler << 5);
  end

  // axi slaves

  function automatic logic [39:0] expected_address(input int slice, input int start);
    return exp_mem[slice * MAX_WRITES + start][631:592];
  endfunction

  task automatic slave_reset(input int k);
    aw_count[k] = 0;
    aw_head[k] = 0;
    b_count[k] = 0;
    b_pick[k] = 0;
    aw_waiting[k] = 1'b0;
    w_waiting[k] = 1'b0;
    tiles_written[k] = 0;
    w_beats[k] = 0;
    bursts_done[k] = 0;
    responses[k] = 0;
    w_starts[k] = 0;
    aw_accepts[k] = 0;
    w_ended[k] = 0;
    for (int p = 0; p < 2; p++) begin
      tile_next[2 * k + p] = 0;
      header_next[2 * k + p] = 0;
      tiles_seen[2 * k + p] = 0;
      tiles_out[2 * k + p] = 0;
      outstanding[2 * k + p] = 0;
      outstanding_peak[2 * k + p] = 0;
    end
  endtask

  // An AW is matched to the slice's next tile write or next header write when it is first presented,
  // because its W beats may be taken while the AW still waits for AWREADY.
  task automatic present_address(input int k);
    int slice;
    int start;
    int slot;
    bit known;
    bit header;
    slice = 2 * k + int'(awid[k]);
    known = 1'b0;
    header = 1'b0;
    start = 0;
    outstanding[slice] = outstanding[slice] + 1;
    if (outstanding[slice] > outstanding_peak[slice]) begin
      outstanding_peak[slice] = outstanding[slice];
    end
    if (outstanding[slice] > 63) begin
      error_found($sformatf("port %0d: ID %0d has %0d writes outstanding, at most 63 are allowed", k, awid[k], outstanding[slice]));
    end
    if (awsize[k] != 3'd6 || awburst[k] != 2'd1 || awlen[k] > 8'd3) begin
      error_found($sformatf("port %0d: AW with size %0d burst %0d len %0d", k, awsize[k], awburst[k], awlen[k]));
    end
    if (tile_next[slice] < tile_bursts[slice]
        && awaddr[k] == expected_address(slice, tile_start[slice][tile_next[slice]])) begin
      known = 1'b1;
      start = tile_start[slice][tile_next[slice]];
      tile_next[slice] = tile_next[slice] + 1;
    end else if (header_next[slice] < header_bursts[slice]
                 && awaddr[k] == expected_address(slice, header_start[slice][header_next[slice]])) begin
      known = 1'b1;
      header = 1'b1;
      start = header_start[slice][header_next[slice]];
      header_next[slice] = header_next[slice] + 1;
    end else begin
      error_found($sformatf("port %0d slice %0d: write to %h, expected tile write %0d at %h or header write %0d at %h",
                            k, slice, awaddr[k],
                            tile_next[slice], tile_next[slice] < tile_bursts[slice] ? expected_address(slice, tile_start[slice][tile_next[slice]]) : 40'h0,
                            header_next[slice], header_next[slice] < header_bursts[slice] ? expected_address(slice, header_start[slice][header_next[slice]]) : 40'h0));
    end
    if (known && awlen[k] != exp_mem[slice * MAX_WRITES + start][583:576]) begin
      error_found($sformatf("port %0d slice %0d: AWLEN %0d at %h, expected %0d", k, slice, awlen[k], awaddr[k],
                            exp_mem[slice * MAX_WRITES + start][583:576]));
    end
    if (aw_count[k] == QUEUE) begin
      error_found($sformatf("port %0d: more than %0d writes open", k, QUEUE));
    end else begin
      slot = (aw_head[k] + aw_count[k]) % QUEUE;
      aw_slice[k][slot] = slice;
      aw_start[k][slot] = start;
      aw_len[k][slot] = int'(awlen[k]);
      aw_known[k][slot] = known;
      aw_header[k][slot] = header;
      aw_taken[k][slot] = 1'b0;
      aw_beats[k][slot] = 0;
      aw_count[k] = aw_count[k] + 1;
    end
  endtask

  task automatic take_address(input int k);
    int slot;
    for (int i = 0; i < aw_count[k]; i++) begin
      slot = (aw_head[k] + i) % QUEUE;
      if (!aw_taken[k][slot]) begin
        aw_taken[k][slot] = 1'b1;
        return;
      end
    end
    error_found($sformatf("port %0d: AW handshake with no AW presented", k));
  endtask

  // The merge grants a slice's next burst only in the cycle after the last beat of its previous one,
  // so with wready high two writes of one slice always have an idle W cycle between them. Between the
  // two slices no idle cycle is needed, which the counts show but the pins cannot prove, because
  // whether the other slice's burst was waiting is not visible there.
  task automatic count_idle_cycles(input int k, input int slice, input int idle);
    if (slice == w_end_slice[k]) begin
      same_slice_writes[k] = same_slice_writes[k] + 1;
      if (idle == 1) begin
        same_slice_one_idle[k] = same_slice_one_idle[k] + 1;
      end
      if (idle == 0 && w_stall == 0) begin
        error_found($sformatf("port %0d: two writes of slice %0d with no idle W cycle between them", k, slice));
      end
    end else begin
      other_slice_writes[k] = other_slice_writes[k] + 1;
      if (idle == 0) begin
        other_slice_no_idle[k] = other_slice_no_idle[k] + 1;
      end
    end
  endtask

  task automatic take_data(input int k);
    int slot;
    int slice;
    int line;
    bit found;
    logic [639:0] expected;
    found = 1'b0;
    slot = 0;
    for (int i = 0; i < aw_count[k] && !found; i++) begin
      slot = (aw_head[k] + i) % QUEUE;
      if (aw_beats[k][slot] <= aw_len[k][slot]) begin
        found = 1'b1;
      end
    end
    if (!found) begin
      error_found($sformatf("port %0d: W beat before its AW", k));
      return;
    end
    slice = aw_slice[k][slot];
    if (aw_beats[k][slot] == 0 && w_ended[k] > 0) begin
      count_idle_cycles(k, slice, cycle - w_end_cycle[k] - 1);
    end
    if (wlast[k] != (aw_beats[k][slot] == aw_len[k][slot])) begin
      error_found($sformatf("port %0d slice %0d: WLAST %0d on beat %0d of a burst of %0d", k, slice, wlast[k],
                            aw_beats[k][slot], aw_len[k][slot] + 1));
    end
    if (aw_known[k][slot]) begin
      line = aw_start[k][slot] + aw_beats[k][slot];
      expected = exp_mem[slice * MAX_WRITES + line];
      if (wstrb[k] != expected[575:512]) begin
        error_found($sformatf("port %0d slice %0d %s write at %h beat %0d: WSTRB %h, expected %h", k, slice,
                              aw_header[k][slot] ? "header" : "tile", expected_address(slice, aw_start[k][slot]),
                              aw_beats[k][slot], wstrb[k], expected[575:512]));
      end
      if (wdata[k] != expected[511:0]) begin
        error_found($sformatf("port %0d slice %0d %s write at %h beat %0d: WDATA mismatch\n  got      %h\n  expected %h",
                              k, slice, aw_header[k][slot] ? "header" : "tile", expected_address(slice, aw_start[k][slot]),
                              aw_beats[k][slot], wdata[k], expected[511:0]));
      end
    end
    aw_beats[k][slot] = aw_beats[k][slot] + 1;
    if (aw_beats[k][slot] > aw_len[k][slot]) begin
      w_ended[k] = w_ended[k] + 1;
      w_end_cycle[k] = cycle;
      w_end_slice[k] = slice;
    end
    if (w_beats[k] == 0) begin
      w_first[k] = cycle;
    end
    w_beats[k] = w_beats[k] + 1;
    w_final[k] = cycle;
    if (aw_beats[k][slot] > aw_len[k][slot] && aw_known[k][slot] && !aw_header[k][slot]) begin
      if (tiles_out[slice] < MAX_BURSTS) begin
        out_time[slice][tiles_out[slice]] = cycle;
      end
      tiles_out[slice] = tiles_out[slice] + 1;
      if (tiles_written[k] < MAX_BURSTS) begin
        port_time[k][tiles_written[k]] = cycle;
      end
      tiles_written[k] = tiles_written[k] + 1;
    end
  endtask

  // A write is answered once its AW and all its W beats have been transferred, in order.
  task automatic retire_writes(input int k);
    int slot;
    int due;
    while (aw_count[k] > 0 && aw_taken[k][aw_head[k]] && aw_beats[k][aw_head[k]] > aw_len[k][aw_head[k]]) begin
      slot = aw_head[k];
      if (b_count[k] == QUEUE) begin
        error_found($sformatf("port %0d: response queue overflow", k));
      end else begin
        due = cycle + b_delay_min + random_below(3 + k, b_delay_max - b_delay_min + 1);
        b_due[k][b_count[k]] = due;
        b_id[k][b_count[k]] = aw_slice[k][slot] % 2 == 1;
        b_code[k][b_count[k]] = (bursts_done[k] == error_burst[k]) ? error_resp[k] : 2'b00;
        b_count[k] = b_count[k] + 1;
      end
      bursts_done[k] = bursts_done[k] + 1;
      aw_head[k] = (aw_head[k] + 1) % QUEUE;
      aw_count[k] = aw_count[k] - 1;
    end
  endtask

  // Responses of one ID keep their order. With b_reorder the oldest due response of the other ID
  // may go first.
  // Responses of a withheld ID wait, and the other ID's pass them.
  function automatic int pick_response(input int k);
    int first;
    int other;
    for (first = 0; first < b_count[k] && b_withheld[k][int'(b_id[k][first])]; first++) begin
    end
    if (first == b_count[k] || b_due[k][first] > cycle) begin
      return -1;
    end
    if (b_reorder && random_below(6, 2) == 1) begin
      for (other = first + 1; other < b_count[k] && b_id[k][other] == b_id[k][first]; other++) begin
      end
      if (other < b_count[k] && b_due[k][other] <= cycle && !b_withheld[k][int'(b_id[k][other])]) begin
        return other;
      end
    end
    return first;
  endfunction

  task automatic take_response(input int k);
    int slice;
    slice = 2 * k + int'(b_id[k][b_pick[k]]);
    outstanding[slice] = outstanding[slice] - 1;
    for (int i = b_pick[k]; i < b_count[k] - 1; i++) begin
      b_due[k][i] = b_due[k][i + 1];
      b_id[k][i] = b_id[k][i + 1];
      b_code[k][i] = b_code[k][i + 1];
    end
    b_count[k] = b_count[k] - 1;
    responses[k] = responses[k] + 1;
  endtask

  task automatic hold_checks(input int k);
    if (aw_waiting[k] && !(awvalid[k] && {awid[k], awaddr[k], awlen[k]} == aw_held[k])) begin
      error_found($sformatf("port %0d: AW dropped or changed before AWREADY", k));
    end
    if (w_waiting[k] && !(wvalid[k] && {wlast[k], wstrb[k], wdata[k]} == w_held[k])) begin
      error_found($sformatf("port %0d: W dropped or changed before WREADY", k));
    end
  endtask

  always @(posedge clk_core) begin
    for (int k = 0; k < STREAMS; k++) begin
      if (!rst_core_n) begin
        slave_reset(k);
        awready[k] <= 1'b0;
        wready[k] <= 1'b0;
        bvalid[k] <= 1'b0;
        bid[k] <= 1'bx;
        bresp[k] <= 2'bxx;
      end else begin
        if (axi_quiet && (awvalid[k] || wvalid[k])) begin
          error_found($sformatf("port %0d: AXI write while the codec is off", k));
        end
        hold_checks(k);
        if (awvalid[k] && !aw_waiting[k]) begin
          present_address(k);
        end
        if (awvalid[k] && awready[k]) begin
          take_address(k);
          aw_accepts[k] = aw_accepts[k] + 1;
        end
        if (wvalid[k] && !w_waiting[k] && !w_inside[k]) begin
          w_starts[k] = w_starts[k] + 1;
        end
        if (wvalid[k] && wready[k]) begin
          take_data(k);
        end
        retire_writes(k);
        if (bvalid[k] && bready[k]) begin
          take_response(k);
        end
        aw_waiting[k] = awvalid[k] && !awready[k];
        aw_held[k] = {awid[k], awaddr[k], awlen[k]};
        w_waiting[k] = wvalid[k] && !wready[k];
        w_held[k] = {wlast[k], wstrb[k], wdata[k]};

        awready[k] <= aw_count[k] < QUEUE - 2 && random_below(3 + k, 100) >= aw_stall
                      && (!aw_after_w || w_starts[k] > aw_accepts[k]);
        wready[k] <= random_below(3 + k, 100) >= w_stall && !w_closed[k];
        if (!(bvalid[k] && !bready[k])) begin
          b_pick[k] = pick_response(k);
          if (b_pick[k] >= 0) begin
            bvalid[k] <= 1'b1;
            bid[k] <= b_id[k][b_pick[k]];
            bresp[k] <= b_code[k][b_pick[k]];
          end else begin
            bvalid[k] <= 1'b0;
            bid[k] <= 1'bx;
            bresp[k] <= 2'bxx;
          end
        end
      end
    end
  end

  // ring access

  function automatic logic [RING_BITS-1:0] config_word();
    logic [RING_BITS-1:0] word;
    word = '0;
    for (int k = 0; k < STREAMS; k++) begin
      word[65 * k] = config_enable[k];
      word[65 * k + 1 +: 32] = config_data_base[k];
      word[65 * k + 33 +: 32] = config_header_base[k];
    end
    word[195] = config_codec;
    word[196] = config_clamp;
    word[197] = config_slice_reset;
    return word;
  endfunction

  // Capture loads the status before the shift, so the bits read out are the status and the bits
  // shifted in are the next configuration. Inputs change on the falling edge of clk_ring.
  task automatic ring_access(input bit capture, input bit update);
    logic [RING_BITS-1:0] word;
    word = config_word();
    if (capture) begin
      @(negedge clk_ring);
      ring_capture = 1'b1;
      ring_shift = shift_with_capture;
      ring_in = 1'b1;
    end
    for (int i = 0; i < RING_BITS; i++) begin
      @(negedge clk_ring);
      ring_capture = 1'b0;
      ring_update = 1'b0;
      status_bits[i] = ring_out;
      ring_shift = 1'b1;
      ring_in = word[i];
    end
    @(negedge clk_ring);
    ring_shift = 1'b0;
    ring_in = 1'b0;
    if (update) begin
      ring_update = 1'b1;
      if (open_at_update) begin
        accept_forbidden = 1'b0;
        axi_quiet = 1'b0;
        open_at_update = 1'b0;
      end
      if (unblock_at_update) begin
        for (int k = 0; k < STREAMS; k++) begin
          stream_blocked[k] = 1'b0;
        end
        unblock_at_update = 1'b0;
      end
      @(posedge clk_ring);
      update_cycle = cycle;
      @(negedge clk_ring);
      ring_update = 1'b0;
    end
  endtask

  // an update of the word that the last shift left in sr
  task automatic ring_access_update();
    @(negedge clk_ring);
    ring_update = 1'b1;
    @(posedge clk_ring);
    update_cycle = cycle;
    @(negedge clk_ring);
    ring_update = 1'b0;
  endtask

  // An update of the word in sr, sampled at the first clk_ring edge from now on. Returns that edge's
  // number in ring_edges.
  task automatic ring_update_now(output int update_edge);
    ring_update = 1'b1;
    @(posedge clk_ring);
    update_cycle = cycle;
    @(negedge clk_ring);
    ring_update = 1'b0;
    update_edge = ring_edges;
  endtask

  // A capture at clk_ring edge number capture_edge, or at the first edge after the next falling one if
  // that is later, and the 55 shifts that bring the status out. The bits shifted in leave sr as the top
  // 55 bits of the configuration word above zeros, so an update of sr keeps codec_enable, clamp_enable
  // and slice_reset and disables every stream.
  task automatic read_status(input int capture_edge);
    logic [RING_BITS-1:0] word;
    word = config_word();
    @(negedge clk_ring);
    while (ring_edges < capture_edge - 1) begin
      @(negedge clk_ring);
    end
    ring_capture = 1'b1;
    status_bits = '0;
    for (int i = 0; i < STATUS_BITS; i++) begin
      @(negedge clk_ring);
      ring_capture = 1'b0;
      status_bits[i] = ring_out;
      ring_shift = 1'b1;
      ring_in = word[RING_BITS - STATUS_BITS + i];
    end
    @(negedge clk_ring);
    ring_shift = 1'b0;
    ring_in = 1'b0;
  endtask

  task automatic settle();
    repeat (24) @(posedge clk_ring);
  endtask

  // Without an open transfer the ring raises its request at the clk_ring edge after the one that
  // sampled ring_update, and the core loads at the third clk_core edge after that. Called right after
  // ring_access with an update, this returns between edge load + edges and the next one. A clk_core
  // edge at the same time as the request edge samples the old request, so the count starts 1 ps later.
  task automatic wait_after_load(input int edges);
    @(posedge clk_ring);
    #(0.001);
    repeat (LOAD_EDGES + edges) @(posedge clk_core);
    @(negedge clk_core);
  endtask

  task automatic load_bases(input bit second);
    for (int k = 0; k < STREAMS; k++) begin
      config_data_base[k] = second ? cfg2_mem[2 * k] : cfg_mem[2 * k];
      config_header_base[k] = second ? cfg2_mem[2 * k + 1] : cfg_mem[2 * k + 1];
    end
  endtask

  function automatic bit status_frame_done(input int k);
    return status_bits[18 * k];
  endfunction

  function automatic bit status_error(input int k);
    return status_bits[18 * k + 1];
  endfunction

  function automatic logic [15:0] status_tiles(input int k);
    return status_bits[18 * k + 2 +: 16];
  endfunction

  function automatic bit status_idle();
    return status_bits[54];
  endfunction

  task automatic check_status(input string when, input bit frame_done, input bit use_errors, input bit idle);
    for (int k = 0; k < STREAMS; k++) begin
      if (status_frame_done(k) != frame_done) begin
        error_found($sformatf("status %s: stream %0d frame_done %0d, expected %0d", when, k, status_frame_done(k), frame_done));
      end
      if (status_error(k) != (use_errors && expected_error[k])) begin
        error_found($sformatf("status %s: port %0d axi_error %0d, expected %0d", when, k, status_error(k),
                              use_errors && expected_error[k]));
      end
      if (status_tiles(k) != tiles_written[k][15:0]) begin
        error_found($sformatf("status %s: port %0d tile_count %0d, expected %0d", when, k, status_tiles(k), tiles_written[k][15:0]));
      end
    end
    if (status_idle() != idle) begin
      error_found($sformatf("status %s: idle %0d, expected %0d", when, status_idle(), idle));
    end
    if (status_bits[RING_BITS-1:STATUS_BITS] != '0) begin
      error_found($sformatf("status %s: bits above 54 are not zero", when));
    end
  endtask

  // vectors

  task automatic read_case();
    string prefix;
    prefix = {"tests/cases/", case_name};
    $readmemh({prefix, ".count.hex"}, count_mem);
    $readmemh({prefix, ".cfg.hex"}, cfg_mem);
    $readmemh({prefix, ".cfg2.hex"}, cfg2_mem);
    for (int k = 0; k < STREAMS; k++) begin
      stream_beats[k] = int'(count_mem[k]);
      if (stream_beats[k] > MAX_BEATS) begin
        error_found($sformatf("%s: stream %0d has %0d beats, the bench holds %0d", case_name, k, stream_beats[k], MAX_BEATS));
        stream_beats[k] = MAX_BEATS;
      end
      $readmemh($sformatf("%s.cmp%0d.hex", prefix, k), cmp_mem, k * MAX_BEATS);
    end
    for (int s = 0; s < SLICES; s++) begin
      slice_writes[s] = int'(count_mem[3 + s]);
      if (slice_writes[s] > MAX_WRITES) begin
        error_found($sformatf("%s: slice %0d has %0d writes, the bench holds %0d", case_name, s, slice_writes[s], MAX_WRITES));
        slice_writes[s] = MAX_WRITES;
      end
      $readmemh($sformatf("%s.axi%0d.hex", prefix, s), exp_mem, s * MAX_WRITES);
    end
  endtask

  // Raw tiles are made here, because a raw tile is coded as its rows and every header byte is c7.
  // Each pixel carries its raster position in its low bits, so all 64 pixels differ. Frame 0 starts
  // at a low line and frame 1 near the top of the tile range, and the base addresses have high low
  // bits, so the addresses carry above bit 27 and many header slots are used. Frame 2 has solid
  // tiles, whose pairs alternate between two lines of one slot, so every tile evicts the line of
  // the tile before it and each header write carries one byte.
  //
  // Stream 1 sends only even tiles in frame 2, so slice 3 gets the end-of-frame markers of frames 1
  // and 2 with no tile between them. The lines put the headers of frame 0 into slot 23 of slice 1
  // and two full lines into slots 28 and 29 of slice 5, those of frame 1 into slot 27 of slice 0,
  // and those of frame 2 into slot 7 of slice 0 and slot 10 of slice 4, slots that the case files
  // leave unused on those slices.
  task automatic make_raw_case();
    int first_line [STREAMS] = '{23, 14, 28};
    int second_line [STREAMS] = '{16379, 16378, 16374};
    int evict_slot [STREAMS] = '{7, 10, 10};
    int line;
    int beat;
    int write;
    logic [19:0] tile;
    logic [2047:0] pixels;
    logic [511:0] header_data;
    logic [63:0] header_strobe;
    logic [31:0] noise;
    for (int k = 0; k < STREAMS; k++) begin
      cfg_mem[2 * k] = 32'h0013_8000 + 32'h0001_0000 * k;
      cfg_mem[2 * k + 1] = 32'h008f_f800 + 32'h0000_0100 * k;
      cfg2_mem[2 * k] = cfg_mem[2 * k];
      cfg2_mem[2 * k + 1] = cfg_mem[2 * k + 1];
      stream_beats[k] = (2 * 128 + 64) * 4;
      for (int s = 2 * k; s < 2 * k + 2; s++) begin
        slice_writes[s] = 0;
      end
      beat = 0;
      for (int frame = 0; frame < 3; frame++) begin
        for (int i = 0; i < (frame < 2 ? 128 : 64); i++) begin
          if (frame < 2) begin
            tile = 20'(64 * (frame == 0 ? first_line[k] : second_line[k]) + i);
          end else if (k == 1) begin
            tile = 20'(64 * (evict_slot[k] + 32 * (i % 2)) + 2 * (i / 2));
          end else begin
            tile = 20'(64 * (evict_slot[k] + 32 * (i / 2 % 2)) + 2 * (i / 4) + i % 2);
          end
          noise = random_next(7);
          for (int j = 0; j < 64; j++) begin
            pixels[32 * j +: 32] = frame < 2 ? {noise[25:0], j[5:0]} : noise;
            noise = frame < 2 ? random_next(7) : noise;
          end
          for (int b = 0; b < 4; b++) begin
            cmp_mem[k * MAX_BEATS + beat] = {10'b0, i == (frame < 2 ? 127 : 63) && b == 3, 1'b0, tile, pixels[512 * b +: 512]};
            write = (2 * k + tile % 2) * MAX_WRITES + slice_writes[2 * k + tile % 2];
            if (frame < 2) begin
              exp_mem[write] = {8'h0, 40'(cfg_mem[2 * k]) * 40'd256 + 40'(tile) * 40'd256, b == 3 ? 16'h0103 : 16'h0003,
                                {64{1'b1}}, pixels[512 * b +: 512]};
              slice_writes[2 * k + tile % 2] = slice_writes[2 * k + tile % 2] + 1;
            end else if (b == 0) begin
              exp_mem[write] = {8'h0, 40'(cfg_mem[2 * k]) * 40'd256 + 40'(tile) * 40'd256, 16'h0100,
                                {32'h0, 32'hffff_ffff}, 480'h0, noise};
              slice_writes[2 * k + tile % 2] = slice_writes[2 * k + tile % 2] + 1;
            end
            beat = beat + 1;
          end
          if (frame == 2) begin
            line = tile / 64;
            header_data = '0;
            header_strobe = '0;
            header_data[8 * (tile % 64) +: 8] = 8'h40;
            header_strobe[tile % 64] = 1'b1;
            write = (2 * k + tile % 2) * MAX_WRITES + slice_writes[2 * k + tile % 2];
            exp_mem[write] = {8'h0, 40'(cfg_mem[2 * k + 1]) * 40'd256 + 40'(line) * 40'd64, 16'h0300, header_strobe, header_data};
            slice_writes[2 * k + tile % 2] = slice_writes[2 * k + tile % 2] + 1;
          end else if (tile % 64 >= 62) begin
            line = tile / 64;
            header_data = '0;
            header_strobe = '0;
            for (int h = 0; h < 32; h++) begin
              header_data[8 * (2 * h + tile % 2) +: 8] = 8'hc7;
              header_strobe[2 * h + tile % 2] = 1'b1;
            end
            write = (2 * k + tile % 2) * MAX_WRITES + slice_writes[2 * k + tile % 2];
            exp_mem[write] = {8'h0, 40'(cfg_mem[2 * k + 1]) * 40'd256 + 40'(line) * 40'd64, 16'h0300, header_strobe, header_data};
            slice_writes[2 * k + tile % 2] = slice_writes[2 * k + tile % 2] + 1;
          end
        end
      end
    end
  endtask

  // A frame of raw tiles first to first + count - 1 appended to stream k, with its writes at the bases
  // of the ring configuration. The tiles lie in one header line and arrive in order, so each slice
  // writes that line once, at the end of the frame. The streams take the new beats at once.
  task automatic add_raw_frame(input int k, input int first, input int count);
    logic [19:0] tile;
    logic [2047:0] pixels;
    logic [31:0] noise;
    logic [511:0] header_data [2];
    logic [63:0] header_strobe [2];
    int parity;
    int write;
    if (stream_beats[k] + 4 * count > MAX_BEATS || slice_writes[2 * k] + 4 * count + 1 > MAX_WRITES
        || slice_writes[2 * k + 1] + 4 * count + 1 > MAX_WRITES || first / 64 != (first + count - 1) / 64) begin
      error_found($sformatf("stream %0d: no room for a raw frame of %0d tiles from tile %0d", k, count, first));
      return;
    end
    for (int p = 0; p < 2; p++) begin
      header_data[p] = '0;
      header_strobe[p] = '0;
    end
    for (int i = 0; i < count; i++) begin
      tile = 20'(first + i);
      parity = int'(tile[0]);
      for (int j = 0; j < 64; j++) begin
        noise = random_next(7);
        pixels[32 * j +: 32] = {noise[25:0], j[5:0]};
      end
      for (int b = 0; b < 4; b++) begin
        write = (2 * k + parity) * MAX_WRITES + slice_writes[2 * k + parity];
        exp_mem[write] = {8'h0, 40'(config_data_base[k]) * 40'd256 + 40'(tile) * 40'd256, b == 3 ? 16'h0103 : 16'h0003,
                          {64{1'b1}}, pixels[512 * b +: 512]};
        slice_writes[2 * k + parity] = slice_writes[2 * k + parity] + 1;
        cmp_mem[k * MAX_BEATS + stream_beats[k] + 4 * i + b] = {10'b0, i == count - 1 && b == 3, 1'b0, tile, pixels[512 * b +: 512]};
      end
      header_data[parity][8 * (tile % 64) +: 8] = 8'hc7;
      header_strobe[parity][tile % 64] = 1'b1;
    end
    for (int p = 0; p < 2; p++) begin
      if (header_strobe[p] != '0) begin
        write = (2 * k + p) * MAX_WRITES + slice_writes[2 * k + p];
        exp_mem[write] = {8'h0, 40'(config_header_base[k]) * 40'd256 + 40'(first / 64) * 40'd64, 16'h0300,
                          header_strobe[p], header_data[p]};
        slice_writes[2 * k + p] = slice_writes[2 * k + p] + 1;
      end
    end
    stream_beats[k] = stream_beats[k] + 4 * count;
    study_case();
  endtask

  // bases of the ring updates that frames 2 and 3 of base_update must use
  function automatic logic [31:0] late_base(input int frame, input int field);
    return cfg2_mem[field] ^ (frame == 2 ? 32'h0040_0000 : 32'h0080_0000);
  endfunction

  // With +bases_at_port frame 3 is expected at the bases current when the port took its first beat,
  // which is not the rule, so that run must fail.
  function automatic logic [31:0] expected_base(input int frame, input int field);
    return late_base(bases_at_port ? 2 : frame, field);
  endfunction

  // Frames 2 and 3 of every stream are the single tile of frame 0 of stream 2, whose writes are a tile
  // burst and a header line of one byte. Their expected writes are those of that tile with the late
  // bases in place of the ones of frame 0 of stream 2.
  task automatic add_single_tile_frames();
    int parity;
    int first;
    int length;
    int header;
    logic [639:0] entry;
    logic [39:0] shift;
    if (!cmp_mem[2 * MAX_BEATS + 3][533]) begin
      error_found($sformatf("%s: frame 0 of stream 2 is not a single tile", case_name));
      return;
    end
    parity = int'(cmp_mem[2 * MAX_BEATS][512]);
    first = 0;
    while (first < slice_writes[4 + parity] && exp_mem[(4 + parity) * MAX_WRITES + first][585]) begin
      first = first + 1;
    end
    header = 0;
    while (header < slice_writes[4 + parity] && !exp_mem[(4 + parity) * MAX_WRITES + header][585]) begin
      header = header + 1;
    end
    length = int'(exp_mem[(4 + parity) * MAX_WRITES + first][583:576]) + 1;
    for (int k = 0; k < STREAMS; k++) begin
      for (int frame = 2; frame < 4; frame++) begin
        for (int b = 0; b < 4; b++) begin
          cmp_mem[k * MAX_BEATS + stream_beats[k]] = cmp_mem[2 * MAX_BEATS + b];
          stream_beats[k] = stream_beats[k] + 1;
        end
        for (int w = 0; w <= length; w++) begin
          entry = exp_mem[(4 + parity) * MAX_WRITES + (w < length ? first + w : header)];
          if (w < length) begin
            shift = 40'(expected_base(frame, 2 * k)) * 40'd256 - 40'(cfg_mem[4]) * 40'd256;
          end else begin
            shift = 40'(expected_base(frame, 2 * k + 1)) * 40'd256 - 40'(cfg_mem[5]) * 40'd256;
          end
          entry[631:592] = entry[631:592] + shift;
          exp_mem[(2 * k + parity) * MAX_WRITES + slice_writes[2 * k + parity]] = entry;
          slice_writes[2 * k + parity] = slice_writes[2 * k + parity] + 1;
        end
      end
    end
  endtask

  task automatic study_case();
    int start;
    int length;
    logic [639:0] entry;
    logic [31:0] control;
    logic [19:0] tile;
    for (int k = 0; k < STREAMS; k++) begin
      stream_frames[k] = 0;
      for (int i = 0; i < stream_beats[k]; i++) begin
        control = cmp_mem[k * MAX_BEATS + i][543:512];
        if (i % 4 == 0) begin
          tile = control[19:0];
        end else if (control[19:0] != tile) begin
          error_found($sformatf("%s: stream %0d beat %0d changes the tile index within a tile", case_name, k, i));
        end
        if (control[21] && i % 4 != 3) begin
          error_found($sformatf("%s: stream %0d beat %0d ends a frame inside a tile", case_name, k, i));
        end
        if (control[21] && stream_frames[k] < MAX_FRAMES) begin
          frame_end[k][stream_frames[k]] = i + 1;
          stream_frames[k] = stream_frames[k] + 1;
        end
      end
      if (stream_beats[k] == 0 || stream_beats[k] % 4 != 0 || stream_frames[k] == 0
          || frame_end[k][stream_frames[k] - 1] != stream_beats[k]) begin
        error_found($sformatf("%s: stream %0d must be whole tiles and end with an end of frame", case_name, k));
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      tile_bursts[s] = 0;
      header_bursts[s] = 0;
      start = 0;
      while (start < slice_writes[s]) begin
        entry = exp_mem[s * MAX_WRITES + start];
        length = int'(entry[583:576]) + 1;
        if (entry[585]) begin
          header_start[s][header_bursts[s]] = start;
          header_bursts[s] = header_bursts[s] + 1;
        end else begin
          tile_start[s][tile_bursts[s]] = start;
          tile_bursts[s] = tile_bursts[s] + 1;
        end
        for (int b = 0; b < length; b++) begin
          if (start + b >= slice_writes[s] || exp_mem[s * MAX_WRITES + start + b][584] != (b == length - 1)) begin
            error_found($sformatf("%s: slice %0d write %0d has a broken burst", case_name, s, start));
          end
        end
        start = start + length;
      end
    end
  endtask

  // sequencing helpers

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #(23.3);
    rst_ring_n = 1'b1;
    #(4.9);
    rst_core_n = 1'b1;
    xcheck_on = 1'b1;
    repeat (8) @(posedge clk_ring);
  endtask

  // Two updates: the first opens the clamps and enables the codec with the slices still in reset,
  // so no stream may take a beat yet, and the second releases the slices. The streams offer beats
  // from reset on, so early acceptance shows.
  task automatic bring_up();
    for (int k = 0; k < STREAMS; k++) begin
      config_enable[k] = !stream_blocked[k];
    end
    load_bases(1'b0);
    config_codec = 1'b1;
    config_clamp = 1'b0;
    config_slice_reset = 1'b1;
    ring_access(1'b1, 1'b1);
    for (int k = 0; k < STREAMS; k++) begin
      if (status_frame_done(k) || status_error(k) || status_tiles(k) != 16'd0) begin
        error_found($sformatf("status after reset: stream %0d is not clear", k));
      end
    end
    settle();
    clamp_open = 1'b1;
    config_slice_reset = 1'b0;
    ring_access(1'b1, 1'b1);
    accept_from = update_cycle + 1 + CLEAR_CYCLES;
    settle();
  endtask

  function automatic bit all_written();
    for (int k = 0; k < STREAMS; k++) begin
      if (beat_next[k] < stream_beats[k] || aw_count[k] != 0 || b_count[k] != 0 || bvalid[k]) begin
        return 1'b0;
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      if (tile_next[s] < tile_bursts[s] || header_next[s] < header_bursts[s]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_written(input int limit);
    int waited;
    waited = 0;
    while (!all_written() && waited < limit) begin
      @(posedge clk_core);
      waited = waited + 1;
    end
    if (!all_written()) begin
      error_found($sformatf("time-out after %0d cycles waiting for the writes", limit));
      for (int k = 0; k < STREAMS; k++) begin
        $display("  stream %0d: beats %0d of %0d accepted, %0d AW open, %0d responses due", k, beat_next[k], stream_beats[k],
                 aw_count[k], b_count[k]);
      end
      for (int s = 0; s < SLICES; s++) begin
        $display("  slice %0d: tile writes %0d of %0d, header writes %0d of %0d", s, tile_next[s], tile_bursts[s],
                 header_next[s], header_bursts[s]);
      end
    end
  endtask

  task automatic wait_beats(input int k, input int beats);
    int waited;
    waited = 0;
    while (beat_next[k] < beats && waited < 40000) begin
      @(posedge clk_core);
      waited = waited + 1;
    end
    if (beat_next[k] < beats) begin
      error_found($sformatf("stream %0d stopped at beat %0d before beat %0d", k, beat_next[k], beats));
    end
  endtask

  // hold at the middle tile of the frame, or in the middle of a frame of one tile
  task automatic hold_mid_frame(input int frame);
    int first;
    for (int k = 0; k < STREAMS; k++) begin
      first = frame == 0 ? 0 : frame_end[k][frame - 1];
      hold_at[k] = first + ((frame_end[k][frame] - first) / 8) * 4;
      if (hold_at[k] == first) begin
        hold_at[k] = first + 2;
      end
    end
  endtask

  // A ring update of the bases while every stream stands inside the given frame.
  task automatic update_mid_frame(input int frame, input bit second);
    for (int k = 0; k < STREAMS; k++) begin
      wait_beats(k, hold_at[k]);
    end
    load_bases(second);
    ring_access(1'b1, 1'b1);
    for (int k = 0; k < STREAMS; k++) begin
      if (beat_next[k] <= (frame == 0 ? 0 : frame_end[k][frame - 1]) || beat_next[k] >= frame_end[k][frame]) begin
        error_found($sformatf("stream %0d was not inside frame %0d at the update (beat %0d)", k, frame, beat_next[k]));
      end
    end
    settle();
  endtask

  task automatic report_interval(input string figure, input bit output_side, input int frames);
    real sum;
    int windows;
    int first;
    int count;
    int low;
    int high;
    sum = 0.0;
    windows = 0;
    for (int s = 0; s < SLICES; s++) begin
      first = 0;
      while (first < tiles_seen[s] && first < MAX_BURSTS) begin
        count = 0;
        while (first + count < tiles_seen[s] && first + count < MAX_BURSTS
               && tile_frame[s][first + count] == tile_frame[s][first]) begin
          count = count + 1;
        end
        low = first + count / 4;
        high = first + (3 * count) / 4;
        if (high - low >= 8 && tile_frame[s][first] < frames) begin
          if (output_side) begin
            sum = sum + $itor(out_time[s][high] - out_time[s][low]) / $itor(high - low);
          end else begin
            sum = sum + $itor(tile_time[s][high] - tile_time[s][low]) / $itor(high - low);
          end
          windows = windows + 1;
        end
        first = first + count;
      end
    end
    if (windows == 0) begin
      error_found("no frame was long enough to measure the tile interval");
    end else if (output_side) begin
      $display("tile interval at the AXI ports %0.3f cycles (middle half of each frame, %0d windows)", sum / windows, windows);
      for (int k = 0; k < STREAMS; k++) begin
        $display("port %0d: W channel busy in %0.1f%% of the cycles from its first beat to its last", k,
                 100.0 * $itor(w_beats[k]) / $itor(w_final[k] - w_first[k] + 1));
      end
    end else begin
      $display("FIGURE %s %0.3f", figure, sum / windows);
    end
  endtask

  // Raw tiles at the AXI ports are limited by W. A line period of a port moves 64 tiles of four beats
  // and one header write of each slice, with no idle cycle between writes. The traffic is periodic
  // then, so a window of one line period gives the exact rate.
  task automatic report_raw_port_rate();
    real sum;
    int windows;
    int first;
    int count;
    int span;
    sum = 0.0;
    windows = 0;
    for (int k = 0; k < STREAMS; k++) begin
      first = 0;
      for (int frame = 0; frame < stream_frames[k]; frame++) begin
        count = (frame_end[k][frame] - (frame == 0 ? 0 : frame_end[k][frame - 1])) / 4;
        if (count / 4 + RAW_LINE_TILES <= 3 * count / 4 && first + 3 * count / 4 < tiles_written[k]) begin
          span = port_time[k][first + count / 4 + RAW_LINE_TILES] - port_time[k][first + count / 4];
          $display("port %0d frame %0d: %0d raw tiles in %0d cycles at the AXI port", k, frame, RAW_LINE_TILES, span);
          if (span > RAW_LINE_CYCLES) begin
            error_found($sformatf("port %0d frame %0d: %0d raw tiles took %0d cycles on W, at most %0d", k, frame,
                                  RAW_LINE_TILES, span, RAW_LINE_CYCLES));
          end
          sum = sum + 2.0 * $itor(span) / $itor(RAW_LINE_TILES);
          windows = windows + 1;
        end
        first = first + count;
      end
    end
    if (windows == 0) begin
      error_found("no frame was long enough to measure the raw tile rate at the AXI ports");
    end else begin
      $display("raw tiles at the AXI ports are limited by W, so this is not the rate of the tile_interval_cycles goal");
      $display("FIGURE raw_axi_tile_interval_cycles %0.3f", sum / windows);
    end
  endtask

  task automatic finish_run(input bit use_errors);
    wait_written(60000);
    repeat (200) @(posedge clk_core);
    settle();
    ring_access(1'b1, 1'b0);
    check_status("after the run", 1'b1, use_errors, 1'b1);
    settle();
    ring_access(1'b1, 1'b0);
    check_status("at the second capture", 1'b0, 1'b0, 1'b1);
  endtask

  // tests

  task automatic run_plain();
    finish_run(1'b1);
  endtask

  // Stream 2 starts disabled and is enabled by a later update, whose capture reports the SLVERR
  // of port 1. The DECERR of port 2 comes after it and is reported at the end.
  task automatic run_axi_error();
    repeat (1500) @(posedge clk_core);
    if (beat_next[2] != 0 || beat_next[0] == 0) begin
      error_found($sformatf("stream 2 took %0d beats while disabled, stream 0 %0d", beat_next[2], beat_next[0]));
    end
    if (bursts_done[1] <= error_burst[1]) begin
      error_found("port 1 has not reached its error response before the capture");
    end
    config_enable[2] = 1'b1;
    unblock_at_update = 1'b1;
    ring_access(1'b1, 1'b1);
    for (int k = 0; k < STREAMS; k++) begin
      if (status_error(k) != (k == 1)) begin
        error_found($sformatf("status at the middle capture: port %0d axi_error %0d, expected %0d", k, status_error(k), k == 1));
      end
    end
    expected_error[1] = 1'b0;
    expected_error[2] = 1'b1;
    settle();
    finish_run(1'b1);
  endtask

  task automatic run_two_bases();
    update_mid_frame(0, 1'b1);
    for (int k = 0; k < STREAMS; k++) begin
      hold_at[k] = -1;
    end
    finish_run(1'b0);
  endtask

  // With responses 560 to 640 cycles late, the slices of streams 0 and 1 in the mix case make their
  // writes faster than they are answered, so each must reach 63 outstanding writes and wait there.
  // Stream 2 has too few tiles in a frame to get there.
  task automatic check_outstanding_limit();
    for (int s = 0; s < 4; s++) begin
      $display("slice %0d: at most %0d writes outstanding", s, outstanding_peak[s]);
      if (outstanding_peak[s] != 63) begin
        error_found($sformatf("slice %0d never had 63 writes outstanding (at most %0d), the limit is 63", s, outstanding_peak[s]));
      end
    end
  endtask

  // The second update comes inside frame 1 with other bases, which no write of frame 1 may use and
  // frame 2 must use.
  //
  // Frame 3 then meets its pair still held by frame 1: the responses of each port are withheld from
  // the last beat of frame 1 on, so its first beat is taken at the port and waits in the input stage.
  // The third update comes in that wait. The pair is loaded when the first beat leaves the input stage,
  // so frame 3 must use the bases of the third update, not those current when the port took the beat.
  task automatic run_base_update();
    bit withheld [STREAMS];
    int waited;
    bit waiting;
    update_mid_frame(0, 1'b1);
    hold_mid_frame(1);
    for (int k = 0; k < STREAMS; k++) begin
      wait_beats(k, hold_at[k]);
      config_data_base[k] = late_base(2, 2 * k);
      config_header_base[k] = late_base(2, 2 * k + 1);
    end
    ring_access(1'b1, 1'b1);
    for (int k = 0; k < STREAMS; k++) begin
      if (beat_next[k] <= frame_end[k][0] || beat_next[k] >= frame_end[k][1]) begin
        error_found($sformatf("stream %0d was not inside frame 1 at the update (beat %0d)", k, beat_next[k]));
      end
    end
    settle();
    for (int k = 0; k < STREAMS; k++) begin
      hold_at[k] = -1;
      withheld[k] = 1'b0;
    end

    // frame 3's first beat taken and waiting
    waited = 0;
    waiting = 1'b0;
    while (!waiting && waited < 20000) begin
      @(negedge clk_core);
      waited = waited + 1;
      waiting = 1'b1;
      for (int k = 0; k < STREAMS; k++) begin
        if (!withheld[k] && beat_next[k] >= frame_end[k][1]) begin
          b_withheld[k][0] = 1'b1;
          b_withheld[k][1] = 1'b1;
          withheld[k] = 1'b1;
        end
        if (beat_next[k] <= frame_end[k][2]) begin
          waiting = 1'b0;
        end
      end
    end
    repeat (200) @(posedge clk_core);
    for (int k = 0; k < STREAMS; k++) begin
      $display("stream %0d: %0d beats of frame 3 taken, %0d writes outstanding while frame 1 waits for its responses", k,
               beat_next[k] - frame_end[k][2], outstanding[2 * k] + outstanding[2 * k + 1]);
      if (beat_next[k] <= frame_end[k][2] || outstanding[2 * k] + outstanding[2 * k + 1] == 0) begin
        error_found($sformatf("stream %0d: frame 3 does not wait for the pair of frame 1", k));
      end
      config_data_base[k] = late_base(3, 2 * k);
      config_header_base[k] = late_base(3, 2 * k + 1);
    end
    ring_access(1'b1, 1'b1);
    settle();
    for (int k = 0; k < STREAMS; k++) begin
      b_withheld[k][0] = 1'b0;
      b_withheld[k][1] = 1'b0;
    end
    finish_run(1'b0);
  endtask

  // The update strobe resends the configuration, and the ring reset meets its open transfer, which
  // must leave the core with the whole word. Every ring input toggles while the ring is in reset.
  task automatic run_ring_reset();
    int accepted_before [STREAMS];
    wait_beats(0, frame_end[0][0] / 4);
    @(negedge clk_ring);
    ring_update = 1'b1;
    @(posedge clk_ring);
    #(0.31);
    rst_ring_n = 1'b0;
    for (int k = 0; k < STREAMS; k++) begin
      accepted_before[k] = accepted[k];
    end
    @(negedge clk_ring);
    ring_update = 1'b0;

    // the first edge after the fall is still out of reset; the next three with the pin low and the
    // three after it rises are in reset
    @(posedge clk_ring);
    for (int i = 0; i < 6; i++) begin
      @(negedge clk_ring);
      ring_in = random_next(7) % 2 == 1;
      ring_shift = 1'b1;
      ring_capture = i % 2 == 1;
      ring_update = 1'b1;
      if (i == 2) begin
        @(posedge clk_ring);
        #(1.13);
        rst_ring_n = 1'b1;
      end
    end

    // the first shift is sampled at the fourth edge after the pin rises, and sr still holds its defaults
    load_bases(1'b1);
    ring_access(1'b0, 1'b1);
    if (status_bits != RING_DEFAULTS) begin
      error_found($sformatf("sr after the ring reset reads %h, expected the defaults %h", status_bits, RING_DEFAULTS));
    end
    for (int k = 0; k < 2; k++) begin
      if (accepted[k] == accepted_before[k]) begin
        error_found($sformatf("stream %0d stopped during the ring reset", k));
      end
    end
    settle();

    // a shift in the capture edge is lost, so the bits above the status stay zero
    shift_with_capture = 1'b1;
    ring_access(1'b1, 1'b0);
    shift_with_capture = 1'b0;
    if (status_bits[RING_BITS-1:STATUS_BITS] != '0 || status_error(0) || status_error(1) || status_error(2)) begin
      error_found("a capture with ring_shift high did not load the status");
    end
    for (int k = 0; k < STREAMS; k++) begin
      hold_at[k] = -1;
    end
    finish_run(1'b0);
  endtask

  // A core reset pulse. The core leaves reset at the third edge after the pin rises and the slices
  // one edge later, and the header clear follows, so no beat may be taken before that. The beat
  // offered in the first cycle after the reset ends must wait.
  task automatic core_reset_pulse(input real low_ns);
    #(0.29);
    rst_core_n = 1'b0;
    accept_from = NEVER;
    #(low_ns);
    rst_core_n = 1'b1;
    accept_from = cycle + EXIT_EDGES + 1 + CLEAR_CYCLES;
    repeat (EXIT_EDGES + 1) @(posedge clk_core);
    for (int k = 0; k < STREAMS; k++) begin
      if (!cmp_valid[k] || beat_next[k] != 0) begin
        error_found($sformatf("stream %0d: no first beat waits in the first cycle after the core reset", k));
      end
    end
  endtask

  // A core reset pulse of 4.1 ns met by a ring update. The update strobe is sampled at a clk_ring edge
  // 10 ns after the ring edge this task starts on, and the pin rises offset_ns from that edge, so a
  // negative offset leaves the request of the update to reach the core in its first cycles out of reset.
  // The word is the one the core already holds, so every transfer must leave the same configuration.
  task automatic core_reset_with_update(input real offset_ns);
    @(posedge clk_ring);
    fork
      begin
        #(7.5);
        ring_update = 1'b1;
        #(5.0);
        ring_update = 1'b0;
      end
      begin
        #(5.9 + offset_ns);
        rst_core_n = 1'b0;
        accept_from = NEVER;
        #(4.1);
        rst_core_n = 1'b1;
        accept_from = cycle + EXIT_EDGES + 1 + CLEAR_CYCLES;
        repeat (EXIT_EDGES + 1) @(posedge clk_core);
        for (int k = 0; k < STREAMS; k++) begin
          if (!cmp_valid[k] || beat_next[k] != 0) begin
            error_found($sformatf("stream %0d: no first beat waits in the first cycle after the core reset", k));
          end
        end
      end
    join
  endtask

  // the reload must arrive within 24 clk_ring cycles, and the header clear follows
  task automatic wait_resumed();
    int latest;
    latest = cycle + int'(24.0 * ring_period / core_period) + CLEAR_CYCLES + 20;
    while (cycle < latest && (beat_next[0] == 0 || beat_next[1] == 0 || beat_next[2] == 0)) begin
      @(posedge clk_core);
    end
    for (int k = 0; k < STREAMS; k++) begin
      if (beat_next[k] == 0) begin
        error_found($sformatf("stream %0d took no beat by cycle %0d, the reload or the header clear is late", k, latest));
      end
    end
  endtask

  // The second pulse comes while the core sends its first status snapshot after the first one. The
  // pulses after it step the reset's end from 5 ns before to 3 ns after the sampled update strobe, at
  // gaps that leave each one at a different point of the transfer and the header clear. The last
  // pulse with an update comes once the traffic runs again.
  task automatic run_core_reset();
    wait_beats(0, stream_beats[0] / 4);
    @(posedge clk_core);
    core_reset_pulse(12.7);
    repeat (2) @(posedge clk_core);
    core_reset_pulse(4.1);
    repeat (300) @(posedge clk_core);
    ring_access(1'b0, 1'b0);
    for (int step = 0; step <= 16; step++) begin
      core_reset_with_update(-5.0 + 0.5 * step);
      repeat (30 + 11 * step) @(posedge clk_core);
    end
    wait_resumed();
    wait_beats(0, stream_beats[0] / 8);
    core_reset_with_update(-1.5);
    wait_resumed();
    finish_run(1'b1);
  endtask

  // Full rate on every stream while one slice of each pair stops taking beats in the middle of
  // frame 0. Its write responses are withheld, so it reaches 63 outstanding writes, its output
  // stops and its in_ready falls. The stream must then stand still until the responses return,
  // and every tile must still be written once, in order.
  task automatic run_ready_drop();
    int held_slice [STREAMS];
    int stalled [STREAMS];
    int longest [STREAMS];
    int waited;
    bit done;
    held_slice[0] = 1;
    held_slice[1] = 2;
    held_slice[2] = 5;
    for (int k = 0; k < STREAMS; k++) begin
      b_withheld[k][held_slice[k] % 2] = 1'b1;
      stalled[k] = 0;
      longest[k] = 0;
    end

    // withheld until every stream has stood still for DROP_CYCLES cycles
    waited = 0;
    done = 1'b0;
    while (!done && waited < 20000) begin
      @(posedge clk_core);
      waited = waited + 1;
      done = 1'b1;
      for (int k = 0; k < STREAMS; k++) begin
        stalled[k] = (cmp_valid[k] && !cmp_ready[k]) ? stalled[k] + 1 : 0;
        if (stalled[k] > longest[k]) begin
          longest[k] = stalled[k];
          if (longest[k] == DROP_CYCLES) begin
            $display("stream %0d stood still at beat %0d of frame 0 (%0d beats), slice %0d at %0d writes outstanding",
                     k, beat_next[k], frame_end[k][0], held_slice[k], outstanding[held_slice[k]]);
            if (beat_next[k] < 8 || beat_next[k] >= frame_end[k][0]) begin
              error_found($sformatf("stream %0d stood still outside the middle of frame 0", k));
            end
          end
        end
        if (longest[k] < DROP_CYCLES) begin
          done = 1'b0;
        end
      end
    end
    for (int k = 0; k < STREAMS; k++) begin
      if (longest[k] < DROP_CYCLES) begin
        error_found($sformatf("stream %0d never stood still for %0d cycles with slice %0d withheld", k, DROP_CYCLES,
                              held_slice[k]));
      end
      if (outstanding_peak[held_slice[k]] != 63) begin
        error_found($sformatf("slice %0d reached %0d writes outstanding while withheld, not 63", held_slice[k],
                              outstanding_peak[held_slice[k]]));
      end
      b_withheld[k][0] = 1'b0;
      b_withheld[k][1] = 1'b0;
    end
    finish_run(1'b1);
  endtask

  // The codec-off entry and exit order of the interface: codec off, idle, clamps, slice reset,
  // rail off and on, slice reset held, clamps open, slice reset released, codec on.
  task automatic run_power_cycle();
    int polls;
    int line_start;
    int before_load;

    // Stream 0 first stops after the first tile of its second header line, which leaves slice 0
    // with an open line and, with tiles in order, slice 1 with none. The codec is not idle then.
    line_start = 1;
    while (line_start < frame_end[0][0] / 4
           && cmp_mem[4 * line_start][512 +: 6] != 6'd0) begin
      line_start = line_start + 1;
    end
    if (line_start == frame_end[0][0] / 4) begin
      error_found("frame 0 of stream 0 has no second header line");
    end
    hold_at[0] = 4 * line_start + 4;

    // Stream 1 is disabled while it takes a beat in every cycle. The two transfers after the load are
    // still taken, and none from the third edge on, until it is enabled again. Its tiles then continue.
    config_enable[1] = 1'b0;
    ring_access(1'b0, 1'b0);
    hold_at[1] = frame_end[1][0];
    wait_beats(1, 4 * 24);
    ring_access_update();
    wait_after_load(0);
    before_load = beat_next[1];
    @(posedge clk_core);
    @(posedge clk_core);
    @(negedge clk_core);
    stream_blocked[1] = 1'b1;
    $display("stream 1 disabled at beat %0d: %0d transfers at the two edges after the load", beat_next[1],
             beat_next[1] - before_load);
    if (beat_next[1] - before_load != REFUSE_EDGES - 1) begin
      error_found($sformatf("stream 1 took %0d beats at the two edges after the load of its disable, expected %0d",
                            beat_next[1] - before_load, REFUSE_EDGES - 1));
    end
    repeat (100) @(posedge clk_core);
    if (!cmp_valid[1]) begin
      error_found("stream 1 offers no beat while disabled, so the refusal is not tested");
    end
    config_enable[1] = 1'b1;
    unblock_at_update = 1'b1;
    ring_access(1'b0, 1'b1);
    settle();
    for (int k = 0; k < STREAMS; k++) begin
      wait_beats(k, hold_at[k]);
    end
    repeat (400) @(posedge clk_core);
    ring_access(1'b1, 1'b0);
    if (status_idle()) begin
      error_found("the codec reports idle while slice 0 holds an open header line");
    end
    hold_at[0] = frame_end[0][0];

    for (int k = 0; k < STREAMS; k++) begin
      wait_beats(k, hold_at[k]);
    end
    repeat (100) @(posedge clk_core);

    // The next frame is offered from the third edge after the load of the codec disable, the first
    // one at which a stream refuses a beat.
    config_codec = 1'b0;
    ring_access(1'b1, 1'b1);
    wait_after_load(REFUSE_EDGES - 2);
    for (int k = 0; k < STREAMS; k++) begin
      hold_at[k] = -1;
    end
    @(posedge clk_core);
    @(negedge clk_core);
    accept_forbidden = 1'b1;
    settle();
    for (int k = 0; k < STREAMS; k++) begin
      if (!cmp_valid[k] || beat_next[k] != frame_end[k][0]) begin
        error_found($sformatf("stream %0d: beat %0d, no beat of frame 1 offered to the disabled codec", k, beat_next[k]));
      end
    end
    polls = 0;
    ring_access(1'b1, 1'b0);
    while (!status_idle() && polls < 20) begin
      ring_access(1'b1, 1'b0);
      polls = polls + 1;
    end
    if (!status_idle()) begin
      error_found("the codec did not report idle after it was disabled");
    end
    axi_quiet = 1'b1;
    config_clamp = 1'b1;
    ring_access(1'b1, 1'b1);
    settle();
    clamp_open = 1'b0;
    config_slice_reset = 1'b1;
    ring_access(1'b1, 1'b1);
    settle();

    rail_off = 1'b1;
    repeat (400) @(posedge clk_core);
    rail_off = 1'b0;
    repeat (32) @(posedge clk_core);

    config_clamp = 1'b0;
    ring_access(1'b1, 1'b1);
    settle();
    clamp_open = 1'b1;
    config_slice_reset = 1'b0;
    ring_access(1'b1, 1'b1);
    accept_from = update_cycle + 1 + CLEAR_CYCLES;
    settle();
    config_codec = 1'b1;
    open_at_update = 1'b1;
    ring_access(1'b1, 1'b1);
    settle();
    finish_run(1'b1);
  endtask

  // Codec-off entry with the end of a frame still in the top. Every stream sends 40 raw tiles while the
  // slaves take W in 3% of cycles, so the slices back up and the input stages fill. The disable
  // (codec_enable 0, or every stream's enable 0) is shifted in during the frame and updated at the
  // first clk_ring edge after the last beat of every stream. Each port's wready is held low from its
  // stream's last beat until the core has loaded the update, so that the end of every frame, on stream
  // 2 in its leg buffer too, is still in the top when the disable arrives. The pins do not show the
  // input stage, so the check here is only that the last tile is not yet written. What the top has
  // taken must still be coded, written and answered, every frame must end, and the captures from 17
  // clk_ring edges after the update on must reach idle 1.
  task automatic run_disable_in_frame(input bit by_codec);
    string what;
    int last [STREAMS];
    int written [STREAMS];
    bit done [STREAMS];
    int delay_min;
    int delay_max;
    int waited;
    int update_edge;
    int polls;
    bit ended;
    what = by_codec ? "codec_enable 0" : "every stream enable 0";
    delay_min = b_delay_min;
    delay_max = b_delay_max;

    // events of earlier frames read out
    settle();
    read_status(0);

    // slow W, responses at once
    w_stall = 97;
    b_delay_min = 0;
    b_delay_max = 0;
    for (int k = 0; k < STREAMS; k++) begin
      add_raw_frame(k, 0, 40);
      last[k] = stream_beats[k];
    end

    // disable shifted in without an update
    if (by_codec) begin
      config_codec = 1'b0;
    end else begin
      for (int k = 0; k < STREAMS; k++) begin
        config_enable[k] = 1'b0;
      end
    end
    ring_access(1'b0, 1'b0);
    for (int k = 0; k < STREAMS; k++) begin
      if (beat_next[k] >= last[k]) begin
        error_found($sformatf("stream %0d ended its frame before the shift of %s ended", k, what));
      end
    end

    // update at the first clk_ring edge after the last beat of every stream
    waited = 0;
    ended = 1'b0;
    while (!ended && waited < 40000) begin
      @(negedge clk_core);
      waited = waited + 1;
      ended = 1'b1;
      for (int k = 0; k < STREAMS; k++) begin
        if (beat_next[k] >= last[k]) begin
          w_closed[k] = 1'b1;
        end else begin
          ended = 1'b0;
        end
      end
    end
    if (!ended) begin
      error_found($sformatf("the frame before %s did not reach its last beat", what));
    end
    ring_update_now(update_edge);
    wait_after_load(0);
    for (int k = 0; k < STREAMS; k++) begin
      written[k] = tiles_written[k] - (tile_bursts[2 * k] + tile_bursts[2 * k + 1] - 40);
      $display("%s: port %0d has written %0d of the frame's 40 tiles at the load", what, k, written[k]);
      if (written[k] >= 40) begin
        error_found($sformatf("port %0d wrote the whole frame before %s reached the core", k, what));
      end
      w_closed[k] = 1'b0;
    end
    w_stall = 0;

    // captures until idle
    read_status(update_edge + 17);
    polls = 1;
    for (int k = 0; k < STREAMS; k++) begin
      done[k] = status_frame_done(k);
    end
    while (!status_idle() && polls < 12) begin
      read_status(0);
      polls = polls + 1;
      for (int k = 0; k < STREAMS; k++) begin
        done[k] = done[k] | status_frame_done(k);
      end
    end
    for (int k = 0; k < STREAMS; k++) begin
      if (!done[k]) begin
        error_found($sformatf("stream %0d: no frame_done in %0d captures after %s, tile writes %0d of %0d, header writes %0d of %0d",
                              k, polls, what, tile_next[2 * k] + tile_next[2 * k + 1], tile_bursts[2 * k] + tile_bursts[2 * k + 1],
                              header_next[2 * k] + header_next[2 * k + 1], header_bursts[2 * k] + header_bursts[2 * k + 1]));
      end
    end
    if (!status_idle()) begin
      error_found($sformatf("%0d captures after %s with the frame's last beats in the top, none reads idle 1", polls, what));
    end else begin
      $display("%s: idle at capture %0d", what, polls);
      if (!all_written()) begin
        error_found($sformatf("idle reads 1 after %s with writes outstanding", what));
      end
      for (int k = 0; k < STREAMS; k++) begin
        if (status_tiles(k) != tiles_written[k][15:0]) begin
          error_found($sformatf("port %0d: tile_count %0d at idle after %s, expected %0d", k, status_tiles(k), what,
                                tiles_written[k][15:0]));
        end
      end
    end

    // enabled again
    if (by_codec) begin
      config_codec = 1'b1;
    end else begin
      for (int k = 0; k < STREAMS; k++) begin
        config_enable[k] = 1'b1;
      end
    end
    ring_access(1'b1, 1'b1);
    settle();
    wait_written(20000);
    b_delay_min = delay_min;
    b_delay_max = delay_max;
  endtask

  // A disable with half a tile taken. Every stream stops offering after beat 1 of a tile, the disable
  // of every stream loads, and the rest of the tile is then offered. It must be refused, the half tile
  // must keep the codec from idle, and once the streams are enabled again the tile must be written whole.
  task automatic run_disable_mid_tile();
    for (int k = 0; k < STREAMS; k++) begin
      hold_at[k] = stream_beats[k] + 6;
      add_raw_frame(k, 0, 4);
      wait_beats(k, hold_at[k]);
      config_enable[k] = 1'b0;
    end
    ring_access(1'b1, 1'b1);
    wait_after_load(REFUSE_EDGES - 2);
    for (int k = 0; k < STREAMS; k++) begin
      hold_at[k] = -1;
    end
    @(posedge clk_core);
    @(negedge clk_core);
    for (int k = 0; k < STREAMS; k++) begin
      stream_blocked[k] = 1'b1;
    end
    repeat (400) @(posedge clk_core);
    read_status(0);
    for (int k = 0; k < STREAMS; k++) begin
      if (!cmp_valid[k] || beat_next[k] % 4 != 2) begin
        error_found($sformatf("stream %0d: beat %0d, the rest of the cut tile is not offered to the disabled stream", k,
                              beat_next[k]));
      end
    end
    if (status_idle()) begin
      error_found("the codec reports idle with half a tile taken by each disabled stream");
    end
    for (int k = 0; k < STREAMS; k++) begin
      config_enable[k] = 1'b1;
    end
    unblock_at_update = 1'b1;
    ring_access(1'b1, 1'b1);
    settle();
    wait_written(5000);
    settle();
    read_status(0);
    check_status("after the streams cut in mid-tile were enabled again", 1'b1, 1'b0, 1'b1);
  endtask

  // Codec-off entries 1 and 2 with one raw tile in the codec, repeated with 0 to 14 idle clk_ring
  // cycles between the shift of the disable and the tile. The update comes at the first clk_ring edge
  // after the tile's last beat, and the first capture two to four edges later, when the core has loaded
  // it. Port 0 takes no W beat until two captures have been read. No capture may read idle 1 while a
  // write of the tile is still to come. The last repetition sets the clamps and the slice reset at the
  // first capture that reads idle 1 and leaves by the exit steps.
  task automatic run_idle_after_disable();
    int first;
    int start;
    int waited;
    int update_edge;
    int polls;
    bit done;
    for (int r = 0; r < 8; r++) begin
      read_status(0);
      if (!status_idle() || !all_written()) begin
        error_found($sformatf("repetition %0d: the codec is not idle before the disable", r));
      end

      config_codec = 1'b0;
      ring_access(1'b0, 1'b0);
      repeat (2 * r) @(negedge clk_ring);
      w_closed[0] = 1'b1;
      first = stream_beats[0];
      add_raw_frame(0, r, 1);

      // update at the first clk_ring edge after the tile's last beat
      start = -1;
      waited = 0;
      while (beat_next[0] < stream_beats[0] && waited < 2000) begin
        @(negedge clk_core);
        waited = waited + 1;
        if (start < 0 && beat_next[0] > first) begin
          start = cycle;
        end
      end
      if (beat_next[0] < stream_beats[0] || cycle - start != 3) begin
        error_found($sformatf("repetition %0d: the tile's beats were not taken on four consecutive cycles", r));
      end
      ring_update_now(update_edge);

      read_status(update_edge + 2 + r % 3);
      polls = 1;
      done = status_frame_done(0);
      $display("repetition %0d: capture %0d clk_ring edges after the update reads idle %0d", r, 2 + r % 3, status_idle());
      while (!status_idle() && polls < 12) begin
        if (polls == 2) begin
          w_closed[0] = 1'b0;
        end
        read_status(0);
        polls = polls + 1;
        done = done | status_frame_done(0);
      end
      w_closed[0] = 1'b0;
      if (!status_idle()) begin
        error_found($sformatf("repetition %0d: no capture reads idle 1 after the codec disable", r));
      end else if (!all_written()) begin
        error_found($sformatf("repetition %0d: capture %0d after the codec disable reads idle 1 with the tile's writes outstanding",
                              r, polls));
      end else if (!done) begin
        error_found($sformatf("repetition %0d: no frame_done for the tile's frame", r));
      end

      if (r < 7) begin
        config_codec = 1'b1;
        ring_access(1'b1, 1'b1);
        settle();
      end else begin
        // entries 3 and 4 in one update, then the exit
        axi_quiet = 1'b1;
        config_clamp = 1'b1;
        config_slice_reset = 1'b1;
        ring_access(1'b1, 1'b1);
        settle();
        clamp_open = 1'b0;
        config_clamp = 1'b0;
        config_slice_reset = 1'b0;
        ring_access(1'b1, 1'b1);
        accept_from = update_cycle + 1 + CLEAR_CYCLES;
        settle();
        clamp_open = 1'b1;
        config_codec = 1'b1;
        open_at_update = 1'b1;
        ring_access(1'b1, 1'b1);
        settle();
      end
    end
    wait_written(5000);
    read_status(0);
    check_status("after the codec-off entries with a tile in the codec", 1'b0, 1'b0, 1'b1);
  endtask

  // clk_ring edges from a ring update to the first capture that reads idle 1, with nothing in flight.
  // Every trial updates the word that the previous read left in sr and captures d edges later, for d
  // from 10 to 20, five times each. The trials wait 0 to 10 clk_ring cycles before the update, which
  // moves it against clk_core and against the status handshake. The first idle capture lies between
  // the earliest d that read 1 and one more than the latest d that read 0.
  task automatic measure_idle_after_update();
    int update_edge;
    int trials;
    int earliest;
    int latest;
    int ones [21];
    earliest = NEVER;
    latest = 0;
    trials = 0;
    read_status(0);
    if (!status_idle() || !all_written()) begin
      error_found("the codec is not idle before the measurement of idle after an update");
    end
    for (int d = 10; d <= 20; d++) begin
      ones[d] = 0;
      for (int i = 0; i < 5; i++) begin
        repeat (trials % 11) @(negedge clk_ring);
        ring_update_now(update_edge);
        read_status(update_edge + d);
        trials = trials + 1;
        if (status_idle()) begin
          ones[d] = ones[d] + 1;
          earliest = d < earliest ? d : earliest;
        end else begin
          latest = d + 1 > latest ? d + 1 : latest;
        end
      end
      $display("captures %0d clk_ring edges after an update: %0d of 5 read idle 1", d, ones[d]);
    end
    if (latest > 20 || earliest == NEVER) begin
      error_found("a capture 20 clk_ring edges after an update reads idle 0 with nothing in flight");
    end
    if (ones[10] != 0) begin
      error_found("a capture 10 clk_ring edges after an update reads idle 1, below the range measured");
    end
    $display("with nothing in flight the first capture that reads idle 1 comes %0d to %0d clk_ring edges after the update edge (%0d updates)",
             earliest, latest, trials);
    ring_access(1'b1, 1'b1);
    settle();
  endtask

  // A capture 40 clk_ring cycles into a core reset of 100 must show idle 0 and every tile count 0. The
  // first comes with the run written and its counts standing. The second comes in the middle of frame
  // 1, after frame 0 was done and reported to the ring, whose frame_done bits the capture must keep.
  task automatic long_core_reset(input string when, input bit frame_done);
    int fall;
    @(negedge clk_ring);
    #(0.29);
    rst_core_n = 1'b0;
    accept_from = NEVER;
    fall = ring_edges;
    read_status(fall + 40);
    check_status(when, frame_done, 1'b0, 1'b0);
    while (ring_edges < fall + 100) begin
      @(negedge clk_ring);
    end
    #(0.29);
    rst_core_n = 1'b1;
    accept_from = cycle + EXIT_EDGES + 1 + CLEAR_CYCLES;
  endtask

  task automatic run_capture_in_core_reset();
    int waited;
    bit counted;
    read_status(0);
    check_status("before the long core reset", 1'b0, 1'b0, 1'b1);
    long_core_reset("40 clk_ring cycles into a core reset after the run", 1'b0);
    wait_resumed();

    // frame 0 written and its frame_done in the ring, a quarter of frame 1 taken
    waited = 0;
    counted = 1'b0;
    while (!counted && waited < 8000) begin
      @(posedge clk_core);
      waited = waited + 1;
      counted = 1'b1;
      for (int k = 0; k < STREAMS; k++) begin
        if (tiles_written[k] < frame_end[k][0] / 4 || beat_next[k] < (3 * frame_end[k][0] + frame_end[k][1]) / 4) begin
          counted = 1'b0;
        end
      end
    end
    repeat (40) @(posedge clk_ring);
    for (int k = 0; k < STREAMS; k++) begin
      if (tiles_written[k] < frame_end[k][0] / 4 || beat_next[k] >= frame_end[k][1]) begin
        error_found($sformatf("stream %0d: %0d tiles written and beat %0d, not in the middle of frame 1", k, tiles_written[k],
                              beat_next[k]));
      end
    end
    long_core_reset("40 clk_ring cycles into a core reset in the middle of frame 1", 1'b1);
    wait_resumed();
    finish_run(1'b1);
  endtask

  initial begin : sequencer
    for (int i = 0; i < 8; i++) begin
      random_state[i] = 32'h2545_f491 ^ (32'h9e37_79b9 * (i + 1));
    end
    for (int k = 0; k < STREAMS; k++) begin
      error_burst[k] = -1;
      error_resp[k] = 2'b00;
      expected_error[k] = 1'b0;
      hold_at[k] = -1;
      stream_blocked[k] = 1'b0;
      w_closed[k] = 1'b0;
      same_slice_writes[k] = 0;
      same_slice_one_idle[k] = 0;
      other_slice_writes[k] = 0;
      other_slice_no_idle[k] = 0;
      b_withheld[k][0] = 1'b0;
      b_withheld[k][1] = 1'b0;
      beat_next[k] = 0;
      gap_left[k] = 0;
      accepted[k] = 0;
      config_enable[k] = 1'b0;
      config_data_base[k] = '0;
      config_header_base[k] = '0;
    end
    void'($value$plusargs("test=%s", test_name));
    if (test_name == "mix" || test_name == "stalls" || test_name == "ring_reset" || test_name == "base_update") begin
      case_name = "top_mix";
    end
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    // the slave takes an AW only once the first W beat of that write has appeared, as AXI4 allows
    aw_after_w = $test$plusargs("aw_after_w");
    bases_at_port = $test$plusargs("bases_at_port");
    for (int i = 0; i < 8; i++) begin
      random_state[i] = random_state[i] ^ (seed * 32'h0001_0001 + 1);
    end

    if (test_name == "mix") begin
      b_delay_min = 560;
      b_delay_max = 640;
    end else if (test_name == "stalls") begin
      aw_stall = 30;
      w_stall = 30;
      b_delay_min = 0;
      b_delay_max = 30;
      gap_percent = 20;
      gap_max = 6;
      b_reorder = 1'b1;
    end else if (test_name == "base_update" || test_name == "ring_reset" || test_name == "core_reset") begin
      b_delay_min = 2;
      b_delay_max = 40;
    end else if (test_name == "axi_error") begin
      stream_blocked[2] = 1'b1;
      error_burst[1] = 5;
      error_resp[1] = 2'b10;
      expected_error[1] = 1'b1;
      error_burst[2] = 5;
      error_resp[2] = 2'b11;
    end

    if (test_name == "raw") begin
      case_name = "generated raw";
      make_raw_case();
    end else begin
      read_case();
    end
    if (test_name == "base_update") begin
      add_single_tile_frames();
    end
    study_case();
    $display("test %s, case %s, seed %0d, %0d pixels per cycle", test_name, case_name, seed, PIXELS_PER_CYCLE);

    // holds are placed before the streams start, so that no stream runs past one
    if (test_name == "mix" || test_name == "stalls" || test_name == "base_update") begin
      hold_mid_frame(0);
    end else if (test_name == "ring_reset" || test_name == "power_cycle") begin
      for (int k = 0; k < STREAMS; k++) begin
        hold_at[k] = frame_end[k][0];
      end
      if (test_name == "power_cycle") begin
        hold_at[1] = 4 * 4;
      end
    end

    traffic_on = 1'b1;
    power_on();
    bring_up();

    if (test_name == "workload") begin
      run_plain();
      report_interval("tile_interval_cycles", 1'b0, MAX_FRAMES);
      report_interval("", 1'b1, MAX_FRAMES);
      $display("FIGURE pixels_per_cycle %0d", PIXELS_PER_CYCLE);
    end else if (test_name == "raw") begin
      run_plain();
      report_interval("raw_tile_interval_cycles", 1'b0, 2);
      report_raw_port_rate();
    end else if (test_name == "mix") begin
      run_two_bases();
      check_outstanding_limit();
    end else if (test_name == "stalls") begin
      run_two_bases();
    end else if (test_name == "ring_reset") begin
      run_ring_reset();
      run_idle_after_disable();
      measure_idle_after_update();
    end else if (test_name == "core_reset") begin
      run_core_reset();
      run_capture_in_core_reset();
    end else if (test_name == "base_update") begin
      run_base_update();
    end else if (test_name == "axi_error") begin
      run_axi_error();
    end else if (test_name == "power_cycle") begin
      run_power_cycle();
      run_disable_in_frame(1'b1);
      run_disable_in_frame(1'b0);
      run_disable_mid_tile();
    end else if (test_name == "ready_drop") begin
      run_ready_drop();
    end else begin
      error_found($sformatf("unknown test %s", test_name));
    end

    for (int k = 0; k < STREAMS; k++) begin
      $display("port %0d: %0d bursts, %0d responses, %0d tiles, %0d cycles without a beat inside a burst", k,
               bursts_done[k], responses[k], tiles_written[k], w_gaps[k]);
      $display("port %0d: %0d writes after one of the same slice, %0d of them after exactly one idle W cycle; %0d after the other slice, %0d of them with no idle cycle",
               k, same_slice_writes[k], same_slice_one_idle[k], other_slice_writes[k], other_slice_no_idle[k]);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
