`timescale 1ns / 1ps

// Four-state reset of the final netlists from an unknown start
module reset_tb;

  import bc7e_pkg::*;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int TEST_RESET_CYCLES = 8;
  localparam int AFTER_RESET_CYCLES = 120;
  localparam real CLK_PERIOD = 1.0;
  localparam real TEST_PERIOD = 2.5;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [255:0] s_axis_tdata = '0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic test_clk = 1'b0;
  logic test_rst_n = 1'b1;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [TILE_CHAINS+TOP_CHAINS-1:0] scan_in = '0;
  logic [8*TILE_CHAINS+TOP_CHAINS-1:0] scan_out;
  logic shift_ph0_out;
  logic bist_start = 1'b0;
  logic bist_done;
  logic bist_fail;

  bc7e dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .s_axis_tdata (s_axis_tdata),
    .s_axis_tuser (s_axis_tuser),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .test_clk     (test_clk),
    .test_rst_n   (test_rst_n),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .shift_ph0_out(shift_ph0_out),
    .bist_start   (bist_start),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

  always #(CLK_PERIOD / 2) clk = !clk;
  always #(TEST_PERIOD / 2) test_clk = !test_clk;

  // Tile ports
  logic [TILES-1:0] res_valid;
  logic [TILES-1:0] credit_ret;

  assign res_valid = {dut.u_tile_s3.res_valid, dut.u_tile_s2.res_valid, dut.u_tile_s1.res_valid,
                      dut.u_tile_s0.res_valid, dut.u_tile_n3.res_valid, dut.u_tile_n2.res_valid,
                      dut.u_tile_n1.res_valid, dut.u_tile_n0.res_valid};
  assign credit_ret = {dut.u_tile_s3.credit_ret, dut.u_tile_s2.credit_ret, dut.u_tile_s1.credit_ret,
                       dut.u_tile_s0.credit_ret, dut.u_tile_n3.credit_ret, dut.u_tile_n2.credit_ret,
                       dut.u_tile_n1.credit_ret, dut.u_tile_n0.credit_ret};

  int errors = 0;
  int checks = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0.3f ns: %s", $realtime, message);
    end
  endtask

  task automatic expect_low(input string name, input logic value);
    checks++;
    if (value !== 1'b0) begin
      fail($sformatf("%s is %b during reset, not 0", name, value));
    end
  endtask

  task automatic expect_known(input string name, input logic [TILES-1:0] value, input int width);
    checks++;
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i]) && width == 1) begin
        fail($sformatf("%s is %b after reset", name, value[i]));
      end else if ($isunknown(value[i])) begin
        fail($sformatf("%s of tile %0d is %b after reset", name, i, value[i]));
      end
    end
  endtask

  // Port flops clear on the falling edge of rst_n itself, so the outputs are
  // checked between that edge and the next clock edge as well. bist_fail's
  // register has no asynchronous clear: the interface's Resets section has it
  // cleared at the second rising edge of clk after rst_n falls
  // (BIST_FAIL_CLEAR_EDGES), and it is checked from that edge on.
  localparam int BIST_FAIL_CLEAR_EDGES = 2;
  task automatic check_in_reset(input int edges);
    expect_low("s_axis_tready", s_axis_tready);
    expect_low("m_axis_tvalid", m_axis_tvalid);
    expect_low("bist_done", bist_done);
    if (edges >= BIST_FAIL_CLEAR_EDGES) begin
      expect_low("bist_fail", bist_fail);
    end
  endtask

  task automatic check_after_reset();
    expect_known("s_axis_tready", s_axis_tready, 1);
    expect_known("m_axis_tvalid", m_axis_tvalid, 1);
    expect_known("bist_done", bist_done, 1);
    expect_known("bist_fail", bist_fail, 1);
    expect_known("shift_ph0_out", shift_ph0_out, 1);
    expect_known("res_valid", res_valid, TILES);
    expect_known("credit_ret", credit_ret, TILES);
    // m_axis_tdata has no reset value and is read only with m_axis_tvalid.
    if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) begin
      fail($sformatf("m_axis_tdata is %h while m_axis_tvalid is 1", m_axis_tdata));
    end
  endtask

  // Credits returned by each tile after the release
  int credits [TILES];
  bit counting = 1'b0;

  always @(posedge clk) begin
    if (counting) begin
      for (int t = 0; t < TILES; t++) begin
        credits[t] += credit_ret[t] === 1'b1;
      end
    end
  end

  int tready_cycle = 0;
  string returned;

  initial begin
    // Power-up with every flop unknown, then both resets together for their
    // minimum lengths. The releases fall between clock edges, as they would
    // from asynchronous pins.
    #2.2;
    rst_n = 1'b0;
    test_rst_n = 1'b0;

    fork
      #(TEST_RESET_CYCLES * TEST_PERIOD) test_rst_n = 1'b1;
      begin
        fork
          #(CORE_RESET_CYCLES * CLK_PERIOD) rst_n = 1'b1;
          begin
            #0.2 check_in_reset(0);
            for (int edges = 1; edges <= CORE_RESET_CYCLES; edges++) begin
              @(posedge clk);
              #0.1 check_in_reset(edges);
            end
          end
        join

        counting = 1'b1;
        check_after_reset();
        for (int cycle = 1; cycle <= AFTER_RESET_CYCLES; cycle++) begin
          @(negedge clk);
          check_after_reset();
          if (tready_cycle == 0 && s_axis_tready === 1'b1) begin
            tready_cycle = cycle;
          end
        end
      end
    join

    if (tready_cycle == 0) begin
      fail($sformatf("s_axis_tready never rose in %0d cycles after the release", AFTER_RESET_CYCLES));
    end
    for (int t = 0; t < TILES; t++) begin
      if (credits[t] != RESULT_SLOTS) begin
        fail($sformatf("tile %0d returned %0d credits after reset, not %0d", t, credits[t], RESULT_SLOTS));
      end
    end

    returned = "";
    for (int t = 0; t < TILES; t++) begin
      returned = {returned, $sformatf(" %0d", credits[t])};
    end
    $display("credits returned after the release, tiles 0 to %0d:%s", TILES - 1, returned);
    $display("FIGURE reset_tready_cycles %0d", tready_cycle);
    $display("FIGURE reset_sim_checks %0d", checks);
    $display("FIGURE reset_sim_errors %0d", errors);
    if (errors == 0) begin
      $display("PASS four-state reset: no control output unknown in %0d cycles after reset", AFTER_RESET_CYCLES);
    end else begin
      $display("FAIL four-state reset: %0d errors", errors);
    end
    $finish;
  end

endmodule
