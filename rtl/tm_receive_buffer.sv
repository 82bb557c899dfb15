module tm_receive_buffer #(
  parameter int DEPTH = 6
) (
  input  logic         clock,
  input  logic         reset_n,

  input  logic         write,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,

  input  logic         read,
  input  logic [7:0]   read_address,
  input  logic         update_registered,
  input  logic [7:0]   update_address,
  input  logic         urgent,

  output logic         force_drain,
  output logic         drain,
  output logic [7:0]   drain_address,
  output logic [127:0] drain_data,
  output logic         update_clear,
  output logic         stale
);

  logic [DEPTH-1:0]        valid;
  logic [DEPTH-1:0][7:0]   address;
  logic [DEPTH-1:0][127:0] data;
  logic                    read_last;
  logic [7:0]              read_address_last;
  logic                    flushing;
  logic [7:0]              flush_address;

  logic                    occupied;
  logic                    full;
  logic [DEPTH-1:0]        write_match;
  logic [DEPTH-1:0]        flush_match;
  logic [DEPTH-1:0]        update_match;
  logic [DEPTH-1:0]        first_valid;
  logic [DEPTH-1:0]        first_free;
  logic [DEPTH-1:0]        drain_select;
  logic [DEPTH-1:0]        write_select;

  assign occupied = valid != '0;
  assign full = valid == '1;

  // entries hold distinct rows, so they can be written to the bank in any order
  always_comb begin
    stale = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      write_match[i] = valid[i] && address[i] == write_address;
      flush_match[i] = valid[i] && address[i] == flush_address;
      update_match[i] = valid[i] && address[i] == update_address;
      if (read_last && valid[i] && address[i] == read_address_last)
        stale = 1'b1;
    end
    first_valid = '0;
    first_free = '0;
    for (int i = DEPTH - 1; i >= 0; i--) begin
      if (valid[i])
        first_valid = DEPTH'(1) << i;
      else
        first_free = DEPTH'(1) << i;
    end
  end

  // The update engine reads no row that is buffered or written in this cycle. Its address is
  // compared only when it comes from a register, and any other read of the engine waits for
  // an empty buffer.
  assign update_clear = update_registered ? !(|update_match) && !(write && write_address == update_address) : !occupied && !write;

  // A full buffer writes a row ahead of the reads when a new row arrives. So does a buffer
  // that holds a row just returned stale, so that the read asked for again finds it in the
  // bank, and one that holds the row of an urgent read of the update engine.
  assign force_drain = (write && full && !(|write_match)) || (flushing && |flush_match) || (urgent && !update_clear && occupied);
  assign drain = force_drain || (occupied && !read);

  always_comb begin
    drain_select = first_valid;
    if (flushing && |flush_match)
      drain_select = flush_match;
    else if (urgent && |update_match)
      drain_select = update_match;
    write_select = write_match;
    if (!(|write_match))
      write_select = full ? drain_select : first_free;
  end

  always_comb begin
    drain_address = '0;
    drain_data = '0;
    for (int i = 0; i < DEPTH; i++)
      if (drain_select[i]) begin
        drain_address = drain_address | address[i];
        drain_data = drain_data | data[i];
      end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      valid <= '0;
      read_last <= 1'b0;
      flushing <= 1'b0;
    end
    else begin
      read_last <= read;
      flushing <= stale || (flushing && |flush_match && !drain);
      for (int i = 0; i < DEPTH; i++)
        if (write && write_select[i])
          valid[i] <= 1'b1;
        else if (drain && drain_select[i])
          valid[i] <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    read_address_last <= read_address;
    if (stale)
      flush_address <= read_address_last;
    for (int i = 0; i < DEPTH; i++)
      if (write && write_select[i]) begin
        address[i] <= write_address;
        data[i] <= write_data;
      end
  end

endmodule
