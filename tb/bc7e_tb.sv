// Self-checking testbench of the bc7e partition
module bc7e_tb;

  import bc7e_pkg::*;

  localparam int MAX_BEATS = 4096;
  localparam int MAX_BLOCKS = 2048;

  // beat flags, the top byte of each line of a beat file
  localparam logic [7:0] FLAG_TUSER = 8'h01;
  localparam logic [7:0] FLAG_COMPLETE = 8'h02;
  localparam logic [7:0] FLAG_BIST = 8'h08;
  localparam logic [7:0] FLAG_BIST_TWICE = 8'h10;
  localparam logic [7:0] FLAG_BIST_EXTRA = 8'h20;
  localparam logic [7:0] FLAG_STALL = 8'h40;

  // timing of the bench, in port cycles
  localparam int BIST_PULSE = 16;
  localparam int BIST_SECOND_BEAT_GAP = 12;
  localparam int BIST_REQUEST_SYNC = 8;
  localparam int BIST_HOLD_CHECK = 1500;
  localparam int STALL_CYCLES = 300;
  localparam int RESET_QUIET = 2;
  localparam int FAIL_SETTLE_CYCLES = 2;
  localparam int FAIL_CLEAR_EDGES = 2;
  localparam int PROGRESS_LIMIT = 8000;
  localparam int WINDOW_SKIP = 16;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int TEST_RESET_CYCLES = 8;
  localparam int PHASE_RELEASE_MIN = 3;
  localparam int PHASE_RELEASE_MAX = 4;
  localparam int SATURATION_QUIET = 400;
  localparam int STEP_CYCLES = 48;
  localparam int CREDIT_RESET_EDGE = 5;
  localparam int METERED_GROUP = 16;
  localparam int METERED_SWEEP = 2;
  localparam int METERED_PERIOD = 157;
  localparam real TEST_PERIOD_NS = 2.5;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [255:0] s_axis_tdata = '0;
  logic s_axis_tuser = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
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

  // run settings
  string test_name = "workload";
  string scenario = "workload";
  int seed = 1;
  real period_ns = 1.0;
  bit stagger = 1'b0;
  bit with_resets = 1'b0;
  bit long_stalls = 1'b0;
  bit metered = 1'b0;
  bit credit_reset = 1'b0;
  int gap_percent = 0;
  int ready_percent = 100;
  bit expect_fault = 1'b0;

  // vectors
  logic [263:0] beats [MAX_BEATS];
  logic [127:0] expected [MAX_BLOCKS];
  logic [31:0] lengths [2];
  int beat_count = 0;
  int block_count = 0;
  int expect_index [MAX_BEATS];
  int block_of_first [MAX_BEATS];

  // error reporting
  int errors = 0;

  function automatic real now_ns();
    return $realtime / 1ns;
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test=%s", errors, test_name);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR test=%s seed=%0d at %0.3f ns: %s", test_name, seed, now_ns(), message);
    if (errors >= 10) begin
      finish_run();
    end
  endtask

  // plusargs and vectors
  task automatic load_run();
    string prefix;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    void'($urandom(seed));

    case (test_name)
      "workload": begin
        scenario = "workload";
      end
      "backpressure": begin
        scenario = "mixed";
        gap_percent = 25;
        ready_percent = 55;
        long_stalls = 1'b1;
        metered = 1'b1;
      end
      "config": begin
        scenario = "config";
        gap_percent = 15;
        ready_percent = 75;
      end
      "reset": begin
        scenario = "reset";
        gap_percent = 10;
        ready_percent = 70;
        with_resets = 1'b1;
        credit_reset = 1'b1;
      end
      "bist": begin
        scenario = "bist";
        gap_percent = 10;
        ready_percent = 80;
      end
      // Only on the SRAM model with a stuck bit, which scripts/bench_fault.sh builds
      "bist_fault": begin
        scenario = "bist";
        gap_percent = 10;
        ready_percent = 80;
        expect_fault = 1'b1;
      end
      "corner": begin
        scenario = "corner";
        gap_percent = 10;
        ready_percent = 70;
      end
      "tables": begin
        scenario = "tables";
        gap_percent = 20;
        ready_percent = 65;
      end
      "stagger": begin
        scenario = "stagger";
        gap_percent = 10;
        ready_percent = 80;
        stagger = 1'b1;
      end
      default: begin
        $display("ERROR unknown +test=%s", test_name);
        $display("BENCH FAIL unknown test");
        $finish;
      end
    endcase

    prefix = {"tests/cases/", scenario};
    $readmemh({prefix, "_length.hex"}, lengths);
    beat_count = int'(lengths[0]);
    block_count = int'(lengths[1]);
    if (beat_count < 1 || beat_count > MAX_BEATS || block_count < 1 || block_count > MAX_BLOCKS) begin
      $display("ERROR bad vector lengths %0d %0d for %s", beat_count, block_count, scenario);
      $display("BENCH FAIL vectors");
      $finish;
    end
    $readmemh({prefix, "_beats.hex"}, beats, 0, beat_count - 1);
    $readmemh({prefix, "_expect.hex"}, expected, 0, block_count - 1);

    // expected result of each completing beat, and the block of each first beat
    begin
      int completed = 0;
      for (int i = 0; i < beat_count; i++) begin
        expect_index[i] = -1;
        block_of_first[i] = -1;
        if ((beats[i][256 +: 8] & FLAG_COMPLETE) != 0) begin
          expect_index[i] = completed;
          if (i > 0) begin
            block_of_first[i - 1] = completed;
          end
          completed++;
        end
      end
      if (completed != block_count) begin
        $display("ERROR %s holds %0d blocks, its length file %0d", scenario, completed, block_count);
        $display("BENCH FAIL vectors");
        $finish;
      end
    end
    $display("test=%s seed=%0d period_ns=%0.3f scenario=%s beats=%0d blocks=%0d",
             test_name, seed, period_ns, scenario, beat_count, block_count);
  endtask

  // clocks
  initial begin
    #(0.5 * TEST_PERIOD_NS * 1ns);
    forever #(0.5 * TEST_PERIOD_NS * 1ns) test_clk = ~test_clk;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    forever #(0.5 * period_ns * 1ns) clk = ~clk;
  end

  // port clock: clk, or shift_ph0_out in the stagger run
  task automatic port_negedge();
    if (stagger) begin
      @(negedge shift_ph0_out);
    end else begin
      @(negedge clk);
    end
  endtask

  // source state
  int position = 0;
  int block_start = -1;
  bit offering = 1'b0;
  int offer_kind = 0;
  logic [255:0] offer_data = '0;
  logic offer_user = 1'b0;
  int hold_off = 0;
  int no_gap_cycles = 0;
  bit restore_pending = 1'b0;
  bit have_mode = 1'b0;
  logic [255:0] last_mode_beat = '0;
  int since_second_beat = 1000;

  localparam int OFFER_FILE = 0;
  localparam int OFFER_RESTORE = 1;

  // scoreboard
  int pending [$];
  int compared = 0;
  int lost = 0;
  real first_beat_ns [MAX_BLOCKS];

  // sink state
  int stall_left = 0;
  bit m_hold = 1'b0;
  logic [127:0] m_hold_data = '0;

  // directed drain state
  bit hold_sink = 1'b0;
  bit steady_source = 1'b0;
  int releases = 0;
  int blocks_since_reset = 0;
  int quiet_cycles = 0;
  int credit_resets = 0;
  int metered_releases = 0;

  // self-test state
  bit bist_active = 1'b0;
  int bist_cycles = 0;
  int bist_runs_left = 0;
  bit bist_started = 1'b0;
  bit bist_extra = 1'b0;
  bit bist_extra_sent = 1'b0;
  int bist_started_at = 0;
  int bist_pulse_left = 0;
  int bist_hold = 0;
  int bist_count = 0;
  logic done_before = 1'b0;
  bit closed_reported = 1'b0;

  // self-test result order
  bit result_known = 1'b0;
  logic done_sampled = 1'b0;
  logic failed_sampled = 1'b0;
  int failed_steady = 0;

  // reset state
  bit in_reset = 1'b0;
  bit reset_reported = 1'b0;
  bit first_reset = 1'b1;
  bit ready_after_reset = 1'b0;
  int reset_cycles = 0;
  int since_release = 1000;
  bit resets_finished = 1'b1;
  int core_resets = 0;
  int test_resets = 0;
  int reset_edges = 0;

  // rising edges of the port clock since rst_n fell
  always @(negedge rst_n) begin
    reset_edges = 0;
  end

  always @(posedge clk) begin
    if (!stagger && !rst_n) begin
      reset_edges++;
    end
  end

  always @(posedge shift_ph0_out) begin
    if (stagger && !rst_n) begin
      reset_edges++;
    end
  end

  // run state
  int cycle = 0;
  int idle_cycles = 0;

  function automatic logic [7:0] flags_of(input int index);
    return beats[index][256 +: 8];
  endfunction

  task automatic request_bist();
    closed_reported = 1'b0;
    bist_start = 1'b1;
    bist_pulse_left = BIST_PULSE;
    bist_cycles = 0;
    bist_started = !bist_done;
    bist_started_at = 0;
  endtask

  // self-test pins
  task automatic step_bist(input logic done, input logic failed);
    if (bist_pulse_left > 0) begin
      bist_pulse_left--;
      if (bist_pulse_left == 0) begin
        bist_start = 1'b0;
      end
    end

    if (!bist_active) begin
      if (done && !done_before) begin
        fail("bist_done rose with no self-test requested");
      end
      if (!done && done_before) begin
        fail("bist_done fell with no self-test requested");
      end
      if (bist_hold > 0) begin
        bist_hold--;
      end
      done_before = done;
      return;
    end

    bist_cycles++;
    if (!done && !bist_started) begin
      bist_started = 1'b1;
      bist_started_at = bist_cycles;
    end

    // a second request while the test runs must be ignored
    if (bist_extra && !bist_extra_sent && bist_started && !done
        && bist_cycles >= bist_started_at + 40 && bist_pulse_left == 0) begin
      bist_start = 1'b1;
      bist_pulse_left = BIST_PULSE;
      bist_extra_sent = 1'b1;
    end

    if (done && !done_before && bist_started) begin
      bist_count++;
      idle_cycles = 0;
      $display("self-test %0d finished at %0.3f ns, %0d cycles after its request, bist_fail=%0b",
               bist_count, now_ns(), bist_cycles, failed);
      if (failed && !expect_fault) begin
        fail($sformatf("self-test %0d failed on a good memory", bist_count));
      end
      if (!failed && expect_fault) begin
        fail($sformatf("self-test %0d reported a good memory, expected bist_fail=1", bist_count));
      end
      bist_runs_left--;
      if (bist_runs_left > 0) begin
        request_bist();
      end else begin
        bist_active = 1'b0;
        bist_hold = bist_extra ? BIST_HOLD_CHECK : 200;
      end
    end else if (bist_cycles > 20000) begin
      fail("self-test did not finish within 20000 cycles of its request");
      bist_active = 1'b0;
    end
    done_before = done;
  endtask

  // Outputs are sampled once a cycle after the rising edge, so a change of
  // bist_fail between two samples happened on that edge, and it may happen
  // only when bist_done is low in both samples.
  task automatic check_result_order(input logic done, input logic failed);
    int held = (failed == failed_sampled) ? failed_steady + 1 : 0;

    if (result_known) begin
      if (held == 0 && done && !done_sampled) begin
        fail("bist_fail changed on the clk edge at which bist_done rose");
      end else if (held == 0 && !done && done_sampled) begin
        fail("bist_fail changed on the clk edge at which bist_done fell");
      end else if (held == 0 && done) begin
        fail("bist_fail changed while bist_done is high");
      end else if (done && !done_sampled && held < FAIL_SETTLE_CYCLES) begin
        fail($sformatf("bist_done rose with bist_fail steady for only %0d of the %0d cycles before",
                       held, FAIL_SETTLE_CYCLES));
      end
    end

    failed_steady = held;
    done_sampled = done;
    failed_sampled = failed;

    // From a random start both pins are known once the first reset has cleared them.
    if (!rst_n && reset_edges >= FAIL_CLEAR_EDGES) begin
      result_known = 1'b1;
    end
  endtask

  // block port
  task automatic step_sink(input logic valid, input logic [127:0] data);
    bit ready;
    if (m_hold) begin
      if (!valid) begin
        fail("m_axis_tvalid fell before the block was taken");
      end else if (data !== m_hold_data) begin
        fail($sformatf("m_axis_tdata changed while waiting for ready: %032h then %032h",
                       m_hold_data, data));
      end
    end

    if (hold_sink) begin
      ready = valid && releases > 0;
      if (ready) begin
        releases--;
      end
    end else if (stall_left > 0) begin
      stall_left--;
      ready = 1'b0;
    end else if (long_stalls && $urandom_range(0, 399) == 0) begin
      stall_left = $urandom_range(100, 500);
      ready = 1'b0;
    end else begin
      ready = ($urandom_range(0, 99) < ready_percent);
    end
    m_axis_tready = ready;

    if (valid && ready) begin
      idle_cycles = 0;
      if (pending.size() == 0) begin
        fail($sformatf("output block %032h with no block in flight", data));
      end else begin
        int index = pending.pop_front();
        if (data !== expected[index]) begin
          fail($sformatf("block %0d: expected %032h, got %032h", index, expected[index], data));
        end
        compared++;
      end
    end
    m_hold = valid && !ready;
    m_hold_data = data;
  endtask

  // texel port
  task automatic choose_offer();
    if (offering) begin
      return;
    end
    if (restore_pending) begin
      offering = 1'b1;
      offer_kind = OFFER_RESTORE;
      offer_data = last_mode_beat;
      offer_user = 1'b1;
      return;
    end
    if (hold_off > 0) begin
      hold_off--;
      return;
    end
    if (position >= beat_count) begin
      return;
    end
    if (bist_active && block_start < 0) begin
      return;
    end
    if (no_gap_cycles == 0 && gap_percent > 0 && !steady_source && $urandom_range(0, 99) < gap_percent) begin
      return;
    end
    offering = 1'b1;
    offer_kind = OFFER_FILE;
    offer_data = beats[position][255:0];
    offer_user = (flags_of(position) & FLAG_TUSER) != 0;
  endtask

  task automatic accept_file_beat();
    logic [7:0] flags = flags_of(position);
    if ((flags & FLAG_TUSER) != 0) begin
      block_start = -1;
      if (offer_data[3:0] == OP_MODE) begin
        last_mode_beat = offer_data;
        have_mode = 1'b1;
      end
    end else if ((flags & FLAG_COMPLETE) != 0) begin
      pending.push_back(expect_index[position]);
      block_start = -1;
      since_second_beat = 0;
      blocks_since_reset++;
    end else begin
      block_start = position;
      if (block_of_first[position] >= 0) begin
        first_beat_ns[block_of_first[position]] = now_ns();
      end
    end
    if ((flags & FLAG_STALL) != 0) begin
      stall_left = STALL_CYCLES;
    end
    if ((flags & FLAG_BIST) != 0) begin
      bist_active = 1'b1;
      bist_runs_left = ((flags & FLAG_BIST_TWICE) != 0) ? 2 : 1;
      bist_extra = (flags & FLAG_BIST_EXTRA) != 0;
      bist_extra_sent = 1'b0;
      request_bist();
      if ((flags & (FLAG_TUSER | FLAG_COMPLETE)) == 0) begin
        hold_off = BIST_SECOND_BEAT_GAP;
      end
    end
    position++;
  endtask

  task automatic step_source(input logic ready);
    bit accepted;

    // the partition must stay closed from a self-test request to its end
    if (bist_active && bist_cycles > BIST_REQUEST_SYNC && block_start < 0
        && since_second_beat > 1 && ready && !closed_reported) begin
      fail($sformatf("s_axis_tready is high %0d cycles after a self-test request", bist_cycles));
      closed_reported = 1'b1;
    end

    choose_offer();
    if (no_gap_cycles > 0) begin
      no_gap_cycles--;
    end

    s_axis_tvalid = offering;
    s_axis_tdata = offering ? offer_data : {8{$urandom}};
    s_axis_tuser = offering ? offer_user : 1'b0;

    accepted = offering && ready;
    if (since_second_beat < 1000) begin
      since_second_beat++;
    end
    quiet_cycles = (offering && !accepted) ? quiet_cycles + 1 : 0;
    if (!accepted) begin
      return;
    end

    idle_cycles = 0;
    offering = 1'b0;
    if (offer_kind == OFFER_RESTORE) begin
      restore_pending = 1'b0;
    end else begin
      accept_file_beat();
    end
  endtask

  // Outputs change only on rising edges and we drive only on falling ones, so
  // every handshake of the next rising edge is already known here.
  task automatic step();
    logic ready = s_axis_tready;
    logic valid = m_axis_tvalid;
    logic [127:0] data = m_axis_tdata;
    logic done = bist_done;
    logic failed = bist_fail;

    cycle++;
    idle_cycles++;
    check_result_order(done, failed);

    if (!rst_n) begin
      if (!in_reset) begin
        reset_reported = 1'b0;
        reset_cycles = 0;
      end
      reset_cycles++;
      // From a random start the reset synchroniser's output can already be
      // low, and a zero-delay flop clears only on that output's edge or the
      // next clock edge, so the first reset's first cycle is not judged.
      // bist_fail is cleared by the synchronous reset, and may keep its value
      // until the second rising edge after rst_n falls.
      if ((ready !== 1'b0 || valid !== 1'b0 || done !== 1'b0
           || (reset_edges >= FAIL_CLEAR_EDGES && failed !== 1'b0))
          && !reset_reported && !(first_reset && reset_cycles == 1)) begin
        fail($sformatf({"rst_n is low for %0d cycles and %0d rising edges but ",
                        "tready=%b m_tvalid=%b bist_done=%b bist_fail=%b"},
                       reset_cycles, reset_edges, ready, valid, done, failed));
        reset_reported = 1'b1;
      end
      if (!in_reset) begin
        in_reset = 1'b1;
        ready_after_reset = 1'b0;
        lost += pending.size();
        pending.delete();
        if (block_start >= 0) begin
          position = block_start;
          block_start = -1;
        end
        offering = 1'b0;
        restore_pending = have_mode;
        hold_off = 0;
        m_hold = 1'b0;
        stall_left = 0;
        done_before = 1'b0;
        blocks_since_reset = 0;
        quiet_cycles = 0;
      end
      s_axis_tvalid = 1'b0;
      m_axis_tready = 1'b0;
      idle_cycles = 0;
      since_release = 0;
      return;
    end

    if (in_reset) begin
      in_reset = 1'b0;
      first_reset = 1'b0;
      since_release = 0;
    end
    if (since_release < RESET_QUIET && ready) begin
      fail($sformatf("s_axis_tready is high %0d cycles after rst_n rose", since_release));
    end
    if (!ready_after_reset && ready) begin
      ready_after_reset = 1'b1;
      $display("s_axis_tready rose %0d cycles after rst_n", since_release);
    end
    if (since_release < 1000) begin
      since_release++;
    end

    step_bist(done, failed);
    step_sink(valid, data);
    step_source(ready);
  endtask

  function automatic bit run_complete();
    return position >= beat_count && !offering && !restore_pending && !bist_active
           && bist_hold == 0 && pending.size() == 0 && resets_finished;
  endfunction

  // Resets in mid-traffic, each at its minimum length. We assert them in the
  // first half of a cycle, after the handshakes of its rising edge.
  task automatic assert_resets(input int kind);
    real core_low = CORE_RESET_CYCLES * period_ns;
    real test_low = TEST_RESET_CYCLES * TEST_PERIOD_NS;
    @(posedge clk);
    #(period_ns * ($urandom_range(10, 40) / 100.0) * 1ns);
    case (kind)
      0: begin
        $display("rst_n low at %0.3f ns, %0d blocks in flight", now_ns(), pending.size());
        core_resets++;
        rst_n = 1'b0;
        #(core_low * 1ns);
        rst_n = 1'b1;

        // a self-test request this soon after the release must be ignored
        if (core_resets == 1) begin
          #(period_ns * 1ns);
          bist_start = 1'b1;
          #(BIST_PULSE * period_ns * 1ns);
          bist_start = 1'b0;
        end
      end
      1: begin
        $display("test_rst_n low at %0.3f ns", now_ns());
        test_resets++;
        test_rst_n = 1'b0;
        #(test_low * 1ns);
        test_rst_n = 1'b1;
        no_gap_cycles = 3;
      end
      default: begin
        $display("rst_n and test_rst_n low at %0.3f ns, %0d blocks in flight", now_ns(), pending.size());
        core_resets++;
        test_resets++;
        fork
          begin
            rst_n = 1'b0;
            #(core_low * 1ns);
            rst_n = 1'b1;
          end
          begin
            test_rst_n = 1'b0;
            #(test_low * 1ns);
            test_rst_n = 1'b1;
          end
        join
        no_gap_cycles = 3;
      end
    endcase
  endtask

  // Core reset with a failed self-test on the pins
  // Only the fault run ends with bist_fail high, so only there can the reset
  // be seen to clear it. rst_n falls in the first half of a cycle, as in
  // assert_resets, and the port loop goes on judging every cycle.
  task automatic reset_after_fault();
    if (bist_done !== 1'b1 || bist_fail !== 1'b1) begin
      fail($sformatf("bist_done=%b bist_fail=%b before the last reset, expected both high", bist_done, bist_fail));
    end

    fork
      begin
        @(posedge clk);
        #(0.25 * period_ns * 1ns);
        $display("rst_n low at %0.3f ns after the last self-test", now_ns());
        core_resets++;
        rst_n = 1'b0;
        #(CORE_RESET_CYCLES * period_ns * 1ns);
        rst_n = 1'b1;
      end
    join_none

    repeat (CORE_RESET_CYCLES + 64) begin
      port_negedge();
      step();
    end
  endtask

  // Held sink
  // Once the port has refused a beat for SATURATION_QUIET cycles, every tile
  // has spent all its credits, and each result let go frees one slot in the
  // tile that the collector takes from next.
  task automatic saturate(output bit saturated);
    hold_sink = 1'b1;
    steady_source = 1'b1;
    wait (quiet_cycles >= SATURATION_QUIET || position >= beat_count);
    saturated = quiet_cycles >= SATURATION_QUIET;
    if (!saturated) begin
      fail("the vectors ran out before the port stalled under a held sink");
    end
  endtask

  task automatic release_sink();
    hold_sink = 1'b0;
    steady_source = 1'b0;
  endtask

  // one block port handshake, on the rising edge after this returns
  task automatic let_one_go();
    releases = 1;
    wait (releases == 0);
  endtask

  // Core reset with a result credit in flight
  // The tile pulses credit_ret for the freed slot on the fifth rising edge
  // after the handshake, so rst_n falls while that credit is on its way to the
  // distributor. The credit counters are checked at the ports: the port must
  // stall after as many blocks as after power-up, and then take exactly one
  // block for each result let go, which brings every tile in turn to its last
  // credit.
  task automatic reset_with_credit_in_flight();
    bit saturated;
    int reference;
    int earlier;

    saturate(saturated);
    reference = blocks_since_reset;
    $display("port stalled after %0d blocks with the sink held", reference);
    if (saturated && reference < TILES * RESULT_SLOTS) begin
      fail($sformatf("port stalled after %0d blocks, fewer than the %0d result slots",
                     reference, TILES * RESULT_SLOTS));
    end

    let_one_go();
    @(posedge clk);
    repeat (CREDIT_RESET_EDGE) @(posedge clk);
    #(0.2 * period_ns * 1ns);
    $display("rst_n low at %0.3f ns with a result credit in flight, %0d blocks in flight",
             now_ns(), pending.size());
    credit_resets++;
    rst_n = 1'b0;
    #(CORE_RESET_CYCLES * period_ns * 1ns);
    rst_n = 1'b1;

    saturate(saturated);
    $display("port stalled after %0d blocks with the sink held after the reset", blocks_since_reset);
    if (saturated && blocks_since_reset != reference) begin
      fail($sformatf("port stalled after %0d blocks after a reset with a credit in flight, %0d after power-up",
                     blocks_since_reset, reference));
    end
    for (int k = 0; k < TILES && saturated; k++) begin
      earlier = blocks_since_reset;
      let_one_go();
      repeat (STEP_CYCLES) @(posedge clk);
      if (blocks_since_reset != earlier + 1) begin
        fail($sformatf("release %0d after the reset admitted %0d blocks, expected 1",
                       k, blocks_since_reset - earlier));
      end
    end
    release_sink();
  endtask

  // Metered drain
  // Results go one at a time with every credit spent, eight to a period, so
  // the take from each tile meets the push of the block that its previous
  // take let in, with RESULT_SLOTS - 1 results in the queue. METERED_PERIOD is
  // that take-to-push delay as measured on the RTL. It is not part of the
  // interface, so the period is swept a few cycles either side, each value
  // long enough for every tile.
  task automatic metered_drain();
    bit saturated;
    int base;
    int next;
    int spacing;
    int remainder = 0;

    saturate(saturated);
    base = blocks_since_reset;
    next = cycle;
    for (int offset = -METERED_SWEEP; offset <= METERED_SWEEP && saturated; offset++) begin
      spacing = METERED_PERIOD + offset;
      for (int k = 0; k < METERED_GROUP && position < beat_count; k++) begin
        wait (cycle >= next);
        if (blocks_since_reset != base + metered_releases) begin
          fail($sformatf("%0d results let go one at a time admitted %0d blocks",
                         metered_releases, blocks_since_reset - base));
          base = blocks_since_reset - metered_releases;
        end
        let_one_go();
        metered_releases++;
        remainder += spacing;
        next += remainder / TILES;
        remainder %= TILES;
      end
    end
    $display("metered drain: %0d results let go one at a time", metered_releases);
    release_sink();
  endtask

  initial begin : metered_driver
    @(posedge clk);
    if (metered) begin
      metered_drain();
    end
  end

  initial begin : reset_driver
    static int kinds [6] = '{0, 1, 2, 0, 2, 1};
    int target;
    @(posedge clk);
    if (with_resets) begin
      resets_finished = 1'b0;
      if (credit_reset) begin
        reset_with_credit_in_flight();
      end
      foreach (kinds[k]) begin
        target = compared + $urandom_range(10, 20);
        while (compared < target && position < beat_count) begin
          @(posedge clk);
        end
        if (position >= beat_count) begin
          break;
        end
        repeat ($urandom_range(0, 7)) @(posedge clk);
        assert_resets(kinds[k]);
        repeat (40) @(posedge clk);
      end
      resets_finished = 1'b1;
    end
  end

  // quadrature divider seen at shift_ph0_out
  real last_phase_rise = -1.0;
  real phase_period = 0.0;
  bit divider_checked = 1'b0;
  int release_edges = -1;

  always @(negedge test_rst_n) begin
    last_phase_rise = -1.0;
    release_edges = -1;
  end

  // The first rise comes on the third or fourth test_clk edge after the
  // release: two synchroniser stages, which may take the release on either of
  // two edges, and then the divider's own register.
  always @(posedge test_rst_n) begin
    release_edges = 0;
  end

  always @(posedge test_clk) begin
    if (release_edges >= 0 && test_rst_n) begin
      release_edges++;
      if (release_edges > PHASE_RELEASE_MAX) begin
        fail($sformatf("shift_ph0_out still low %0d test_clk edges after test_rst_n rose", release_edges));
        release_edges = -1;
      end
    end
  end

  always @(posedge shift_ph0_out) begin
    if (release_edges >= 0 && release_edges < PHASE_RELEASE_MIN) begin
      fail($sformatf("shift_ph0_out rose on test_clk edge %0d after test_rst_n rose, expected %0d or %0d",
                     release_edges, PHASE_RELEASE_MIN, PHASE_RELEASE_MAX));
    end
    release_edges = -1;
    if (!test_rst_n && now_ns() > 1.0) begin
      fail("shift_ph0_out rose while test_rst_n is low");
    end else if (last_phase_rise >= 0.0) begin
      phase_period = now_ns() - last_phase_rise;
      if (phase_period < 4 * TEST_PERIOD_NS - 0.01 || phase_period > 4 * TEST_PERIOD_NS + 0.01) begin
        fail($sformatf("shift_ph0_out period %0.3f ns, expected %0.1f", phase_period, 4 * TEST_PERIOD_NS));
      end
      divider_checked = 1'b1;
    end
    last_phase_rise = test_rst_n ? now_ns() : -1.0;
  end

  // watchdog
  initial begin : watchdog
    real limit_ns;
    #1ns;
    limit_ns = (stagger ? 10.0 : period_ns) * (40 * beat_count + 40000);
    #(limit_ns * 1ns);
    fail($sformatf("watchdog: run not finished after %0.0f ns", limit_ns));
    finish_run();
  end

  // startup resets
  task automatic startup_resets();
    real unit_ns = stagger ? 4 * TEST_PERIOD_NS : period_ns;
    #(0.2 * period_ns * 1ns);
    rst_n = 1'b0;
    test_rst_n = 1'b0;
    #((TEST_RESET_CYCLES + 2) * TEST_PERIOD_NS * 1ns);
    test_rst_n = 1'b1;
    if (stagger) begin
      repeat (CORE_RESET_CYCLES + 4) @(posedge shift_ph0_out);
    end else begin
      repeat (CORE_RESET_CYCLES + 4) @(posedge clk);
    end
    #(0.25 * unit_ns * 1ns);
    rst_n = 1'b1;
  endtask

  // the port loop
  initial begin
    int last;
    real window_ns;
    load_run();
    scan_mode = stagger;
    scan_en = 1'b0;
    fork
      startup_resets();
    join_none

    // The stagger run's port clock comes from the design, which from a random
    // start can fall at time 0 with rst_n still high, and a handshake counted
    // there never reached the design, so nothing counts before the first reset.
    wait (rst_n === 1'b0);

    forever begin
      port_negedge();
      step();
      if (idle_cycles > PROGRESS_LIMIT) begin
        fail($sformatf("no progress for %0d cycles: beat %0d of %0d, %0d blocks pending, tready=%b",
                       PROGRESS_LIMIT, position, beat_count, pending.size(), s_axis_tready));
        finish_run();
      end
      if (run_complete()) begin
        break;
      end
    end

    // nothing may come out once every block has been returned
    repeat (64) begin
      port_negedge();
      step();
    end
    if (expect_fault) begin
      reset_after_fault();
    end
    if (compared + lost != block_count) begin
      fail($sformatf("%0d blocks compared and %0d lost in resets, of %0d", compared, lost, block_count));
    end
    if (!divider_checked) begin
      fail("shift_ph0_out never showed a full period");
    end
    if (with_resets && (core_resets < 4 || test_resets < 4)) begin
      fail($sformatf("only %0d core and %0d test resets applied", core_resets, test_resets));
    end

    if (credit_reset && credit_resets != 1) begin
      fail("the reset with a result credit in flight was not applied");
    end
    if (metered && metered_releases != (2 * METERED_SWEEP + 1) * METERED_GROUP) begin
      fail($sformatf("the metered drain let %0d results go, expected %0d",
                     metered_releases, (2 * METERED_SWEEP + 1) * METERED_GROUP));
    end

    $display("test=%s: %0d blocks compared, %0d lost in %0d core resets, %0d test resets, %0d self-tests, %0d cycles",
             test_name, compared, lost, core_resets + credit_resets, test_resets, bist_count, cycle);
    if (test_name == "workload") begin
      last = block_count - 1;
      window_ns = first_beat_ns[last] - first_beat_ns[WINDOW_SKIP];
      $display("FIGURE window_start_ns %0.3f", first_beat_ns[WINDOW_SKIP]);
      $display("FIGURE window_end_ns %0.3f", first_beat_ns[last]);
      $display("FIGURE gtexel_per_s %0.4f", 16.0 * (last - WINDOW_SKIP) / window_ns);
    end
    finish_run();
  end

endmodule
