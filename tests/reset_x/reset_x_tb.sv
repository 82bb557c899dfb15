`timescale 1ps/1ps
module reset_x_tb;

  localparam int CORE_HALF_PERIOD = 555;
  localparam int HOST_HALF_PERIOD = 833;
  localparam int RESET_HOST_CYCLES = 8;
  localparam int RUN_CORE_CYCLES = 400;
  localparam int CHECK_CORE_CYCLES = 100;

  logic core_clk = 1'b0;
  logic host_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic hdr_valid = 1'b0;
  logic hdr_ready;
  logic [127:0] hdr_data = '0;
  logic match_valid;
  logic match_ready = 1'b1;
  logic [63:0] match_data;
  logic host_cmd_valid = 1'b0;
  logic host_cmd_ready;
  logic [127:0] host_cmd_data = '0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  int failures = 0;

  tagmatch dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .host_clk       (host_clk),
    .host_rst_n     (host_rst_n),
    .hdr_valid      (hdr_valid),
    .hdr_ready      (hdr_ready),
    .hdr_data       (hdr_data),
    .match_valid    (match_valid),
    .match_ready    (match_ready),
    .match_data     (match_data),
    .host_cmd_valid (host_cmd_valid),
    .host_cmd_ready (host_cmd_ready),
    .host_cmd_data  (host_cmd_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(CORE_HALF_PERIOD) core_clk = ~core_clk;

  // the host clock starts out of phase with the core clock
  initial begin
    #(300);
    forever #(HOST_HALF_PERIOD) host_clk = ~host_clk;
  end

  task automatic check_known(input string name, input logic [63:0] value, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) begin
        if (failures < 20)
          $display("reset_x: %s bit %0d is %b at %0t ps", name, bit_index, value[bit_index], $time);
        failures++;
      end
    end
  endtask

  initial begin
    repeat (RESET_HOST_CYCLES) @(posedge host_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge host_clk);
    host_rst_n = 1'b1;

    repeat (RUN_CORE_CYCLES - CHECK_CORE_CYCLES) @(posedge core_clk);

    // every edge of the last cycles, as the outputs are sampled
    repeat (CHECK_CORE_CYCLES) begin
      @(posedge core_clk);
      #(1);
      check_known("hdr_ready", {63'd0, hdr_ready}, 1);
      check_known("match_valid", {63'd0, match_valid}, 1);
      check_known("host_cmd_ready", {63'd0, host_cmd_ready}, 1);
      if (match_valid === 1'b1 || match_valid === 1'b0)
        check_known("match_data kind", match_data, 2);
    end

    $display("reset_x: hdr_ready=%b match_valid=%b match_data[1:0]=%b host_cmd_ready=%b after %0d core cycles",
             hdr_ready, match_valid, match_data[1:0], host_cmd_ready, RUN_CORE_CYCLES);
    if (failures == 0) begin
      $display("RESET_X PASS");
      $finish;
    end
    $display("RESET_X FAIL: %0d unknown control bits", failures);
    $fatal(1);
  end

endmodule
