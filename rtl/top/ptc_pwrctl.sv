module ptc_pwrctl #(
  parameter int CLAMP_COPIES = 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [5:0]                   bank_rst_n,
  input  logic                         test_mode,
  input  logic                         codec_enable,
  input  logic                         clamp_enable,
  input  logic                         slice_reset,
  input  logic [2:0]                   stream_enable,
  output logic [5:0][CLAMP_COPIES-1:0] clamp,
  output logic                         scan_clamp,
  output logic [5:0]                   slice_rst_n,
  output logic [5:0]                   slice_enable,
  output logic [2:0]                   stream_active
);

  // Clamp enables, slice reset and enable of every slice sit in its clamp bank and take the bank's own
  // reset copy. Each clamp enable copy drives only its own group of gates. Keep stops synthesis from
  // merging the copies again, and it holds only on a register of its own block, not on bits of one vector.
  for (genvar s = 0; s < 6; s++) begin : g_slice
    logic [CLAMP_COPIES-1:0] clamp_q;

    for (genvar c = 0; c < CLAMP_COPIES; c++) begin : g_copy
      (* keep *)
      always_ff @(posedge clk) begin
        clamp_q[c] <= ~bank_rst_n[s] | clamp_enable;
      end
    end

    // A disable closes the stream at cmpK_ready (stream_active) alone, so the beats and the marker that
    // the top has already taken still reach the slice and a frame can end; a tile cut in mid-tile waits
    // in the slice for its remaining beats.
    (* keep *)
    always_ff @(posedge clk) begin
      slice_rst_n[s] <= bank_rst_n[s] & ~slice_reset;
      slice_enable[s] <= bank_rst_n[s];
    end

    // test mode releases the clamps so slice chains reach the top pins
    assign clamp[s] = clamp_q & {CLAMP_COPIES{~test_mode}};
  end

  // scan outputs stay clamped whenever test mode is off
  assign scan_clamp = ~test_mode;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      stream_active[k] <= rst_n & codec_enable & stream_enable[k] & ~slice_reset;
    end
  end

endmodule
