module tm_host_ingress (
  input  logic         host_clk,
  input  logic         host_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_reset_n,
  input  logic         core_running,
  input  logic         scan_en,
  input  logic         host_cmd_valid,
  output logic         host_cmd_ready,
  input  logic [127:0] host_cmd_data,
  output logic         cmd_valid,
  input  logic         cmd_ready,
  output logic [127:0] cmd_data
);

  logic host_reset_n;
  logic core_reset_caught_n;
  logic core_reset_seen;
  logic running_seen;
  logic flush_ack_seen;
  logic flush_request;
  logic host_running;
  logic host_ready;
  logic [2:0] settle_count;
  logic settled;
  logic host_push;
  logic host_clear;
  logic host_open;

  logic request_seen;
  logic flush_ack;
  logic core_free;
  logic core_load;
  logic core_stop;
  logic core_resume;

  logic write_full_next;
  logic [127:0] read_data;
  logic read_empty;

  // host-domain reset state, set by either pin
  // A core reset can begin and end between two host_clk edges, so it is first
  // caught by a synchronizer that asserts at once and releases two host_clk
  // edges after the pin. The assertion of either reset then passes the
  // two-flop synchronizer as well as the release, so that the FIFO pointers
  // and entry clock gates, which have no reset, see it only at a host_clk edge.
  tm_reset_sync u_core_reset_catch (
    .clock        (host_clk),
    .reset_n      (core_rst_n),
    .sync_reset_n (core_reset_caught_n)
  );

  tm_sync u_host_reset (
    .clock (host_clk),
    .d     (host_rst_n & core_reset_caught_n),
    .q     (host_reset_n)
  );

  // read-side reset state
  // core_reset_n asserts between edges, so the read pointer and the flush
  // handshake take a synchronized copy of it.
  tm_sync u_core_reset_sync (
    .clock (core_clk),
    .d     (core_reset_n),
    .q     (core_reset_seen)
  );

  tm_sync u_running_sync (
    .clock (host_clk),
    .d     (core_running),
    .q     (running_seen)
  );

  tm_sync u_ack_sync (
    .clock (host_clk),
    .d     (flush_ack),
    .q     (flush_ack_seen)
  );

  tm_sync u_request_sync (
    .clock (core_clk),
    .d     (flush_request),
    .q     (request_seen)
  );

  // host side of the flush handshake
  assign settled = &settle_count;
  assign host_clear = flush_request & settled & flush_ack_seen;
  assign host_open = ~flush_request & ~host_running & ~flush_ack_seen;
  assign host_push = host_cmd_valid & host_cmd_ready;

  // An acknowledge seen in the first cycles after a reset can still answer an
  // earlier request, so the flush trusts none until seven cycles have passed.
  always_ff @(posedge host_clk) begin
    if (!host_reset_n)
      settle_count <= 3'd0;
    else if (!settled)
      settle_count <= settle_count + 3'd1;
  end

  always_ff @(posedge host_clk) begin
    if (!host_reset_n) begin
      flush_request <= 1'b1;
      host_running <= 1'b0;
      host_ready <= 1'b0;
    end
    else begin
      if (host_clear)
        flush_request <= 1'b0;
      if (host_open)
        host_running <= 1'b1;
      host_ready <= (host_running | host_open) & running_seen & ~write_full_next;
    end
  end

  // ready falls at the edge where the write side enters reset
  assign host_cmd_ready = host_ready & host_reset_n;

  tm_async_fifo u_fifo (
    .test_enable     (scan_en),
    .write_clock     (host_clk),
    .write_clear     (host_clear),
    .write_enable    (host_push),
    .write_data      (host_cmd_data),
    .write_full_next (write_full_next),
    .read_clock      (core_clk),
    .read_clear      (core_stop | ~core_reset_seen),
    .read_enable     (core_load),
    .read_data       (read_data),
    .read_empty      (read_empty)
  );

  // core side of the flush handshake
  assign core_free = ~cmd_valid | cmd_ready;

  assign core_load = ~flush_ack & ~request_seen & ~read_empty & core_free;
  assign core_stop = ~flush_ack & request_seen & core_free;

  // Leaving the flush waits for the cleared write pointer as well as the
  // dropped request, because the two cross in separate synchronizers. After a
  // core reset it also waits for the end of initialisation, by which time no
  // synchronizer still holds a value from before the reset.
  assign core_resume = flush_ack & ~request_seen & read_empty & core_running;

  always_ff @(posedge core_clk) begin
    if (!core_reset_seen) begin
      flush_ack <= 1'b1;
      cmd_valid <= 1'b0;
    end
    else begin
      if (core_stop)
        flush_ack <= 1'b1;
      else if (core_resume)
        flush_ack <= 1'b0;
      if (core_load)
        cmd_valid <= 1'b1;
      else if (cmd_ready)
        cmd_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_load)
      cmd_data <= read_data;
  end

endmodule
