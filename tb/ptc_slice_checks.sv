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
  input logic [5:0] store_read_addr
);

  localparam int CAPACITY = 10;

  int in_use = 0;
  int in_use_peak = 0;
  int committed_peak = 0;
  int map_age [2] = '{0, 0};
  int map_age_peak = 0;
  int map_waits = 0;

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

  final begin
    $display("slice checks %m: at most %0d output FIFO slots in use, count at most %0d; %0d map writes waited, at most %0d cycle",
             in_use_peak, committed_peak, map_waits, map_age_peak > 0 ? map_age_peak - 1 : 0);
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
  .store_read_addr (store_read_addr)
);
