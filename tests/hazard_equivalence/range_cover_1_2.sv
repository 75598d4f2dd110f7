// The range compare of release 1.2's hazard tracker, with the end formed as its transport stage forms it.
module range_cover (
  input  logic [47:0] start,
  input  logic [7:0]  count,
  input  logic [47:0] lba,
  output logic        cover
);

  logic [48:0] stop;

  assign stop = {1'b0, start} + {41'd0, count};
  assign cover = (start <= lba) && ({1'b0, lba} < stop);

endmodule
