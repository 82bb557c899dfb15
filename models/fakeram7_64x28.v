module fakeram7_64x28 (
  output reg [27:0] rd_out,
  input      [5:0]  addr_in,
  input             we_in,
  input      [27:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [27:0] mem [0:63];
  integer row;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx)
      mem[addr_in] <= wd_in;
    else if (ce_in !== 1'b0 && we_in !== 1'b0)
      // an uncertain write may have hit any row
      for (row = 0; row < 64; row = row + 1)
        mem[row] <= {28{1'bx}};

    // a write cycle reads the old contents
    if (ce_in === 1'b1 && ^addr_in !== 1'bx)
      rd_out <= mem[addr_in];
    else
      rd_out <= {28{1'bx}};
  end

endmodule
