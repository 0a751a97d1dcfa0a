// formal model of the 64x256 macro: a read returns any value
module fakeram7_64x256 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [5:0]   addr_in,
  input  wire [255:0] wd_in,
  output wire [255:0] rd_out
);

  (* anyseq *) wire [255:0] any_data;

  assign rd_out = any_data;

endmodule
