// Internal rules of the slice, bound into every ptc_slice. The sign-off bench may not look inside the
// design, so these run only in the project's own slice check runs.
module ptc_slice_checks (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] committed,
  input logic       merge_valid,
  input logic [2:0] merge_used,
  input logic       beat_pop,
  input logic [1:0] map_pending,
  input logic [3:0] map_slot0,
  input logic [3:0] map_slot1,
  input logic       store_read,
  input logic [5:0] store_read_addr,
  input logic       out_ready,
  input logic       in_taken,
  input logic       in_eof,
  input logic       row_pop,
  input logic       row_marker,
  input logic [2:0] row_index,
  input logic       start,
  input logic       active,
  input logic       issue
);

  localparam int CAPACITY = 10;

  int in_use = 0;
  int in_use_peak = 0;
  int committed_peak = 0;
  int map_age [2] = '{0, 0};
  int map_age_peak = 0;
  int map_waits = 0;
  bit ready_since_reset = 1'b0;
  int beats_in = 0;
  longint cycle = 0;
  longint last_beats [$];
  longint last_rows [$];
  int tiles_timed = 0;
  int row_steps_peak = 0;
  int start_steps_peak = 0;
  int read_waits = 0;

  // output FIFO accounting
  // Slots in use are the words written and the odd slots skipped, less two for every beat sent. The
  // committed count adds the words reserved by issued rows that have not been merged yet. It reaches
  // 11 when a solid tile's row 0, which fills two slots against one reserved, is merged while its
  // row 1 still holds two words, and a wrap of its four bits would show as a count below the slots.
  always @(posedge clk) begin
    if (!rst_n) begin
      in_use = 0;
    end else begin
      if (int'(committed) < in_use) begin
        $error("output FIFO count %0d below the %0d slots in use", committed, in_use);
      end
      if (int'(committed) > CAPACITY + 1) begin
        $error("output FIFO count %0d above %0d", committed, CAPACITY + 1);
      end
      if (int'(committed) > committed_peak) begin
        committed_peak = int'(committed);
      end
      in_use = in_use + (merge_valid ? int'(merge_used) : 0) - (beat_pop ? 2 : 0);
      if (in_use > in_use_peak) begin
        in_use_peak = in_use;
      end
      if (in_use > CAPACITY || in_use < 0) begin
        $error("output FIFO holds %0d slots", in_use);
      end
    end
  end

  // palette store map writes
  // A half written at L + 3 and read at L + 5 at the earliest may wait one cycle for a packer read,
  // never two, and the packer never reads a word whose write still waits.
  always @(posedge clk) begin
    if (!rst_n) begin
      map_age[0] = 0;
      map_age[1] = 0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (map_pending[h]) begin
          map_age[h] = map_age[h] + 1;
          if (map_age[h] == 2) begin
            map_waits = map_waits + 1;
          end
          if (map_age[h] > map_age_peak) begin
            map_age_peak = map_age[h];
          end
          if (map_age[h] > 2) begin
            $error("palette store map write of half %0d waits %0d cycles", h, map_age[h] - 1);
          end
          if (store_read && store_read_addr == {1'b0, h == 0 ? map_slot0 : map_slot1, 1'(h)}) begin
            $error("packer reads palette store word %0d while its map write waits", store_read_addr);
          end
        end else begin
          map_age[h] = 0;
        end
      end
    end
  end

  // latency steps
  // While out_ready has been high since reset, a tile's row 7 leaves the row FIFO at most 5 cycles after
  // its last beat is accepted, its first staging read follows row 7 by at most 3 cycles, and its reads
  // follow each other without a gap.
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      ready_since_reset = 1'b1;
      beats_in = 0;
      last_beats.delete();
      last_rows.delete();
    end else begin
      ready_since_reset = ready_since_reset && out_ready;
      if (in_taken && !in_eof) begin
        beats_in = beats_in + 1;
        if (beats_in % 4 == 0) begin
          last_beats.push_back(cycle);
        end
      end
      if (row_pop && !row_marker && row_index == 3'd7) begin
        if (last_beats.size() == 0) begin
          $error("row 7 leaves the row FIFO before the tile's last beat is accepted");
        end else begin
          if (ready_since_reset) begin
            if (int'(cycle - last_beats[0]) > row_steps_peak) begin
              row_steps_peak = int'(cycle - last_beats[0]);
            end
            if (cycle - last_beats[0] > 5) begin
              $error("row 7 leaves the row FIFO %0d cycles after the tile's last beat", cycle - last_beats[0]);
            end
          end
          void'(last_beats.pop_front());
        end
        last_rows.push_back(cycle);
      end
      if (start) begin
        if (last_rows.size() == 0) begin
          $error("a tile starts before its row 7 leaves the row FIFO");
        end else begin
          if (ready_since_reset) begin
            tiles_timed = tiles_timed + 1;
            if (int'(cycle - last_rows[0]) > start_steps_peak) begin
              start_steps_peak = int'(cycle - last_rows[0]);
            end
            if (cycle - last_rows[0] > 3) begin
              $error("first staging read %0d cycles after the tile's row 7", cycle - last_rows[0]);
            end
          end
          void'(last_rows.pop_front());
        end
      end
      if (active && !issue && ready_since_reset) begin
        read_waits = read_waits + 1;
        $error("a staging read waits while out_ready has been high since reset");
      end
    end
  end

  final begin
    $display("slice checks %m: at most %0d output FIFO slots in use, count at most %0d; %0d map writes waited, at most %0d cycle; %0d tiles timed with out_ready high, row 7 at most %0d cycles after the last beat, first read at most %0d after row 7, %0d read waits",
             in_use_peak, committed_peak, map_waits, map_age_peak > 0 ? map_age_peak - 1 : 0, tiles_timed,
             row_steps_peak, start_steps_peak, read_waits);
  end

endmodule

bind ptc_slice ptc_slice_checks u_checks (
  .clk             (clk),
  .rst_n           (rst_n),
  .committed       (u_pack.committed),
  .merge_valid     (u_pack.merge_valid),
  .merge_used      (u_pack.merge_used),
  .beat_pop        (u_pack.beat_pop),
  .map_pending     (u_search.pending),
  .map_slot0       (u_search.pending_slot[0]),
  .map_slot1       (u_search.pending_slot[1]),
  .store_read      (store_read),
  .store_read_addr (store_read_addr),
  .out_ready       (out_ready),
  .in_taken        (in_valid && in_ready),
  .in_eof          (in_eof),
  .row_pop         (row_pop),
  .row_marker      (row_marker),
  .row_index       (row_index),
  .start           (u_pack.start),
  .active          (u_pack.active),
  .issue           (u_pack.issue)
);
