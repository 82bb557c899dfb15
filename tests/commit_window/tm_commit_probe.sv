module tm_commit_probe (
  input logic         take,
  input logic [127:0] data,
  input logic         commit
);

  initial
    tm_reference::engine_probed = 1'b1;

  always_comb begin
    tm_reference::engine_take = take;
    tm_reference::engine_data = data;
    tm_reference::engine_commit = commit;
  end

endmodule

// sequence_stepping is the last cycle of a post's write group, exact or wildcard
bind tm_update tm_commit_probe u_commit_probe (
  .take   (take_command),
  .data   (cmd_data),
  .commit (sequence_stepping)
);
