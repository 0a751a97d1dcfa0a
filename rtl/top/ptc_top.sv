module ptc_top (
  input  logic         clk_core,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,
  input  logic         cmp0_valid,
  output logic         cmp0_ready,
  input  logic [511:0] cmp0_data,
  input  logic [19:0]  cmp0_tile,
  input  logic         cmp0_eof,
  input  logic         cmp1_valid,
  output logic         cmp1_ready,
  input  logic [511:0] cmp1_data,
  input  logic [19:0]  cmp1_tile,
  input  logic         cmp1_eof,
  input  logic         cmp2_valid,
  output logic         cmp2_ready,
  input  logic [511:0] cmp2_data,
  input  logic [19:0]  cmp2_tile,
  input  logic         cmp2_eof,
  output logic         axi0_awvalid,
  input  logic         axi0_awready,
  output logic         axi0_awid,
  output logic [39:0]  axi0_awaddr,
  output logic [7:0]   axi0_awlen,
  output logic [2:0]   axi0_awsize,
  output logic [1:0]   axi0_awburst,
  output logic         axi0_wvalid,
  input  logic         axi0_wready,
  output logic [511:0] axi0_wdata,
  output logic [63:0]  axi0_wstrb,
  output logic         axi0_wlast,
  input  logic         axi0_bvalid,
  output logic         axi0_bready,
  input  logic         axi0_bid,
  input  logic [1:0]   axi0_bresp,
  output logic         axi1_awvalid,
  input  logic         axi1_awready,
  output logic         axi1_awid,
  output logic [39:0]  axi1_awaddr,
  output logic [7:0]   axi1_awlen,
  output logic [2:0]   axi1_awsize,
  output logic [1:0]   axi1_awburst,
  output logic         axi1_wvalid,
  input  logic         axi1_wready,
  output logic [511:0] axi1_wdata,
  output logic [63:0]  axi1_wstrb,
  output logic         axi1_wlast,
  input  logic         axi1_bvalid,
  output logic         axi1_bready,
  input  logic         axi1_bid,
  input  logic [1:0]   axi1_bresp,
  output logic         axi2_awvalid,
  input  logic         axi2_awready,
  output logic         axi2_awid,
  output logic [39:0]  axi2_awaddr,
  output logic [7:0]   axi2_awlen,
  output logic [2:0]   axi2_awsize,
  output logic [1:0]   axi2_awburst,
  output logic         axi2_wvalid,
  input  logic         axi2_wready,
  output logic [511:0] axi2_wdata,
  output logic [63:0]  axi2_wstrb,
  output logic         axi2_wlast,
  input  logic         axi2_bvalid,
  output logic         axi2_bready,
  input  logic         axi2_bid,
  input  logic [1:0]   axi2_bresp,
  input  logic         ring_in,
  input  logic         ring_shift,
  input  logic         ring_update,
  input  logic         ring_capture,
  output logic         ring_out,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [28:0]  scan_in,
  output logic [28:0]  scan_out
);

  localparam int CLAMPED = 542;
  // A slice's clamp enable is copied for every 60 gates. Bits 539:0 take nine copies, and the tenth
  // drives only the in_ready and out_valid clamps, which start the slice handshake paths.
  localparam int CLAMP_GROUP = 60;
  localparam int CLAMP_COPIES = (CLAMPED + CLAMP_GROUP - 1) / CLAMP_GROUP;

  // Core reset copies, one for each placed cluster. The ring's core side also resets idle_q and
  // stream_active, each clamp bank copy resets its slice's power-control registers, and each stream's
  // configuration fields, which sit with its steering, take a copy of their own.
  localparam int RESET_CONFIG = 0;
  localparam int RESET_INPUT = 1;
  localparam int RESET_LEG = 4;
  localparam int RESET_STEER = 5;
  localparam int RESET_MERGE = 8;
  localparam int RESET_WRITE = 11;
  localparam int RESET_BANK = 14;
  localparam int RESET_FIELDS = 20;
  localparam int RESET_HEAD = 23;
  localparam int RESET_COPIES = 29;

  logic [RESET_COPIES-1:0] rst_core_sync_n;
  logic                  rst_ring_sync_n;
  logic                  config_request;
  logic [197:0]          config_hold;
  logic                  config_ack;
  logic                  reload_request;
  logic                  status_request;
  logic [54:0]           status_snapshot;
  logic                  status_ack;
  logic [2:0]            stream_enable;
  logic [2:0][31:0]      data_base_next;
  logic [2:0][31:0]      header_base_next;
  logic                  codec_enable;
  logic                  clamp_enable;
  logic                  slice_reset;
  logic [5:0][CLAMP_COPIES-1:0] clamp;
  logic                  scan_clamp;
  logic [5:0]            slice_rst_n;
  logic [5:0]            slice_enable;
  logic [2:0]            stream_active;
  logic [2:0]            steer_idle;
  logic [2:0]            axi_idle;
  logic [2:0]            frame_done;
  logic [2:0]            axi_error;
  logic [2:0][15:0]      tile_count;
  logic [5:0]            sts_idle_q;
  logic [2:0]            steer_idle_q;
  logic                  idle_q;

  logic [2:0][1:0]       steer_valid;
  logic [2:0][511:0]     steer_data;
  logic [2:0][19:0]      steer_tile;
  logic [2:0]            steer_frame;
  logic [2:0]            steer_eof;
  logic [2:0][1:0][31:0] data_base;
  logic [2:0][1:0][31:0] header_base;
  logic [2:0][1:0]       pair_done;

  logic [5:0][CLAMPED-1:0] raw;
  logic [5:0][CLAMPED-1:0] held;
  logic [5:0][3:0]       raw_scan_out;
  logic [5:0][3:0]       held_scan_out;
  logic [5:0]            in_ready;
  logic [5:0]            out_valid;
  logic [5:0]            out_ready;
  logic [5:0][511:0]     out_data;
  logic [5:0][1:0]       out_kind;
  logic [5:0][19:0]      out_index;
  logic [5:0]            out_frame;
  logic [5:0][1:0]       out_beats;
  logic [5:0]            out_half;
  logic [5:0]            out_last;
  logic [5:0]            sts_idle;

  // resets
  ptc_rst_sync #(
    .COPIES(RESET_COPIES)
  ) u_rst_core (
    .clk(clk_core),
    .rst_async_n(rst_core_n),
    .rst_n(rst_core_sync_n)
  );

  ptc_rst_sync u_rst_ring (
    .clk(clk_ring),
    .rst_async_n(rst_ring_n),
    .rst_n(rst_ring_sync_n)
  );

  // configuration ring
  ptc_ring u_ring (
    .clk(clk_ring),
    .rst_n(rst_ring_sync_n),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_capture(ring_capture),
    .ring_out(ring_out),
    .config_request(config_request),
    .config_hold(config_hold),
    .config_ack(config_ack),
    .reload_request(reload_request),
    .status_request(status_request),
    .status_snapshot(status_snapshot),
    .status_ack(status_ack),
    .core_rst_n(rst_core_sync_n[RESET_CONFIG])
  );

  ptc_config u_config (
    .clk(clk_core),
    .rst_n(rst_core_sync_n[RESET_CONFIG]),
    .field_rst_n(rst_core_sync_n[RESET_FIELDS+2:RESET_FIELDS]),
    .config_request(config_request),
    .config_hold(config_hold),
    .config_ack(config_ack),
    .reload_request(reload_request),
    .stream_enable(stream_enable),
    .data_base(data_base_next),
    .header_base(header_base_next),
    .codec_enable(codec_enable),
    .clamp_enable(clamp_enable),
    .slice_reset(slice_reset),
    .frame_done(frame_done),
    .axi_error(axi_error),
    .tile_count(tile_count),
    .idle(idle_q),
    .status_request(status_request),
    .status_snapshot(status_snapshot),
    .status_ack(status_ack)
  );

  // codec idle, from registered slice status; the steering's idle is registered as well, so that a beat
  // passing from the steering into an idle slice is seen by one of the two in every cycle
  always_ff @(posedge clk_core) begin
    sts_idle_q <= sts_idle;
    steer_idle_q <= steer_idle;
    idle_q <= rst_core_sync_n[RESET_CONFIG] & (&sts_idle_q) & (&steer_idle_q) & (&axi_idle);
  end

  // power control
  ptc_pwrctl #(
    .CLAMP_COPIES(CLAMP_COPIES)
  ) u_pwrctl (
    .clk(clk_core),
    .rst_n(rst_core_sync_n[RESET_CONFIG]),
    .bank_rst_n(rst_core_sync_n[RESET_BANK+5:RESET_BANK]),
    .test_mode(test_mode),
    .codec_enable(codec_enable),
    .clamp_enable(clamp_enable),
    .slice_reset(slice_reset),
    .stream_enable(stream_enable),
    .clamp(clamp),
    .scan_clamp(scan_clamp),
    .slice_rst_n(slice_rst_n),
    .slice_enable(slice_enable),
    .stream_active(stream_active)
  );

  // clamps on every slice output
  for (genvar s = 0; s < 6; s++) begin : g_clamp
    ptc_clamp #(
      .WIDTH(CLAMPED),
      .GROUP(CLAMP_GROUP)
    ) u_clamp (
      .clamp(clamp[s]),
      .data_in(raw[s]),
      .data_out(held[s])
    );

    ptc_clamp #(
      .WIDTH(4)
    ) u_scan_clamp (
      .clamp(scan_clamp),
      .data_in(raw_scan_out[s]),
      .data_out(held_scan_out[s])
    );

    assign in_ready[s] = held[s][541];
    assign out_valid[s] = held[s][540];
    assign out_data[s] = held[s][539:28];
    assign out_kind[s] = held[s][27:26];
    assign out_index[s] = held[s][25:6];
    assign out_frame[s] = held[s][5];
    assign out_beats[s] = held[s][4:3];
    assign out_half[s] = held[s][2];
    assign out_last[s] = held[s][1];
    assign sts_idle[s] = held[s][0];
  end

  // scan chains: slice chains straight to the pins, top chains stitched after synthesis
  assign scan_out[23:0] = held_scan_out;
  assign scan_out[28:24] = 5'd0;

  // stream steering

  ptc_steer #(
    .LONG_LEG(1'b0)
  ) u_steer0 (
    .clk(clk_core),
    .rst_n(rst_core_sync_n[RESET_STEER + 0]),
    .buffer_rst_n(rst_core_sync_n[RESET_INPUT + 0]),
    .scan_en(scan_en),
    .active(stream_active[0]),
    .data_base_next(data_base_next[0]),
    .header_base_next(header_base_next[0]),
    .cmp_valid(cmp0_valid),
    .cmp_ready(cmp0_ready),
    .cmp_data(cmp0_data),
    .cmp_tile(cmp0_tile),
    .cmp_eof(cmp0_eof),
    .slice_valid(steer_valid[0]),
    .slice_ready(in_ready[1:0]),
    .slice_data(steer_data[0]),
    .slice_tile(steer_tile[0]),
    .slice_frame(steer_frame[0]),
    .slice_eof(steer_eof[0]),
    .data_base(data_base[0]),
    .header_base(header_base[0]),
    .frame_done(pair_done[0]),
    .idle(steer_idle[0])
  );

  ptc_steer #(
    .LONG_LEG(1'b0)
  ) u_steer1 (
    .clk(clk_core),
    .rst_n(rst_core_sync_n[RESET_STEER + 1]),
    .buffer_rst_n(rst_core_sync_n[RESET_INPUT + 1]),
    .scan_en(scan_en),
    .active(stream_active[1]),
    .data_base_next(data_base_next[1]),
    .header_base_next(header_base_next[1]),
    .cmp_valid(cmp1_valid),
    .cmp_ready(cmp1_ready),
    .cmp_data(cmp1_data),
    .cmp_tile(cmp1_tile),
    .cmp_eof(cmp1_eof),
    .slice_valid(steer_valid[1]),
    .slice_ready(in_ready[3:2]),
    .slice_data(steer_data[1]),
    .slice_tile(steer_tile[1]),
    .slice_frame(steer_frame[1]),
    .slice_eof(steer_eof[1]),
    .data_base(data_base[1]),
    .header_base(header_base[1]),
    .frame_done(pair_done[1]),
    .idle(steer_idle[1])
  );

  ptc_steer #(
    .LONG_LEG(1'b1)
  ) u_steer2 (
    .clk(clk_core),
    .rst_n(rst_core_sync_n[RESET_STEER + 2]),
    .buffer_rst_n({rst_core_sync_n[RESET_LEG], rst_core_sync_n[RESET_INPUT + 2]}),
    .scan_en(scan_en),
    .active(stream_active[2]),
    .data_base_next(data_base_next[2]),
    .header_base_next(header_base_next[2]),
    .cmp_valid(cmp2_valid),
    .cmp_ready(cmp2_ready),
    .cmp_data(cmp2_data),
    .cmp_tile(cmp2_tile),
    .cmp_eof(cmp2_eof),
    .slice_valid(steer_valid[2]),
    .slice_ready(in_ready[5:4]),
    .slice_data(steer_data[2]),
    .slice_tile(steer_tile[2]),
    .slice_frame(steer_frame[2]),
    .slice_eof(steer_eof[2]),
    .data_base(data_base[2]),
    .header_base(header_base[2]),
    .frame_done(pair_done[2]),
    .idle(steer_idle[2])
  );

  // AXI4 write ports

  ptc_axi_wr u_axi0 (
    .clk(clk_core),
    .rst_n(rst_core_sync_n[RESET_MERGE + 0]),
    .w_rst_n(rst_core_sync_n[RESET_WRITE + 0]),
    .head_rst_n(rst_core_sync_n[RESET_HEAD + 1 : RESET_HEAD + 0]),
    .scan_en(scan_en),
    .out_valid(out_valid[1:0]),
    .out_ready(out_ready[1:0]),
    .out_data(out_data[1:0]),
    .out_kind(out_kind[1:0]),
    .out_index(out_index[1:0]),
    .out_frame(out_frame[1:0]),
    .out_beats(out_beats[1:0]),
    .out_half(out_half[1:0]),
    .out_last(out_last[1:0]),
    .data_base(data_base[0]),
    .header_base(header_base[0]),
    .awvalid(axi0_awvalid),
    .awready(axi0_awready),
    .awid(axi0_awid),
    .awaddr(axi0_awaddr),
    .awlen(axi0_awlen),
    .awsize(axi0_awsize),
    .awburst(axi0_awburst),
    .wvalid(axi0_wvalid),
    .wready(axi0_wready),
    .wdata(axi0_wdata),
    .wstrb(axi0_wstrb),
    .wlast(axi0_wlast),
    .bvalid(axi0_bvalid),
    .bready(axi0_bready),
    .bid(axi0_bid),
    .bresp(axi0_bresp),
    .frame_done(pair_done[0]),
    .error(axi_error[0]),
    .tile_count(tile_count[0]),
    .idle(axi_idle[0])
  );

  assign frame_done[0] = |pair_done[0];

  ptc_axi_wr u_axi1 (
    .clk(clk_core),
    .rst_n(rst_core_sync_n[RESET_MERGE + 1]),
    .w_rst_n(rst_core_sync_n[RESET_WRITE + 1]),
    .head_rst_n(rst_core_sync_n[RESET_HEAD + 3 : RESET_HEAD + 2]),
    .scan_en(scan_en),
    .out_valid(out_valid[3:2]),
    .out_ready(out_ready[3:2]),
    .out_data(out_data[3:2]),
    .out_kind(out_kind[3:2]),
    .out_index(out_index[3:2]),
    .out_frame(out_frame[3:2]),
    .out_beats(out_beats[3:2]),
    .out_half(out_half[3:2]),
    .out_last(out_last[3:2]),
    .data_base(data_base[1]),
    .header_base(header_base[1]),
    .awvalid(axi1_awvalid),
    .awready(axi1_awready),
    .awid(axi1_awid),
    .awaddr(axi1_awaddr),
    .awlen(axi1_awlen),
    .awsize(axi1_awsize),
    .awburst(axi1_awburst),
    .wvalid(axi1_wvalid),
    .wready(axi1_wready),
    .wdata(axi1_wdata),
    .wstrb(axi1_wstrb),
    .wlast(axi1_wlast),
    .bvalid(axi1_bvalid),
    .bready(axi1_bready),
    .bid(axi1_bid),
    .bresp(axi1_bresp),
    .frame_done(pair_done[1]),
    .error(axi_error[1]),
    .tile_count(tile_count[1]),
    .idle(axi_idle[1])
  );

  assign frame_done[1] = |pair_done[1];

  ptc_axi_wr u_axi2 (
    .clk(clk_core),
    .rst_n(rst_core_sync_n[RESET_MERGE + 2]),
    .w_rst_n(rst_core_sync_n[RESET_WRITE + 2]),
    .head_rst_n(rst_core_sync_n[RESET_HEAD + 5 : RESET_HEAD + 4]),
    .scan_en(scan_en),
    .out_valid(out_valid[5:4]),
    .out_ready(out_ready[5:4]),
    .out_data(out_data[5:4]),
    .out_kind(out_kind[5:4]),
    .out_index(out_index[5:4]),
    .out_frame(out_frame[5:4]),
    .out_beats(out_beats[5:4]),
    .out_half(out_half[5:4]),
    .out_last(out_last[5:4]),
    .data_base(data_base[2]),
    .header_base(header_base[2]),
    .awvalid(axi2_awvalid),
    .awready(axi2_awready),
    .awid(axi2_awid),
    .awaddr(axi2_awaddr),
    .awlen(axi2_awlen),
    .awsize(axi2_awsize),
    .awburst(axi2_awburst),
    .wvalid(axi2_wvalid),
    .wready(axi2_wready),
    .wdata(axi2_wdata),
    .wstrb(axi2_wstrb),
    .wlast(axi2_wlast),
    .bvalid(axi2_bvalid),
    .bready(axi2_bready),
    .bid(axi2_bid),
    .bresp(axi2_bresp),
    .frame_done(pair_done[2]),
    .error(axi_error[2]),
    .tile_count(tile_count[2]),
    .idle(axi_idle[2])
  );

  assign frame_done[2] = |pair_done[2];

  // encoder slices

  ptc_slice u_slice0 (
    .clk_core(clk_core),
    .rst_n(slice_rst_n[0]),
    .cfg_enable(slice_enable[0]),
    .in_valid(steer_valid[0][0]),
    .in_ready(raw[0][541]),
    .in_data(steer_data[0]),
    .in_tile(steer_tile[0]),
    .in_frame(steer_frame[0]),
    .in_eof(steer_eof[0]),
    .out_valid(raw[0][540]),
    .out_ready(out_ready[0]),
    .out_data(raw[0][539:28]),
    .out_kind(raw[0][27:26]),
    .out_index(raw[0][25:6]),
    .out_frame(raw[0][5]),
    .out_beats(raw[0][4:3]),
    .out_half(raw[0][2]),
    .out_last(raw[0][1]),
    .sts_idle(raw[0][0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(raw_scan_out[0])
  );

  ptc_slice u_slice1 (
    .clk_core(clk_core),
    .rst_n(slice_rst_n[1]),
    .cfg_enable(slice_enable[1]),
    .in_valid(steer_valid[0][1]),
    .in_ready(raw[1][541]),
    .in_data(steer_data[0]),
    .in_tile(steer_tile[0]),
    .in_frame(steer_frame[0]),
    .in_eof(steer_eof[0]),
    .out_valid(raw[1][540]),
    .out_ready(out_ready[1]),
    .out_data(raw[1][539:28]),
    .out_kind(raw[1][27:26]),
    .out_index(raw[1][25:6]),
    .out_frame(raw[1][5]),
    .out_beats(raw[1][4:3]),
    .out_half(raw[1][2]),
    .out_last(raw[1][1]),
    .sts_idle(raw[1][0]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(raw_scan_out[1])
  );

  ptc_slice u_slice2 (
    .clk_core(clk_core),
    .rst_n(slice_rst_n[2]),
    .cfg_enable(slice_enable[2]),
    .in_valid(steer_valid[1][0]),
    .in_ready(raw[2][541]),
    .in_data(steer_data[1]),
    .in_tile(steer_tile[1]),
    .in_frame(steer_frame[1]),
    .in_eof(steer_eof[1]),
    .out_valid(raw[2][540]),
    .out_ready(out_ready[2]),
    .out_data(raw[2][539:28]),
    .out_kind(raw[2][27:26]),
    .out_index(raw[2][25:6]),
    .out_frame(raw[2][5]),
    .out_beats(raw[2][4:3]),
    .out_half(raw[2][2]),
    .out_last(raw[2][1]),
    .sts_idle(raw[2][0]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(raw_scan_out[2])
  );

  ptc_slice u_slice3 (
    .clk_core(clk_core),
    .rst_n(slice_rst_n[3]),
    .cfg_enable(slice_enable[3]),
    .in_valid(steer_valid[1][1]),
    .in_ready(raw[3][541]),
    .in_data(steer_data[1]),
    .in_tile(steer_tile[1]),
    .in_frame(steer_frame[1]),
    .in_eof(steer_eof[1]),
    .out_valid(raw[3][540]),
    .out_ready(out_ready[3]),
    .out_data(raw[3][539:28]),
    .out_kind(raw[3][27:26]),
    .out_index(raw[3][25:6]),
    .out_frame(raw[3][5]),
    .out_beats(raw[3][4:3]),
    .out_half(raw[3][2]),
    .out_last(raw[3][1]),
    .sts_idle(raw[3][0]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(raw_scan_out[3])
  );

  ptc_slice u_slice4 (
    .clk_core(clk_core),
    .rst_n(slice_rst_n[4]),
    .cfg_enable(slice_enable[4]),
    .in_valid(steer_valid[2][0]),
    .in_ready(raw[4][541]),
    .in_data(steer_data[2]),
    .in_tile(steer_tile[2]),
    .in_frame(steer_frame[2]),
    .in_eof(steer_eof[2]),
    .out_valid(raw[4][540]),
    .out_ready(out_ready[4]),
    .out_data(raw[4][539:28]),
    .out_kind(raw[4][27:26]),
    .out_index(raw[4][25:6]),
    .out_frame(raw[4][5]),
    .out_beats(raw[4][4:3]),
    .out_half(raw[4][2]),
    .out_last(raw[4][1]),
    .sts_idle(raw[4][0]),
    .scan_en(scan_en),
    .scan_in(scan_in[19:16]),
    .scan_out(raw_scan_out[4])
  );

  ptc_slice u_slice5 (
    .clk_core(clk_core),
    .rst_n(slice_rst_n[5]),
    .cfg_enable(slice_enable[5]),
    .in_valid(steer_valid[2][1]),
    .in_ready(raw[5][541]),
    .in_data(steer_data[2]),
    .in_tile(steer_tile[2]),
    .in_frame(steer_frame[2]),
    .in_eof(steer_eof[2]),
    .out_valid(raw[5][540]),
    .out_ready(out_ready[5]),
    .out_data(raw[5][539:28]),
    .out_kind(raw[5][27:26]),
    .out_index(raw[5][25:6]),
    .out_frame(raw[5][5]),
    .out_beats(raw[5][4:3]),
    .out_half(raw[5][2]),
    .out_last(raw[5][1]),
    .sts_idle(raw[5][0]),
    .scan_en(scan_en),
    .scan_in(scan_in[23:20]),
    .scan_out(raw_scan_out[5])
  );

endmodule
