/^  assign start = /i\
  logic even_held;\
\
  always_ff @(posedge clk) begin\
    even_held <= even_write && primed && !active;\
  end\

s/!even_write && queue_room/!even_write \&\& !even_held \&\& queue_room/
