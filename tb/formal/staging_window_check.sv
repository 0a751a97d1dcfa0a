module staging_window_check (
  input wire         rst_n,
  input wire         enable,
  input wire         clear_next,
  input wire         in_valid,
  input wire         in_frame,
  input wire         in_eof,
  input wire [255:0] store_rdata,
  input wire         head_valid,
  input wire         head_marker,
  input wire         head_frame,
  input wire [1:0]   head_mode,
  input wire [7:0]   head_header,
  input wire [1:0]   head_beats,
  input wire         head_half,
  input wire [3:0]   head_threshold,
  input wire [23:0]  head_row_words,
  input wire         burst_ready,
  input wire         event_room
);

  reg clk = 1'b0;

  always @($global_clock) begin
    clk <= !clk;
  end

  reg [1:0] cycles = 2'd0;

  always @(posedge clk) begin
    if (cycles != 2'd3) begin
      cycles <= cycles + 2'd1;
    end
  end

  // registers start anywhere, so the first two cycles are held in reset and make no read
  always @* begin
    if (cycles < 2'd2) begin
      assume (!rst_n);
      assume (!read_enable);
    end
  end

  // every staging read is of one of the WINDOW tile slots behind the slot being written
  wire [3:0] behind = row_slot - read_slot;

  always @* begin
    if (cycles >= 2'd2 && read_enable) begin
      assert (behind >= 4'd1 && behind <= `WINDOW);
    end
  end

  // staging and packer, every other input free
  wire [255:0] row_data;
  wire [2:0]   row_index;
  wire         row_marker;
  wire         row_follow;
  wire [19:0]  row_tile;
  wire         row_frame;
  wire [3:0]   row_slot;
  wire         row_pop;
  wire         tile_room;
  wire         even_write;
  wire         read_enable;
  wire [2:0]   read_row;
  wire [3:0]   read_slot;
  wire [255:0] read_data;
  wire         in_ready;
  wire         stage_idle;

  ptc_stage u_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .enable      (enable),
    .clear_next  (clear_next),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (512'd0),
    .in_tile     (20'd0),
    .in_frame    (in_frame),
    .in_eof      (in_eof),
    .row_data    (row_data),
    .row_index   (row_index),
    .row_marker  (row_marker),
    .row_follow  (row_follow),
    .row_tile    (row_tile),
    .row_frame   (row_frame),
    .row_slot    (row_slot),
    .tile_room   (tile_room),
    .row_pop     (row_pop),
    .even_write  (even_write),
    .read_enable (read_enable),
    .read_row    (read_row),
    .read_slot   (read_slot),
    .read_data   (read_data),
    .idle        (stage_idle)
  );

  ptc_pack u_pack (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .row_pop         (row_pop),
    .row_marker      (row_marker),
    .row_follow      (row_follow),
    .row_index       (row_index),
    .row_slot        (row_slot),
    .tile_room       (tile_room),
    .even_write      (even_write),
    .read_enable     (read_enable),
    .read_row        (read_row),
    .read_slot       (read_slot),
    .read_data       (read_data),
    .store_read      (),
    .store_read_addr (),
    .store_rdata     (store_rdata),
    .head_valid      (head_valid),
    .head_pop        (),
    .head_marker     (head_marker),
    .head_tile       (20'd0),
    .head_frame      (head_frame),
    .head_mode       (head_mode),
    .head_header     (head_header),
    .head_beats      (head_beats),
    .head_half       (head_half),
    .head_threshold  (head_threshold),
    .head_row_words  (head_row_words),
    .burst_valid     (),
    .burst_ready     (burst_ready),
    .burst_data      (),
    .burst_tile      (),
    .burst_frame     (),
    .burst_beats     (),
    .burst_half      (),
    .burst_last      (),
    .event_valid     (),
    .event_room      (event_room),
    .event_marker    (),
    .event_tile      (),
    .event_frame     (),
    .event_header    (),
    .busy            ()
  );

endmodule
