module tm_node_store
  import tm_pkg::*;
(
  input  logic                                   clock,
  input  logic                                   reset_n,

  input  logic [MEMORIES-1:0]                    write_enable,
  input  logic [MEMORIES-1:0][7:0]               write_address,
  input  logic [4:0][63:0]                       tree_write_data,
  input  logic [1:0][127:0]                      receive_write_data,

  input  logic [CONTEXTS-1:0]                    context_request,
  input  logic [CONTEXTS-1:0][MEMORIES-1:0]      context_memory,
  input  logic [CONTEXTS-1:0][7:0]               context_address,
  input  logic [CONTEXTS-1:0][CONTEXTS-1:0]      context_older,
  output logic [CONTEXTS-1:0][MEMORIES-1:0]      context_grant,

  input  logic                                   update_request,
  input  logic [MEMORIES-1:0]                    update_urgent,
  input  logic [MEMORIES-1:0]                    update_memory,
  input  logic [7:0]                             update_address,
  input  logic                                   update_registered,
  input  logic [7:0]                             update_read_address,
  output logic [MEMORIES-1:0]                    update_grant,
  output logic                                   bin_refused,
  output logic                                   update_bin_refused,

  input  logic                                   leaf_request,
  input  logic [1:0]                             leaf_memory,
  input  logic [7:0]                             leaf_address,
  output logic [1:0]                             leaf_grant,

  output logic [4:0][63:0]                       tree_read_data,
  output logic [1:0][127:0]                      receive_read_data,
  output logic [1:0]                             receive_stale,
  output logic                                   bin_stale,
  output logic [511:0]                           next_bank
);

  logic [CONTEXTS-1:0]               wants [MEMORIES];
  logic [CONTEXTS-1:0]               wins [MEMORIES];
  logic [MEMORIES-1:0]               update_wins;
  logic [MEMORIES-1:0]               leaf_wants;
  logic [MEMORIES-1:0]               leaf_wins;
  logic [MEMORIES-1:0]               enable;
  logic [MEMORIES-1:0]               port_write;
  logic [MEMORIES-1:0][7:0]          address;
  logic [MEMORIES-1:0]               port_blocked;
  logic [MEMORIES-1:0]               update_blocked;
  logic [MEMORIES-1:0]               read;
  logic [1:0]                        force_drain;
  logic [1:0]                        drain;
  logic [1:0][7:0]                   drain_address;
  logic [1:0][127:0]                 drain_data;
  logic [1:0]                        update_clear;
  logic                              bin_force_drain;
  logic                              bin_drain;
  logic [7:0]                        bin_drain_address;
  logic [63:0]                       bin_drain_data;
  logic                              bin_update_clear;

  // Node writes take their port at once. Bin table and receive writes go through a buffer
  // that writes the memory in a cycle without a read.
  always_comb begin
    for (int m = 0; m < MEMORIES; m++) begin
      port_blocked[m] = write_enable[m];
      update_blocked[m] = write_enable[m];
      if (m == MEMORY_BIN) begin
        port_blocked[m] = bin_force_drain;
        update_blocked[m] = bin_force_drain | !bin_update_clear;
      end
      if (m >= MEMORY_RECEIVE) begin
        port_blocked[m] = force_drain[(m - MEMORY_RECEIVE) % 2];
        update_blocked[m] = force_drain[(m - MEMORY_RECEIVE) % 2] | !update_clear[(m - MEMORY_RECEIVE) % 2];
      end
    end
  end

  // writes, then an urgent update read, then the busy-leaf unit, then the oldest requesting
  // context, then a buffered receive write
  logic [CONTEXTS-1:0][CONTEXTS-1:0] older_than;

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++)
      for (int d = 0; d < CONTEXTS; d++)
        older_than[c][d] = context_older[d][c];
  end

  always_comb begin
    logic [MEMORIES-1:0] memory;
    logic                blocked;
    for (int m = 0; m < MEMORIES; m++) begin
      for (int c = 0; c < CONTEXTS; c++) begin
        memory = context_memory[c];
        wants[m][c] = context_request[c] & memory[m];
      end
      leaf_wants[m] = (m >= MEMORY_RECEIVE) && leaf_request && leaf_memory[(m - MEMORY_RECEIVE) % 2];
      update_wins[m] = update_request & update_memory[m] & !update_blocked[m] & (update_urgent[m] | (!(|wants[m]) & !leaf_wants[m]));
      leaf_wins[m] = leaf_wants[m] & !port_blocked[m] & !update_urgent[m];
      blocked = port_blocked[m] | update_urgent[m] | leaf_wants[m];
      for (int c = 0; c < CONTEXTS; c++)
        wins[m][c] = wants[m][c] & !blocked & !(|(wants[m] & older_than[c]));
      read[m] = (|wins[m]) | update_wins[m] | leaf_wins[m];
    end
  end

  // port pins, the late context addresses through one OR gate
  always_comb begin
    for (int m = 0; m < MEMORIES; m++) begin
      port_write[m] = write_enable[m];
      address[m] = write_address[m];
      if (m == MEMORY_BIN) begin
        port_write[m] = bin_drain;
        address[m] = bin_drain_address;
      end
      if (m >= MEMORY_RECEIVE) begin
        port_write[m] = drain[(m - MEMORY_RECEIVE) % 2];
        address[m] = drain_address[(m - MEMORY_RECEIVE) % 2];
      end
      enable[m] = port_write[m] | (|wants[m]) | update_wins[m] | leaf_wins[m];
      if (!port_write[m]) begin
        address[m] = update_wins[m] ? update_address : leaf_wins[m] ? leaf_address : 8'd0;
        for (int c = 0; c < CONTEXTS; c++)
          if (wins[m][c])
            address[m] = address[m] | context_address[c];
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    tm_write_buffer u_buffer (
      .clock             (clock),
      .reset_n           (reset_n),
      .write             (write_enable[MEMORY_RECEIVE + b]),
      .write_address     (write_address[MEMORY_RECEIVE + b]),
      .write_data        (receive_write_data[b]),
      .read              (read[MEMORY_RECEIVE + b]),
      .read_address      (address[MEMORY_RECEIVE + b]),
      .update_registered (update_registered),
      .update_read_address (update_read_address),
      .urgent            (update_request & update_urgent[MEMORY_RECEIVE + b]),
      .force_drain       (force_drain[b]),
      .drain             (drain[b]),
      .drain_address     (drain_address[b]),
      .drain_data        (drain_data[b]),
      .update_clear      (update_clear[b]),
      .stale             (receive_stale[b])
    );
  end

  tm_write_buffer #(
    .DEPTH (4),
    .WIDTH (64)
  ) u_bin_buffer (
    .clock               (clock),
    .reset_n             (reset_n),
    .write               (write_enable[MEMORY_BIN]),
    .write_address       (write_address[MEMORY_BIN]),
    .write_data          (tree_write_data[0]),
    .read                (read[MEMORY_BIN]),
    .read_address        (address[MEMORY_BIN]),
    .update_registered   (update_registered),
    .update_read_address (update_read_address),
    .urgent              (update_request & update_urgent[MEMORY_BIN]),
    .force_drain         (bin_force_drain),
    .drain               (bin_drain),
    .drain_address       (bin_drain_address),
    .drain_data          (bin_drain_data),
    .update_clear        (bin_update_clear),
    .stale               (bin_stale)
  );

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++)
      for (int m = 0; m < MEMORIES; m++)
        context_grant[c][m] = wins[m][c];
  end

  // Bank of the next link of every receive row, as the write groups leave it. Walks reserve
  // their next read from it, because the returning row names its bank too late for a grant.
  always_ff @(posedge clock)
    for (int b = 0; b < 2; b++)
      for (int r = 0; r < 256; r++)
        if (write_enable[MEMORY_RECEIVE + b] && write_address[MEMORY_RECEIVE + b] == 8'(r))
          next_bank[b * 256 + r] <= receive_write_data[b][ROW_NEXT + 8];

  assign update_grant = update_wins;
  assign leaf_grant = leaf_wins[MEMORY_RECEIVE +: 2];
  assign bin_refused = |(wants[MEMORY_BIN] & ~wins[MEMORY_BIN]);
  assign update_bin_refused = update_request & update_memory[MEMORY_BIN] & !update_wins[MEMORY_BIN];

  tm_sram_256x64 u_bin_table (
    .clock      (clock),
    .enable     (enable[MEMORY_BIN]),
    .write      (port_write[MEMORY_BIN]),
    .address    (address[MEMORY_BIN]),
    .write_data (bin_drain_data),
    .read_data  (tree_read_data[0])
  );

  tm_sram_256x64 u_node_bank0 (
    .clock      (clock),
    .enable     (enable[MEMORY_NODE]),
    .write      (write_enable[MEMORY_NODE]),
    .address    (address[MEMORY_NODE]),
    .write_data (tree_write_data[1]),
    .read_data  (tree_read_data[1])
  );

  tm_sram_256x64 u_node_bank1 (
    .clock      (clock),
    .enable     (enable[MEMORY_NODE + 1]),
    .write      (write_enable[MEMORY_NODE + 1]),
    .address    (address[MEMORY_NODE + 1]),
    .write_data (tree_write_data[2]),
    .read_data  (tree_read_data[2])
  );

  tm_sram_256x64 u_node_bank2 (
    .clock      (clock),
    .enable     (enable[MEMORY_NODE + 2]),
    .write      (write_enable[MEMORY_NODE + 2]),
    .address    (address[MEMORY_NODE + 2]),
    .write_data (tree_write_data[3]),
    .read_data  (tree_read_data[3])
  );

  tm_sram_256x64 u_node_bank3 (
    .clock      (clock),
    .enable     (enable[MEMORY_NODE + 3]),
    .write      (write_enable[MEMORY_NODE + 3]),
    .address    (address[MEMORY_NODE + 3]),
    .write_data (tree_write_data[4]),
    .read_data  (tree_read_data[4])
  );

  tm_sram_256x128 u_receive_bank0 (
    .clock      (clock),
    .enable     (enable[MEMORY_RECEIVE]),
    .write      (port_write[MEMORY_RECEIVE]),
    .address    (address[MEMORY_RECEIVE]),
    .write_data (drain_data[0]),
    .read_data  (receive_read_data[0])
  );

  tm_sram_256x128 u_receive_bank1 (
    .clock      (clock),
    .enable     (enable[MEMORY_RECEIVE + 1]),
    .write      (port_write[MEMORY_RECEIVE + 1]),
    .address    (address[MEMORY_RECEIVE + 1]),
    .write_data (drain_data[1]),
    .read_data  (receive_read_data[1])
  );

endmodule
