`timescale 1ns / 1ps

// Scan load and unload of the final netlist through the shared scan-in ports
module shift_tb;

  // Chains traced from the netlist. A scan-out port without a traced chain
  // keeps an out_length of 0.
  `include "shift_probes.svh"

  localparam real TEST_PERIOD = 2.5;
  localparam int TEST_RESET_CYCLES = 8;

  // Tester timing against shift_ph0
  localparam real INPUT_DELAY = 4.0;
  localparam real STROBE = 9.5;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic test_clk = 1'b0;
  logic test_rst_n = 1'b0;
  logic [SCAN_INPUTS-1:0] scan_in = '0;
  logic [SCAN_OUTPUTS-1:0] scan_out;
  logic shift_ph0_out;
  logic bist_done;
  logic bist_fail;

  bc7e dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_axis_tdata (256'd0),
    .s_axis_tuser (1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b0),
    .test_clk     (test_clk),
    .test_rst_n   (test_rst_n),
    .scan_mode    (1'b1),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .shift_ph0_out(shift_ph0_out),
    .bist_start   (1'b0),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  always #(TEST_PERIOD / 2) test_clk = !test_clk;

  // One pseudo-random bit for each scan-in port and shift
  logic stream [SCAN_INPUTS][RUN_SHIFTS];

  int errors = 0;
  int flop_checks = 0;
  int output_checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endtask

  // Every flop holds the bit that entered its chain LOAD_SHIFTS - shift
  // shifts into the load, seen at QN with the chain's polarity up to it.
  task automatic check_flop(input int pin, input int shift, input bit polarity, input logic value,
                            input string name);
    logic expected;
    expected = stream[pin][LOAD_SHIFTS - shift] ^ polarity;
    flop_checks++;
    if (value !== expected) begin
      fail($sformatf("%s holds %b, expected %b (scan_in[%0d], shift %0d)", name, value, expected, pin, shift));
    end
  endtask

  task automatic check_outputs(input int shift);
    logic expected;
    for (int j = 0; j < SCAN_OUTPUTS; j++) begin
      if (out_length[j] == 0 || shift < out_length[j] - 1) begin
        continue;
      end
      expected = stream[out_input[j]][shift - out_length[j] + 1] ^ out_inverts[j];
      output_checks++;
      if (scan_out[j] !== expected) begin
        fail($sformatf("scan_out[%0d] is %b in shift %0d, expected %b", j, scan_out[j], shift, expected));
      end
    end
  endtask

  // Shift activity for power
  // With +vcd=FILE the pins of every cell of the top and of tile N0 are
  // dumped for +vcd_shifts=N whole shift periods after the load, while every
  // chain carries random data. The power analysis reads activities by pin,
  // so the nets alone would leave the cells unannotated. The eight tiles
  // load the same bits, so one tile stands for all.
  string vcd_file;
  int vcd_shifts = 10;
  int vcd_end = -1;

  task automatic start_dump();
    $dumpfile(vcd_file);
    $dumpvars(2, dut);
    $dumpvars(2, dut.u_tile_n0);
  endtask

  int unsigned state = 32'h2545f491;

  function automatic bit next_bit();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  initial begin
    set_outputs();
    for (int j = 0; j < SCAN_OUTPUTS; j++) begin
      if (out_length[j] == 0) begin
        fail($sformatf("scan_out[%0d] has no traced chain", j));
      end
    end
    for (int pin = 0; pin < SCAN_INPUTS; pin++) begin
      for (int n = 0; n < RUN_SHIFTS; n++) begin
        stream[pin][n] = next_bit();
      end
    end
    for (int pin = 0; pin < SCAN_INPUTS; pin++) begin
      scan_in[pin] = stream[pin][0];
    end

    repeat (TEST_RESET_CYCLES) @(posedge test_clk);
    #0.3 test_rst_n = 1'b1;

    for (int n = 0; n < RUN_SHIFTS; n++) begin
      @(posedge shift_ph0_out);
      #(INPUT_DELAY);
      if (n + 1 < RUN_SHIFTS) begin
        for (int pin = 0; pin < SCAN_INPUTS; pin++) begin
          scan_in[pin] = stream[pin][n + 1];
        end
      end
      #(STROBE - INPUT_DELAY);
      check_outputs(n);
      if (n % 100 == 99) begin
        $display("shift %0d of %0d, %0d errors", n + 1, RUN_SHIFTS, errors);
        $fflush();
      end
      if (n == LOAD_SHIFTS - 1) begin
        check_load();
        $display("loaded %0d scan flops after %0d shifts, %0d errors", flop_checks, LOAD_SHIFTS, errors);
        $fflush();
        if ($value$plusargs("vcd=%s", vcd_file)) begin
          void'($value$plusargs("vcd_shifts=%d", vcd_shifts));
          vcd_end = n + vcd_shifts;
          $display("dumping shifts %0d to %0d to %s", n + 2, vcd_end + 1, vcd_file);
          start_dump();
        end
      end
      if (n == vcd_end) begin
        $dumpoff;
        $dumpflush;
      end
    end

    $display("FIGURE shift_sim_flops %0d", flop_checks);
    $display("FIGURE shift_sim_scan_out_bits %0d", output_checks);
    $display("FIGURE shift_sim_errors %0d", errors);
    if (errors == 0 && flop_checks == SCAN_FLOPS && SCAN_FLOPS > 0) begin
      $display("PASS scan shift: %0d flops loaded and %0d scan-out bits unloaded in %0d shifts",
               flop_checks, output_checks, RUN_SHIFTS);
    end else begin
      $display("FAIL scan shift: %0d errors", errors);
    end
    $finish;
  end

endmodule
