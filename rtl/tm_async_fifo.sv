module tm_async_fifo (
  input  logic         test_enable,
  input  logic         write_clock,
  input  logic         write_clear,
  input  logic         write_enable,
  input  logic [127:0] write_data,
  output logic         write_full_next,
  input  logic         read_clock,
  input  logic         read_clear,
  input  logic         read_enable,
  output logic [127:0] read_data,
  output logic         read_empty
);

  wire [7:0][127:0] entries;

  logic [3:0] write_binary;
  logic [3:0] write_gray;
  logic [3:0] write_binary_next;
  logic [3:0] read_gray_seen;
  logic [3:0] read_binary_seen;

  logic [3:0] read_binary;
  logic [3:0] read_gray;
  logic [3:0] read_binary_next;
  logic [3:0] write_gray_seen;

  // write side
  always_comb begin
    if (write_clear)
      write_binary_next = 4'd0;
    else
      write_binary_next = write_binary + {3'd0, write_enable};
  end

  // The write pointer has no reset of its own. It is cleared only while the
  // read side is held stopped, so the read side never sees it step back.
  always_ff @(posedge write_clock) begin
    write_binary <= write_binary_next;
    write_gray <= write_binary_next ^ (write_binary_next >> 1);
  end

  // one clock gate per entry in place of 128 enable muxes
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic entry_clock;
    logic [127:0] entry_data;

    tm_clock_gate u_gate (
      .clock       (write_clock),
      .enable      (write_enable && write_binary[2:0] == 3'(entry)),
      .test_enable (test_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= write_data;
    end

    assign entries[entry] = entry_data;
  end

  tm_sync #(
    .WIDTH (4)
  ) u_read_sync (
    .clock (write_clock),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  always_comb begin
    for (int bit_index = 0; bit_index < 4; bit_index++)
      read_binary_seen[bit_index] = ^(read_gray_seen >> bit_index);
  end

  assign write_full_next = (write_binary_next - read_binary_seen) == 4'd8;

  // read side
  always_comb begin
    if (read_clear)
      read_binary_next = 4'd0;
    else
      read_binary_next = read_binary + {3'd0, read_enable};
  end

  always_ff @(posedge read_clock) begin
    read_binary <= read_binary_next;
    read_gray <= read_binary_next ^ (read_binary_next >> 1);
  end

  tm_sync #(
    .WIDTH (4)
  ) u_write_sync (
    .clock (read_clock),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  assign read_empty = read_gray == write_gray_seen;
  assign read_data = entries[read_binary[2:0]];

endmodule
