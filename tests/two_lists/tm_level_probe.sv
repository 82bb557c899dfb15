module tm_level_probe
  import tm_pkg::*;
(
  input logic                          clock,
  input logic [MEMORIES-1:0]           write_enable,
  input logic [MEMORIES-1:0][7:0]      write_address,
  input logic [4:0][63:0]              tree_write_data
);

  // copies of the bin table and the four node banks, kept from their writes
  logic [63:0] rows [5][256];

  initial begin
    tm_reference::levels_probed = 1'b1;
    for (int m = 0; m < 5; m++)
      for (int r = 0; r < 256; r++)
        rows[m][r] = '0;
  end

  always @(posedge clock)
    for (int m = 0; m < 5; m++)
      if (write_enable[m])
        rows[m][write_address[m]] <= tree_write_data[m];

  // level of the leaf on a hash's path, 0 where the path ends in an empty slot
  function automatic int leaf_level(logic [15:0] hash);
    logic [63:0] row;
    logic [10:0] slot;
    row = rows[0][hash[15:8]];
    for (int level = 1; level <= 4; level++) begin
      slot = tree_slot(row[43:0], hash_select(hash[7:0], 3'(level)));
      if (slot[10])
        return level;
      if (slot[9:0] == 10'd0)
        return 0;
      row = rows[1 + int'(slot[9:8])][slot[7:0]];
    end
    return 0;
  endfunction

  // read between edges, when the writes of the last edge have landed
  always @(negedge clock)
    for (int i = 0; i < 2; i++)
      tm_reference::level_seen[i] = leaf_level(tm_reference::level_hash[i]);

endmodule

bind tm_node_store tm_level_probe u_level_probe (
  .clock           (clock),
  .write_enable    (write_enable),
  .write_address   (write_address),
  .tree_write_data (tree_write_data)
);
