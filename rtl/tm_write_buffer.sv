module tm_write_buffer #(
  parameter int DEPTH = 6,
  parameter int WIDTH = 128
) (
  input  logic         clock,
  input  logic         reset_n,

  input  logic         write,
  input  logic [7:0]   write_address,
  input  logic [WIDTH-1:0] write_data,

  input  logic         read,
  input  logic [7:0]   read_address,
  input  logic         update_registered,
  input  logic [7:0]   update_read_address,
  input  logic         urgent,

  output logic         force_drain,
  output logic         drain,
  output logic [7:0]   drain_address,
  output logic [WIDTH-1:0] drain_data,
  output logic         update_clear,
  output logic         stale
);

  logic [DEPTH-1:0]        valid;
  logic [DEPTH-1:0][7:0]   address;
  logic [DEPTH-1:0][WIDTH-1:0] data;
  logic                    stage_valid;
  logic [7:0]              stage_address;
  logic [WIDTH-1:0]        stage_data;
  logic                    read_last;
  logic [7:0]              read_address_last;
  logic                    flushing;
  logic [7:0]              flush_address;

  logic                    occupied;
  logic                    pending;
  logic                    full;
  logic                    stage_flush;
  logic                    stage_update;
  logic                    stage_drain;
  logic                    stage_enter;
  logic [DEPTH-1:0]        stage_match;
  logic [DEPTH-1:0]        flush_match;
  logic [DEPTH-1:0]        update_match;
  logic [DEPTH-1:0]        first_valid;
  logic [DEPTH-1:0]        first_free;
  logic [DEPTH-1:0]        drain_select;
  logic [DEPTH-1:0]        enter_select;

  // A write group's row is staged for one cycle with no selection, because its data and
  // address arrive late in the cycle of the decision. Every row selection below works
  // from registers. A staged row counts as buffered.
  assign occupied = valid != '0;
  assign pending = occupied || stage_valid;
  assign full = valid == '1;
  assign stage_flush = stage_valid && stage_address == flush_address;
  assign stage_update = stage_valid && stage_address == update_read_address;

  // rows are distinct within the buffer, so they can be written to the bank in any order
  always_comb begin
    stale = read_last && stage_valid && stage_address == read_address_last;
    for (int i = 0; i < DEPTH; i++) begin
      stage_match[i] = valid[i] && address[i] == stage_address;
      flush_match[i] = valid[i] && address[i] == flush_address;
      update_match[i] = valid[i] && address[i] == update_read_address;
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
  assign update_clear = update_registered
      ? !(|update_match) && !stage_update && !(write && write_address == update_read_address)
      : !pending && !write;

  // A full buffer writes a row ahead of the reads when the staged row needs a place. So does
  // a buffer that holds a row just returned stale, so that the read asked for again finds it
  // in the bank, and one that holds the row of an urgent read of the update engine. The
  // staged row goes to the bank directly only when the buffer is empty, which keeps the
  // older copy of a row from overwriting a newer one.
  assign force_drain = (stage_valid && full && !(|stage_match))
                    || (flushing && (|flush_match || (stage_flush && !occupied)))
                    || (urgent && !update_clear && pending);
  assign drain = force_drain || (pending && !read);
  assign stage_drain = drain && !occupied;
  assign stage_enter = stage_valid && !stage_drain;

  always_comb begin
    drain_select = first_valid;
    if (flushing && |flush_match)
      drain_select = flush_match;
    else if (urgent && update_registered && |update_match)
      drain_select = update_match;
    enter_select = stage_match;
    if (!(|stage_match))
      enter_select = full ? drain_select : first_free;
  end

  always_comb begin
    drain_address = occupied ? '0 : stage_address;
    drain_data = occupied ? '0 : stage_data;
    for (int i = 0; i < DEPTH; i++)
      if (drain_select[i]) begin
        drain_address = drain_address | address[i];
        drain_data = drain_data | data[i];
      end
  end

  always_ff @(posedge clock) begin
    if (!reset_n) begin
      valid <= '0;
      stage_valid <= 1'b0;
      read_last <= 1'b0;
      flushing <= 1'b0;
    end
    else begin
      stage_valid <= write;
      read_last <= read;
      flushing <= stale || (flushing && (|flush_match || stage_flush) && !(drain && (|flush_match || !occupied)));
      for (int i = 0; i < DEPTH; i++)
        if (stage_enter && enter_select[i])
          valid[i] <= 1'b1;
        else if (drain && occupied && drain_select[i])
          valid[i] <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    stage_address <= write_address;
    stage_data <= write_data;
    read_address_last <= read_address;
    if (stale)
      flush_address <= read_address_last;
    for (int i = 0; i < DEPTH; i++)
      if (stage_enter && enter_select[i]) begin
        address[i] <= stage_address;
        data[i] <= stage_data;
      end
  end

endmodule
