module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:255];
  integer row;

  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx)
      mem[addr_in] <= wd_in;
    else if (ce_in !== 1'b0 && we_in !== 1'b0)
      // an uncertain write may have hit any row
      for (row = 0; row < 256; row = row + 1)
        mem[row] <= {64{1'bx}};

    // a write cycle reads the old contents
    if (ce_in === 1'b1 && ^addr_in !== 1'bx)
      rd_out <= mem[addr_in];
    else
      rd_out <= {64{1'bx}};
  end

endmodule
