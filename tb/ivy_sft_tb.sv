// ============================================================================
// ivy_sft_tb.sv : self-checking testbench of the flow table
// ============================================================================

`timescale 1ns/1ps

module ivy_sft_tb;

  import ivy_sft_model_pkg::*;

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam logic [15:0] ADDRESS_ID           = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL      = 16'h0001;
  localparam logic [15:0] ADDRESS_STATUS       = 16'h0002;
  localparam logic [15:0] ADDRESS_IDLE_EPOCHS  = 16'h0003;
  localparam logic [15:0] ADDRESS_EPOCH_CYCLES = 16'h0004;
  localparam logic [15:0] ADDRESS_STASH_DEPTH  = 16'h0005;
  localparam logic [15:0] ADDRESS_COUNTERS     = 16'h0010;
  localparam logic [15:0] ADDRESS_PATH         = 16'h0100;

  localparam logic [31:0] BLOCK_ID             = 32'h5354_0001;
  localparam int          EPOCH_CYCLES_RESET   = 32'h0010_0000;
  localparam int          CORE_RESET_CYCLES    = 16;
  localparam int          REG_RESET_CYCLES     = 6;
  localparam int          INIT_MIN_CYCLES      = 256;
  localparam int          INIT_MAX_CYCLES      = 280;
  localparam int          ACK_BOUND            = 8;
  localparam int          REG_ACK_MIN_CYCLES   = 3;
  localparam int          REG_ACK_PERIOD_MIN   = 6;
  localparam int          SWEEP_CYCLES_MAX     = 320;
  localparam int          LATENCY_CAP          = 10;
  localparam int          HANG_CYCLES          = 3000;
  localparam int          SCRATCH_PATH         = 250;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  // The reset pins start released and fall at time 0, so that the
  // asynchronous sets of the reset stages see an edge, as their
  // level-sensitive pins do in silicon from a random start state.
  logic         clk_core   = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         clk_reg    = 1'b0;
  logic         rst_reg_n  = 1'b1;
  logic         desc_valid;
  logic [159:0] desc_data;
  logic         desc_ready;
  logic         dec_valid;
  logic [63:0]  dec_data;
  logic         dec_ready;
  logic         reg_req;
  logic         reg_write;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic         test_mode;
  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  ivy_sft dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .desc_valid (desc_valid),
    .desc_data  (desc_data),
    .desc_ready (desc_ready),
    .dec_valid  (dec_valid),
    .dec_data   (dec_data),
    .dec_ready  (dec_ready),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run options
  // --------------------------------------------------------------------------
  string  test_list;
  string  test_name;
  string  tests [$];
  int     seed;
  int     phase_ps;
  real    period_ns;
  real    core_high_ns;
  real    core_low_ns;

  initial begin
    // +test=NAME or a comma-separated list of names, run in turn
    if (!$value$plusargs("test=%s", test_list)) test_list = "directed";
    test_name = test_list;
    begin
      int first;
      first = 0;
      for (int i = 0; i <= test_list.len(); i++)
        if (i == test_list.len() || test_list[i] == ",") begin
          if (i > first) tests.push_back(test_list.substr(first, i - 1));
          first = i + 1;
        end
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("phase_ps=%d", phase_ps)) phase_ps = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.909;
    core_high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
    core_low_ns  = period_ns - core_high_ns;
  end

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  // clk_reg starts phase_ps after clk_core, so runs see different alignments
  initial begin
    clk_core = 1'b0;
    #0.001;
    forever begin
      #(core_low_ns) clk_core = 1'b1;
      #(core_high_ns) clk_core = 1'b0;
    end
  end

  initial begin
    clk_reg = 1'b0;
    #0.001;
    #(phase_ps / 1000.0);
    forever #2.5 clk_reg = ~clk_reg;
  end

  longint cycle;
  longint reg_cycle;

  initial begin
    cycle     = 0;
    reg_cycle = 0;
  end

  always @(posedge clk_core) cycle <= cycle + 1;
  always @(posedge clk_reg) reg_cycle <= reg_cycle + 1;

  always @(posedge rst_reg_n) reg_release_cycle = reg_cycle;

  // --------------------------------------------------------------------------
  // Failure reporting
  // --------------------------------------------------------------------------
  function automatic void fail(string reason);
    $display("BENCH FAIL %s (test %s, cycle %0d, %0t)", reason, test_name, cycle, $time);
    $finish;
  endfunction

  // --------------------------------------------------------------------------
  // Model and stimulus state
  // --------------------------------------------------------------------------
  ivy_sft_model model;
  ivy_sft_keys  keys;

  typedef struct {
    descriptor_t d;
    longint      accepted;
    int          epoch_low;
  } pending_t;

  descriptor_t  send_queue [$];
  pending_t     inflight   [$];
  descriptor_t  offered;
  logic [33:0]  next_handle;
  bit           swap_of [logic [103:0]];

  bit           started;
  int           gap_percent;
  int           dec_ready_percent;
  longint       decided_count;
  longint       last_progress;
  longint       last_latency;
  decision_t    last_decision;
  int           status_seen [16];

  // Throughput window of the workload runs
  bit           measuring;
  int           measure_target;
  int           measure_count;
  longint       measure_first;
  longint       measure_last;

  // --------------------------------------------------------------------------
  // Epoch bounds
  // --------------------------------------------------------------------------
  // The epoch is seen only through STATUS, so every descriptor carries a
  // lower bound taken at acceptance and an upper bound taken at its decision.
  int           epoch_floor;
  int           epoch_base;
  longint       epoch_base_cycle;
  longint       epoch_first_wait;
  longint       epoch_cycles_value;
  bit           aging_on;

  function automatic int epoch_ceiling(longint at);
    longint step;
    if (!aging_on) return epoch_base;
    if (at < epoch_base_cycle + epoch_first_wait) return epoch_base;
    step = (epoch_cycles_value > 256) ? epoch_cycles_value : 256;
    return epoch_base + 1 + int'((at - epoch_base_cycle - epoch_first_wait) / step);
  endfunction

  function automatic void epoch_rebase(longint at);
    epoch_base       = epoch_ceiling(at);
    epoch_base_cycle = at;
    epoch_first_wait = 0;
  endfunction

  function automatic void epoch_after_reset();
    epoch_floor        = 0;
    epoch_base         = 0;
    epoch_base_cycle   = cycle;
    epoch_cycles_value = EPOCH_CYCLES_RESET;
    epoch_first_wait   = EPOCH_CYCLES_RESET;
    aging_on           = 1;
  endfunction

  // --------------------------------------------------------------------------
  // Descriptor link
  // --------------------------------------------------------------------------
  initial begin
    desc_valid        = 1'b0;
    desc_data         = '0;
    dec_ready         = 1'b1;
    test_mode         = 1'b0;
    scan_en           = 1'b0;
    scan_in           = '0;
    started           = 0;
    gap_percent       = 0;
    dec_ready_percent = 0;
    decided_count     = 0;
    last_progress     = 0;
    measuring         = 0;
    next_handle       = 34'h1;
    foreach (status_seen[i]) status_seen[i] = 0;
  end

  always @(posedge clk_core) begin
    if (desc_valid && desc_ready && rst_core_n) begin
      pending_t entry;
      entry.d         = offered;
      entry.accepted  = cycle;
      entry.epoch_low = epoch_floor;
      inflight.push_back(entry);
      if (measuring && measure_count < measure_target) begin
        if (measure_count == 0) measure_first = cycle;
        measure_last = cycle;
        measure_count++;
      end
    end
    if (!desc_valid || desc_ready) begin
      if (send_queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
        offered     = send_queue.pop_front();
        desc_data  <= offered;
        desc_valid <= 1'b1;
      end else begin
        desc_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk_core)
    dec_ready <= ($urandom_range(99) < dec_ready_percent);

  // --------------------------------------------------------------------------
  // Decision link and scoreboard
  // --------------------------------------------------------------------------
  logic        held_valid;
  logic [63:0] held_data;

  initial held_valid = 0;

  always @(posedge clk_core) begin
    // dec_valid and dec_data hold until the transfer
    if (started && rst_core_n && held_valid && !(dec_valid && dec_data == held_data))
      fail("dec_valid or dec_data changed before the transfer");
    held_valid = dec_valid && !dec_ready && rst_core_n;
    held_data  = dec_data;

    if (started && dec_valid && dec_ready) begin
      pending_t entry;
      string    error;
      if (inflight.size() == 0) fail($sformatf("decision %s with no descriptor in flight",
                                               decision_text(dec_data)));
      entry = inflight.pop_front();
      error = model.check(entry.d, dec_data, entry.epoch_low, epoch_ceiling(cycle));
      if (error != "")
        fail($sformatf("%s\n  descriptor %s\n  seen       %s\n  expected   %s", error,
                       descriptor_text(entry.d), decision_text(dec_data), model.expected_text));
      decided_count++;
      status_seen[dec_data[51:48]]++;
      last_latency  = cycle - entry.accepted;
      last_decision = dec_data;
      last_progress = cycle;
    end


    if (!rst_core_n || inflight.size() == 0 || dec_ready_percent == 0) last_progress = cycle;
    else if (cycle - last_progress > HANG_CYCLES)
      fail($sformatf("no decision for %0d cycles with %0d descriptors in flight", HANG_CYCLES,
                     inflight.size()));
  end

  // --------------------------------------------------------------------------
  // Reset behaviour at the ports
  // --------------------------------------------------------------------------
  always @(negedge rst_core_n) begin
    #0.002;
    if (started && !rst_core_n && (desc_ready !== 1'b0 || dec_valid !== 1'b0))
      fail("desc_ready or dec_valid not low at once in core reset");
  end

  always @(negedge rst_reg_n) begin
    #0.002;
    if (started && !rst_reg_n && reg_ack !== 1'b0) fail("reg_ack not low at once in register reset");
  end

  always @(posedge clk_core or negedge clk_core)
    if (started && !rst_core_n && (desc_ready || dec_valid)) fail("desc_ready or dec_valid high in core reset");

  always @(posedge clk_reg or negedge clk_reg)
    if (started && !rst_reg_n && reg_ack) fail("reg_ack high in register reset");

  // No descriptor is taken before INIT_DONE after a core reset
  longint core_release_cycle;
  bit     core_in_init;

  initial begin
    core_release_cycle = 0;
    core_in_init       = 1;
  end

  always @(posedge clk_core)
    if (started && core_in_init && rst_core_n && desc_ready) begin
      if (cycle - core_release_cycle < INIT_MIN_CYCLES)
        fail($sformatf("desc_ready rose %0d cycles after the core reset release",
                       cycle - core_release_cycle));
      core_in_init = 0;
    end else if (started && core_in_init && rst_core_n && cycle - core_release_cycle > INIT_MAX_CYCLES) begin
      fail($sformatf("desc_ready still low %0d cycles after the core reset release",
                     INIT_MAX_CYCLES));
    end

  // reg_ack rises only for a request performed outside the core reset window
  realtime core_reset_start;
  bit     reg_ack_previous;

  initial begin
    core_reset_start = -1000000;
    reg_ack_previous = 0;
  end

  always @(posedge clk_reg) begin
    if (started && reg_ack && !reg_ack_previous && core_in_init &&
        (rst_core_n || $realtime - core_reset_start > 3 * 5.0)) begin
      if (!(rst_core_n && cycle - core_release_cycle >= INIT_MIN_CYCLES))
        fail($sformatf("reg_ack rose %0.3f ns after the core reset began (rst_core_n %b, %0d cycles after release)",
                       $realtime - core_reset_start, rst_core_n, cycle - core_release_cycle));
    end
    reg_ack_previous = reg_ack;
  end

  // --------------------------------------------------------------------------
  // Watchdog
  // --------------------------------------------------------------------------
  initial begin
    #3ms;
    fail("watchdog: run did not finish");
  end

  // --------------------------------------------------------------------------
  // Register port master
  // --------------------------------------------------------------------------
  initial begin
    reg_req   = 1'b0;
    reg_write = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  end

  int     reg_latency_max;
  bit     reg_check_bounds;
  longint reg_release_cycle;
  longint reg_ack_cycle;

  initial begin
    reg_latency_max   = 0;
    reg_check_bounds  = 1;
    reg_release_cycle = 0;
  end

  // Returns completed = 0 when rst_reg_n cut the access short
  // The bounds hold only out of reset and after INIT_DONE, and a request in
  // the first cycles after rst_reg_n is accepted late.
  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed);
    int waited;
    bit bounded;
    completed = 0;
    read_data = '0;
    while (reg_ack || !rst_reg_n) @(posedge clk_reg);
    bounded = reg_check_bounds && !core_in_init && rst_core_n && (reg_cycle - reg_release_cycle > 4);
    reg_req          <= 1'b1;
    reg_write        <= write;
    reg_addr         <= address;
    reg_wdata        <= data;
    waited = 0;
    @(posedge clk_reg);
    forever begin
      @(posedge clk_reg);
      waited++;
      if (!rst_reg_n) begin
        reg_req <= 1'b0;
        return;
      end
      if (reg_ack) break;
      if (!rst_core_n || core_in_init) bounded = 0;
      if (bounded && waited > ACK_BOUND)
        fail($sformatf("reg_ack %0d clk_reg cycles after the request (addr %04h)", waited, address));
      if (waited > 400) fail($sformatf("register access at %04h never acknowledged", address));
    end
    if (bounded && waited > reg_latency_max) reg_latency_max = waited;
    read_data     = reg_rdata;
    reg_ack_cycle = cycle;
    reg_req      <= 1'b0;
    waited = 0;
    @(posedge clk_reg);
    forever begin
      @(posedge clk_reg);
      waited++;
      if (!rst_reg_n) return;
      if (!reg_ack) break;
      if (!rst_core_n || core_in_init) bounded = 0;
      if (bounded && waited > ACK_BOUND)
        fail($sformatf("reg_ack still high %0d clk_reg cycles after reg_req fell", waited));
      if (waited > 400) fail("reg_ack never fell");
    end
    completed = 1;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    bit completed;
    reg_access(0, address, '0, value, completed);
    if (!completed) fail($sformatf("register read at %04h lost without a reset", address));
  endtask

  task automatic reg_write_word(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit          completed;
    reg_access(1, address, value, unused, completed);
    if (!completed) fail($sformatf("register write at %04h lost without a reset", address));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected,
                                 input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %04h reads %08h, expected %08h", what, address, value, expected));
  endtask

  // --------------------------------------------------------------------------
  // Edge-aligned register master
  // --------------------------------------------------------------------------
  // These drive the port with blocking assignments 0.2 ns after a clk_reg
  // edge, so the edge that first samples a change is known exactly.
  task automatic raise_request(input bit write, input logic [15:0] address, input logic [31:0] data,
                               output realtime sampled);
    @(posedge clk_reg);
    #0.2;
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = address;
    reg_wdata = data;
    sampled   = $realtime - 0.2 + 5.0;
  endtask

  // Returns the time of the clk_reg edge after which reg_ack first reads high
  task automatic await_ack(input int limit_cycles, output bit seen, output realtime at,
                           output logic [31:0] value);
    seen  = 0;
    value = '0;
    for (int i = 0; i < limit_cycles && !seen; i++) begin
      @(posedge clk_reg);
      at = $realtime;
      #0.05;
      seen = reg_ack;
    end
    value = reg_rdata;
  endtask

  // Master that answers within the clk_reg cycle: it drops reg_req just after
  // the edge at which reg_ack rises and raises the next request just after
  // the edge at which reg_ack falls. The acknowledge of one access passes the
  // two-flop synchronizer and the reg_ack flip-flop, and the next request
  // waits until the synchronized acknowledge reads low, so reg_ack rises at
  // least 3 cycles after its accepting edge and 6 cycles after the last rise.
  task automatic fast_master(input int count);
    realtime     sampled;
    realtime     rise;
    realtime     previous_rise;
    realtime     fall;
    bit          seen;
    logic [15:0] address;
    logic [31:0] expected;
    logic [31:0] value;
    int          latency;
    int          shortest;
    int          shortest_period;
    shortest        = 1000;
    shortest_period = 1000;
    previous_rise   = -1;
    @(posedge clk_reg);
    fall = $realtime;
    for (int n = 0; n < count; n++) begin
      address  = (n % 2) ? ADDRESS_IDLE_EPOCHS : ADDRESS_ID;
      expected = (n % 2) ? 32'(model.idle_epochs) : BLOCK_ID;
      #0.2;
      reg_req   = 1'b1;
      reg_write = 1'b0;
      reg_addr  = address;
      reg_wdata = 32'(n);
      sampled   = fall + 5.0;
      await_ack(ACK_BOUND + 4, seen, rise, value);
      latency = int'((rise - sampled) / 5.0);
      if (!seen || latency > ACK_BOUND)
        fail($sformatf("fast master: no reg_ack within %0d clk_reg cycles (access %0d)", ACK_BOUND, n));
      if (latency < REG_ACK_MIN_CYCLES)
        fail($sformatf("fast master: reg_ack %0d clk_reg cycles after the request, at least %0d expected",
                       latency, REG_ACK_MIN_CYCLES));
      if (previous_rise >= 0 && rise - previous_rise < REG_ACK_PERIOD_MIN * 5.0 - 0.01)
        fail($sformatf("fast master: reg_ack rose %0.1f ns after the previous rise, at least %0d clk_reg cycles expected",
                       rise - previous_rise, REG_ACK_PERIOD_MIN));
      if (value !== expected)
        fail($sformatf("fast master: register %04h reads %08h, expected %08h", address, value, expected));
      if (latency < shortest) shortest = latency;
      if (previous_rise >= 0 && int'((rise - previous_rise) / 5.0) < shortest_period)
        shortest_period = int'((rise - previous_rise) / 5.0);
      previous_rise = rise;

      reg_req = 1'b0;
      seen    = 1;
      for (int i = 0; i <= ACK_BOUND && seen; i++) begin
        @(posedge clk_reg);
        fall = $realtime;
        #0.05;
        seen = reg_ack;
      end
      if (seen) fail("fast master: reg_ack still high after reg_req fell");
    end
    $display("CASE fast_master accesses %0d shortest_latency %0d shortest_period %0d clk_reg cycles",
             count, shortest, shortest_period);
  endtask

  // Minimum rst_reg_n with the request abandoned at the fall
  task automatic abandon_with_reg_reset();
    clear_of_reg_edge();
    rst_reg_n = 1'b0;
    reg_req   = 1'b0;
    reg_write = 1'b1;
    reg_addr  = ADDRESS_EPOCH_CYCLES;
    reg_wdata = 32'd9;
    #(REG_RESET_CYCLES * 5.0);
    clear_of_reg_edge();
    rst_reg_n = 1'b1;
  endtask

  task automatic release_request();
    int waited;
    #0.1;
    reg_req = 1'b0;
    waited  = 0;
    while (reg_ack) begin
      @(posedge clk_reg);
      if (++waited > 20) fail("reg_ack did not fall after reg_req fell");
    end
  endtask

  // --------------------------------------------------------------------------
  // Register tasks that keep the model in step
  // --------------------------------------------------------------------------
  task automatic write_path(input int path, input logic [31:0] word);
    reg_write_word(ADDRESS_PATH + 16'(path), word);
    model.path_word[path] = word;
  endtask

  // The epoch at which the core performs the write lies between the floor
  // at the request and the ceiling at the acknowledge
  task automatic write_idle_epochs(input int value);
    int low;
    low = (model.epoch_low > epoch_floor) ? model.epoch_low : epoch_floor;
    reg_write_word(ADDRESS_IDLE_EPOCHS, 32'(value));
    model.set_idle_epochs(value, low, epoch_ceiling(cycle));
  endtask

  // A value read back after a write whose time is not known
  function automatic void idle_epochs_read_back(input int value);
    model.set_idle_epochs(value, epoch_floor, epoch_ceiling(cycle));
  endfunction

  task automatic write_epoch_cycles(input longint value);
    longint request;
    request = cycle;
    reg_write_word(ADDRESS_EPOCH_CYCLES, 32'(value));
    epoch_rebase(request);
    epoch_cycles_value = (value == 0) ? 1 : value;
  endtask

  task automatic write_aging(input bit enable);
    longint request;
    request = cycle;
    reg_write_word(ADDRESS_CONTROL, {31'b0, enable});
    if (enable) begin
      epoch_base       = epoch_ceiling(request);
      epoch_base_cycle = request;
      epoch_first_wait = 0;
      aging_on         = 1;
    end else begin
      epoch_base = epoch_ceiling(cycle);
      aging_on   = 0;
    end
  endtask

  // Reads STATUS and narrows the epoch bounds; returns the absolute epoch.
  // Only decisions seen before the request bound the value read, because
  // the core may perform the read before ops that decide during it.
  task automatic read_status(output logic [31:0] status, output int epoch);
    longint request;
    int     ceiling;
    int     proven;
    string  reason;
    request = cycle;
    proven  = (model.epoch_low > epoch_floor) ? model.epoch_low : epoch_floor;
    reason  = model.epoch_reason;
    reg_read(ADDRESS_STATUS, status);
    if (status[0] !== 1'b1) fail("STATUS.INIT_DONE reads 0");
    epoch   = epoch_floor + ((int'(status[19:16]) - epoch_floor) & 15);
    ceiling = epoch_ceiling(cycle);
    if (epoch < proven)
      fail($sformatf("STATUS.EPOCH reads %0d, below what earlier decisions prove: %s", status[19:16], reason));
    if (epoch > ceiling)
      fail($sformatf("STATUS.EPOCH %0d is ahead of the bound %0d set by EPOCH_CYCLES", epoch, ceiling));
    epoch_floor = (model.epoch_low > epoch) ? model.epoch_low : epoch;
    if (!aging_on) epoch_base = epoch;
    else if (epoch + 1 + (cycle - request) / 256 <= ceiling) begin
      epoch_base       = epoch;
      epoch_base_cycle = request;
      epoch_first_wait = 0;
    end
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // A reset edge in the same step as a clock edge would race the bench's own
  // samplers, so reset edges are kept at least 5 ps away from clock edges.
  realtime core_edge_time;
  realtime reg_edge_time;

  always @(clk_core) core_edge_time = $realtime;
  always @(clk_reg) reg_edge_time = $realtime;

  task automatic clear_of_core_edge();
    if ($realtime - core_edge_time < 0.005 || $realtime - core_edge_time > core_high_ns - 0.006) #0.011;
  endtask

  task automatic clear_of_reg_edge();
    if ($realtime - reg_edge_time < 0.005 || $realtime - reg_edge_time > 2.494) #0.011;
  endtask

  task automatic core_reset_begin();
    clear_of_core_edge();
    rst_core_n       = 1'b0;
    core_reset_start = $realtime;
    core_in_init     = 1;
    inflight.delete();
    model.core_reset();
    counters_rebase();
  endtask

  task automatic core_reset_end();
    clear_of_core_edge();
    rst_core_n         = 1'b1;
    core_release_cycle = cycle;
    epoch_after_reset();
  endtask

  // Core reset at the minimum length, starting offset_ps after the next edge
  task automatic pulse_core_reset(input int offset_ps);
    @(posedge clk_core);
    #(offset_ps / 1000.0);
    core_reset_begin();
    #(CORE_RESET_CYCLES * period_ns);
    core_reset_end();
  endtask

  task automatic pulse_reg_reset(input int offset_ps);
    @(posedge clk_reg);
    #(offset_ps / 1000.0);
    clear_of_reg_edge();
    rst_reg_n = 1'b0;
    #(REG_RESET_CYCLES * 5.0);
    clear_of_reg_edge();
    rst_reg_n = 1'b1;
  endtask

  task automatic wait_init();
    int waited;
    waited = 0;
    while (core_in_init) begin
      @(posedge clk_core);
      if (++waited > 100000) fail("core never left reset");
    end
  endtask

  // Both resets at their minimum lengths, with a random overlap
  task automatic reset_both(input int skew_ps);
    fork
      begin
        if (skew_ps > 0) #(skew_ps / 1000.0);
        core_reset_begin();
        #(CORE_RESET_CYCLES * period_ns);
        core_reset_end();
      end
      begin
        if (skew_ps < 0) #(-skew_ps / 1000.0);
        clear_of_reg_edge();
        rst_reg_n = 1'b0;
        #(REG_RESET_CYCLES * 5.0);
        clear_of_reg_edge();
        rst_reg_n = 1'b1;
      end
    join
  endtask

  // --------------------------------------------------------------------------
  // Traffic tasks
  // --------------------------------------------------------------------------
  function automatic logic [33:0] take_handle();
    next_handle = next_handle + 1;
    return next_handle;
  endfunction

  function automatic descriptor_t forward(logic [103:0] key, int path, int hop, logic [9:0] service_instance);
    bit swap;
    swap = 0;
    if (swap_of.exists(key)) swap = swap_of[key];
    return descriptor_of(key, swap, 8'(path), hop, 1'b0, service_instance, take_handle());
  endfunction

  // Returns travel the other way
  function automatic descriptor_t reverse(logic [103:0] key, int path, int hop);
    bit swap;
    swap = 0;
    if (swap_of.exists(key)) swap = swap_of[key];
    return descriptor_of(key, !swap, 8'(path), hop, 1'b1, 10'($urandom), take_handle());
  endfunction

  function automatic logic [103:0] new_key(int bucket_a, int bucket_b);
    logic [103:0] key;
    do key = keys.key_in(bucket_a, bucket_b); while (swap_of.exists(key) || model.has_flow(key));
    swap_of[key] = $urandom_range(1);
    return key;
  endfunction

  task automatic send(descriptor_t d);
    send_queue.push_back(d);
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (send_queue.size() > 0 || inflight.size() > 0 || desc_valid) begin
      @(posedge clk_core);
      if (++waited > 200000) fail("drain did not finish");
    end
    repeat (2) @(posedge clk_core);
  endtask

  // Sends one descriptor and checks its decision status
  task automatic send_expect(descriptor_t d, logic [3:0] status, string what);
    int earlier;
    earlier = status_seen[status];
    send(d);
    drain();
    if (status_seen[status] != earlier + 1)
      fail($sformatf("%s: expected %s for %s", what, status_name(status), descriptor_text(d)));
  endtask

  function automatic logic [9:0] recorded_instance(logic [103:0] key, int hop);
    flow_t flow;
    flow = model.flow_of(key);
    return flow.instances[hop];
  endfunction

  // Waits for the relocation to end and locates every floating flow
  task automatic settle(input string what);
    logic [31:0]  status;
    int           epoch;
    string        error;
    logic [103:0] floating [$];
    descriptor_t  probe_word;
    drain();
    for (int i = 0; i < 50; i++) begin
      read_status(status, epoch);
      if (!status[1]) break;
      if (i == 49) fail($sformatf("%s: STATUS.RELOC_BUSY still set in a quiet block", what));
    end
    error = model.settle(int'(status[12:8]));
    if (error != "") fail($sformatf("%s: %s", what, error));
    for (int pass = 0; pass < 2; pass++) begin
      model.floating_keys(floating);
      foreach (floating[i])
        if (model.probe(floating[i], take_handle(), probe_word)) send(probe_word);
      drain();
    end
  endtask

  // Every live flow must still hit
  task automatic sweep_flows(input string what);
    logic [103:0] all_keys [$];
    descriptor_t  probe_word;
    int           misses;
    int           probes;
    probes = 0;
    foreach (swap_of[k]) if (model.has_flow(k)) all_keys.push_back(k);
    misses = status_seen[FWD_INSERT] + status_seen[FWD_STASH] + status_seen[FWD_DISPLACE] +
             status_seen[TABLE_FULL];
    foreach (all_keys[i])
      if (model.probe(all_keys[i], take_handle(), probe_word)) begin
        send(probe_word);
        probes++;
      end
    drain();
    if (status_seen[FWD_INSERT] + status_seen[FWD_STASH] + status_seen[FWD_DISPLACE] +
        status_seen[TABLE_FULL] != misses)
      fail($sformatf("%s: a probe of a live flow missed", what));
    $display("CASE %s swept %0d live flows", what, probes);
  endtask

  // Counters against the decisions seen, with traffic quiet
  longint counter_offset [16];
  longint counter_base   [16];

  function automatic void counters_rebase();
    foreach (counter_offset[i]) begin
      counter_offset[i] = 0;
      counter_base[i]   = 0;
    end
  endfunction

  task automatic check_counters(input string what);
    logic [31:0]     value;
    longint unsigned low;
    longint unsigned high;
    bit              exact;
    for (int i = 0; i <= 10; i++) begin
      reg_read(ADDRESS_COUNTERS + 16'(i), value);
      model.counter_bounds(ADDRESS_COUNTERS + 16'(i), low, high, exact);
      if (i == 10 && !model.aging_possible(epoch_ceiling(cycle))) high = 0;
      low  = low + counter_offset[i] - counter_base[i];
      high = high + counter_offset[i] - counter_base[i];
      if (64'(value) < (low & 64'hFFFF_FFFF) || 64'(value) > (high > 64'hFFFF_FFFF ? 64'hFFFF_FFFF : high))
        fail($sformatf("%s: counter %04h reads %0d, expected %0d to %0d", what,
                       ADDRESS_COUNTERS + 16'(i), value, low, high));
    end
  endtask

  // --------------------------------------------------------------------------
  // Path table
  // --------------------------------------------------------------------------
  // Paths 1 to 6 have H = path, 16 to 39 cycle through H = 1..6, and
  // paths 13, 14 and 15 are the disabled forms.
  task automatic setup_paths();
    for (int p = 1; p <= 6; p++) write_path(p, {28'(p * 16'h1357), 1'b1, 3'(p)});
    for (int p = 16; p < 40; p++) write_path(p, {28'($urandom), 1'b1, 3'(1 + p % 6)});
    write_path(13, 32'h0000_0008);
    write_path(14, 32'h0000_000F);
    write_path(15, 32'h0000_0003);
  endtask

  function automatic int hops_of(int path);
    return int'(model.path_word[path][2:0]);
  endfunction

  function automatic int random_path();
    return 16 + $urandom_range(23);
  endfunction

  // Inserts a flow with every hop of its path recorded
  task automatic add_flow(input logic [103:0] key, input int path);
    for (int h = 0; h < hops_of(path); h++) send(forward(key, path, h, 10'($urandom)));
  endtask

  // --------------------------------------------------------------------------
  // Start of every run
  // --------------------------------------------------------------------------
  // Both resets at their minimum lengths from the unknown start state
  task automatic start_run();
    logic [31:0] value;
    $display("CASE both_resets_minimum_from_start");
    core_reset_begin();
    rst_reg_n = 1'b0;
    fork
      begin
        #(CORE_RESET_CYCLES * period_ns + $urandom_range(3000) / 1000.0);
        core_reset_end();
      end
      begin
        #(REG_RESET_CYCLES * 5.0 + $urandom_range(3000) / 1000.0);
        clear_of_reg_edge();
        rst_reg_n = 1'b1;
      end
    join
    started           = 1;
    dec_ready_percent = 100;
    wait_init();
    reg_read(ADDRESS_STASH_DEPTH, value);
    if (value < 8 || value > 24) fail($sformatf("STASH_DEPTH reads %0d", value));
    model.stash_depth = int'(value);
    expect_register(ADDRESS_ID, BLOCK_ID, "ID");
    counters_rebase();
  endtask

  // Both resets at their minimum lengths ahead of the next test of a list
  task automatic restart_run();
    drain();
    $display("CASE both_resets_minimum_before %s", test_name);
    gap_percent       = 0;
    dec_ready_percent = 100;
    reg_check_bounds  = 1;
    reset_both(0);
    wait_init();
    expect_register(ADDRESS_ID, BLOCK_ID, "ID");
  endtask

  task automatic finish_run();
    drain();
    $display("CASE summary decisions %0d reg_ack_max_cycles %0d", decided_count, reg_latency_max);
    for (int i = 0; i < 16; i++)
      if (status_seen[i] > 0) $display("CASE summary %-15s %0d", status_name(4'(i)), status_seen[i]);
    $display("BENCH PASS");
    $finish;
  endtask

  // ==========================================================================
  // Directed table cases
  // ==========================================================================
  task automatic test_directed();
    logic [103:0] key;
    logic [103:0] other;
    logic [9:0]   value [6];
    descriptor_t  d;

    setup_paths();

    $display("CASE latency_isolated");
    key = new_key(-1, -1);
    send(forward(key, 3, 0, 10'h011));
    drain();
    if (last_latency > LATENCY_CAP) fail($sformatf("isolated latency %0d cycles", last_latency));
    $display("CASE latency_isolated %0d cycles", last_latency);

    // Disabled paths and hop ranges (review row 9)
    $display("CASE review9 hop_count_0");
    send_expect(forward(key, 13, 0, 10'h1), PATH_DISABLED, "hop count 0");
    send_expect(reverse(key, 13, 0), PATH_DISABLED, "hop count 0 return");
    $display("CASE review9 hop_count_7");
    send_expect(forward(key, 14, 6, 10'h1), PATH_DISABLED, "hop count 7, hop 6");
    send_expect(reverse(key, 14, 0), PATH_DISABLED, "hop count 7 return");
    $display("CASE path_enable_0");
    send_expect(forward(key, 15, 0, 10'h1), PATH_DISABLED, "enable 0");

    $display("CASE review9 hop_count_1");
    key = new_key(-1, -1);
    send_expect(forward(key, 1, 0, 10'h2A1), FWD_INSERT, "H = 1 insert");
    send_expect(forward(key, 1, 1, 10'h2A2), RANGE_ERROR, "H = 1 hop 1");
    send_expect(reverse(key, 1, 0), RET_FORCED, "H = 1 return");
    send_expect(reverse(key, 1, 1), RANGE_ERROR, "H = 1 return hop 1");

    $display("CASE review9 hop_count_6 hop_index_5_6_7");
    key = new_key(-1, -1);
    for (int h = 0; h < 6; h++) value[h] = 10'($urandom);
    send_expect(forward(key, 6, 0, value[0]), FWD_INSERT, "H = 6 insert");
    for (int h = 1; h < 6; h++) send_expect(forward(key, 6, h, value[h]), FWD_RECORD, "H = 6 record");
    send_expect(forward(key, 6, 6, 10'h3FF), RANGE_ERROR, "H = 6 hop 6");
    send_expect(forward(key, 6, 7, 10'h3FF), RANGE_ERROR, "H = 6 hop 7");
    send_expect(forward(key, 6, 5, value[5]), FWD_HIT, "H = 6 hop 5 unchanged");
    for (int r = 0; r < 6; r++) send_expect(reverse(key, 6, r), RET_FORCED, "H = 6 return");
    send_expect(reverse(key, 6, 6), RANGE_ERROR, "H = 6 return hop 6");
    send_expect(reverse(key, 6, 7), RANGE_ERROR, "H = 6 return hop 7");
    send_expect(forward(key, 5, 5, 10'h3FF), RANGE_ERROR, "H = 5 hop 5");

    $display("CASE record_only_on_change");
    send_expect(forward(key, 6, 2, value[2]), FWD_HIT, "same instance");
    send_expect(forward(key, 6, 2, value[2] ^ 10'h155), FWD_RECORD, "new instance");
    send_expect(forward(key, 6, 2, value[2] ^ 10'h155), FWD_HIT, "same again");
    send_expect(reverse(key, 6, 3), RET_FORCED, "return sees the new instance");

    $display("CASE return_mirrored_hop");
    key = new_key(-1, -1);
    send_expect(forward(key, 4, 0, 10'h100), FWD_INSERT, "H = 4 insert");
    send_expect(forward(key, 4, 1, 10'h101), FWD_RECORD, "hop 1");
    send_expect(forward(key, 4, 3, 10'h103), FWD_RECORD, "hop 3");
    send_expect(reverse(key, 4, 0), RET_FORCED, "return 0 to hop 3");
    send_expect(reverse(key, 4, 1), RET_MISS_HOP, "return 1 to unrecorded hop 2");
    send_expect(reverse(key, 4, 2), RET_FORCED, "return 2 to hop 1");
    send_expect(reverse(key, 4, 3), RET_FORCED, "return 3 to hop 0");
    d = forward(key, 4, 2, 10'h0);
    d.direction = 1'b1;
    send_expect(d, RET_FORCED, "return in the forward orientation");
    other = new_key(-1, -1);
    send_expect(reverse(other, 4, 0), RET_MISS_FLOW, "return of an unknown flow");

    // Second review case 2
    $display("CASE second2 path_change");
    send_expect(forward(key, 3, 1, 10'h2B1), FWD_PATH_CHANGE, "forward on a new path");
    send_expect(reverse(key, 3, 1), RET_FORCED, "return at the recorded mirrored hop");
    send_expect(reverse(key, 3, 0), RET_MISS_HOP, "return at an unrecorded mirrored hop");
    send_expect(reverse(key, 4, 0), RET_MISS_HOP, "return on the old path");
    send_expect(forward(key, 3, 1, 10'h2B1), FWD_HIT, "forward on the new path");
    send_expect(forward(key, 4, 3, 10'h103), FWD_PATH_CHANGE, "forward back on the old path");
    send_expect(reverse(key, 4, 2), RET_MISS_HOP, "old hop 1 was dropped");

    // Review row 11: documented outcome of a live hop-count change
    $display("CASE review11 hop_count_change_live");
    key = new_key(-1, -1);
    write_path(40, {28'h0, 1'b1, 3'd4});
    for (int h = 0; h < 4; h++) value[h] = 10'(16'h200 + h);
    send_expect(forward(key, 40, 0, value[0]), FWD_INSERT, "H = 4 insert");
    for (int h = 1; h < 4; h++) send_expect(forward(key, 40, h, value[h]), FWD_RECORD, "H = 4 record");
    write_path(40, {28'h0, 1'b1, 3'd3});
    send_expect(reverse(key, 40, 0), RET_FORCED, "H = 3 return 0 forced to hop 2");
    write_path(40, {28'h0, 1'b0, 3'd3});
    send_expect(reverse(key, 40, 0), PATH_DISABLED, "disabled path");

    $display("CASE canonical_order");
    begin
      descriptor_t pair;
      pair = '0;
      pair.source_address      = 32'h0A00_0001;
      pair.destination_address = 32'h0A00_0001;
      pair.source_port         = 16'h9000;
      pair.destination_port    = 16'h0050;
      pair.protocol            = 8'd6;
      pair.path                = 8'd2;
      pair.hop                 = 3'd0;
      pair.service_instance    = 10'h0AB;
      pair.handle              = take_handle();
      send_expect(pair, FWD_INSERT, "equal addresses, ports ordered");
      pair.source_port      = 16'h0050;
      pair.destination_port = 16'h9000;
      pair.direction        = 1'b1;
      pair.hop              = 3'd1;
      pair.handle           = take_handle();
      send_expect(pair, RET_FORCED, "equal addresses, return");
      pair.destination_port = 16'h0050;
      pair.direction        = 1'b0;
      pair.hop              = 3'd0;
      pair.handle           = take_handle();
      send_expect(pair, FWD_INSERT, "both pairs equal");
      pair.destination_address = 32'hFFFF_FFFF;
      pair.source_address      = 32'hFFFF_FFFF;
      pair.source_port         = 16'hFFFF;
      pair.destination_port    = 16'hFFFE;
      pair.protocol            = 8'hFF;
      pair.handle              = 34'h3_FFFF_FFFF;
      send_expect(pair, FWD_INSERT, "all ones");
    end

    $display("CASE same_flow_back_to_back");
    key = new_key(-1, -1);
    for (int h = 0; h < 6; h++) send(forward(key, 6, h, 10'(16'h300 + h)));
    for (int h = 0; h < 6; h++) send(forward(key, 6, h, 10'(16'h300 + h)));
    for (int r = 0; r < 6; r++) send(reverse(key, 6, r));
    other = new_key(-1, -1);
    send(forward(other, 2, 0, 10'h1));
    send(forward(other, 2, 0, 10'h1));
    send(forward(other, 2, 1, 10'h2));
    send(reverse(other, 2, 0));
    drain();

    $display("CASE same_bucket_back_to_back");
    begin
      int a;
      int b;
      a = $urandom_range(255);
      b = $urandom_range(255);
      for (int i = 0; i < 8; i++) send(forward(new_key(a, b), 2, 0, 10'(i)));
      for (int i = 0; i < 4; i++) send(forward(new_key(a, -1), 2, 0, 10'(i)));
      for (int i = 0; i < 4; i++) send(forward(new_key(-1, b), 2, 0, 10'(i)));
      drain();
    end
    settle("directed");

    $display("CASE counters_quiet");
    check_counters("directed");
    sweep_flows("directed");
  endtask

  // ==========================================================================
  // Random traffic with collisions
  // ==========================================================================
  logic [103:0] pool [$];
  int           group_of [logic [103:0]];
  logic [103:0] group_members [int][$];

  task automatic build_pool(input int random_keys, input int groups, input int group_size,
                            input int shared_groups);
    pool.delete();
    group_members.delete();
    for (int i = 0; i < random_keys; i++) pool.push_back(new_key(-1, -1));
    for (int g = 0; g < groups; g++) begin
      int a;
      int b;
      a = $urandom_range(255);
      b = $urandom_range(255);
      for (int i = 0; i < group_size; i++) begin
        logic [103:0] key;
        if (g < shared_groups) key = new_key(a, b);
        else if (g % 2) key = new_key(a, -1);
        else key = new_key(-1, b);
        pool.push_back(key);
        group_of[key] = g;
        group_members[g].push_back(key);
      end
    end
  endtask

  // One descriptor of the random mix on key
  function automatic descriptor_t random_descriptor(logic [103:0] key);
    int    path;
    int    hop;
    int    hops;
    flow_t flow;
    bit    known;
    known = model.has_flow(key);
    if (known) begin
      flow = model.flow_of(key);
      path = flow.path;
    end else begin
      path = random_path();
    end
    if ($urandom_range(99) < 4) path = random_path();
    if ($urandom_range(99) < 2) path = 13 + $urandom_range(2);
    hops = hops_of(path);
    if (hops < 1 || hops > 6) hops = 1;
    hop = $urandom_range(hops - 1);
    if ($urandom_range(99) < 3) hop = $urandom_range(7);
    if ($urandom_range(99) < 50)
      return reverse(key, path, hop);
    if (known && hop < 6 && flow.mask[hop] && $urandom_range(99) < 70)
      return forward(key, path, hop, flow.instances[hop]);
    return forward(key, path, hop, 10'($urandom_range(3)));
  endfunction

  task automatic test_collisions();
    logic [103:0] key;
    logic [103:0] first_pair [$];
    logic [103:0] second_pair [$];
    int           count;

    setup_paths();
    // Review row 3, fresh reset so that both round-robin pointers are at 0
    $display("CASE review3 victim_stash_lookup");
    victim_to_stash(0);
    $display("CASE relocation_chain moves to the stash");
    reset_both($urandom_range(4000) - 2000);
    wait_init();
    setup_paths();
    $display("CASE review3 victim_stash_lookup_records");
    victim_to_stash(1);

    // Review row 2 and second review case 1
    $display("CASE review2 second1 two_displacements_adjacent");
    begin
      logic [103:0] n1;
      logic [103:0] n2;
      int a1, b1, a2, b2;
      a1 = $urandom_range(255);
      b1 = $urandom_range(255);
      a2 = (a1 + 1 + $urandom_range(250)) % 256;
      b2 = (b1 + 1 + $urandom_range(250)) % 256;
      fill_pair(a1, b1, first_pair, 6);
      fill_pair(a2, b2, second_pair, 6);
      n1 = new_key(a1, b1);
      n2 = new_key(a2, b2);
      send(forward(n1, 2, 0, 10'h111));
      send(forward(n2, 2, 0, 10'h222));
      for (int i = 0; i < 8; i++) begin
        send(forward(n2, 2, 0, 10'h222));
        send(forward(n1, 2, 0, 10'h111));
      end
      drain();
      settle("two_displacements_adjacent");
      $display("CASE two_displacements_adjacent displace %0d stash %0d", status_seen[FWD_DISPLACE],
               status_seen[FWD_STASH]);
    end

    $display("CASE stash_write_lookup");
    begin
      logic [103:0] n3;
      logic [103:0] n4;
      n3 = new_key(first_pair.size() > 0 ? int'(bucket_a_of(first_pair[0])) : 0,
                   first_pair.size() > 0 ? int'(bucket_b_of(first_pair[0])) : 0);
      n4 = new_key(int'(bucket_a_of(second_pair[0])), int'(bucket_b_of(second_pair[0])));
      send(forward(n3, 2, 0, 10'h033));
      send(forward(n4, 2, 0, 10'h044));
      for (int i = 0; i < 12; i++) send(forward(n4, 2, 0, 10'h044));
      drain();
      settle("stash_write_lookup");
    end
    sweep_flows("relocation");

    reset_both($urandom_range(4000) - 2000);
    wait_init();
    setup_paths();
    build_pool(240, 14, 9, 6);
    count = 12000;
    $display("CASE random_collisions seed %0d descriptors %0d", seed, count);
    key = pool[0];
    for (int n = 0; n < count; n++) begin
      int choice;
      choice = $urandom_range(99);
      if (choice < 25) begin
        // same flow again
      end else if (choice < 45 && group_of.exists(key)) begin
        key = group_members[group_of[key]][$urandom_range(group_members[group_of[key]].size() - 1)];
      end else begin
        key = pool[$urandom_range(pool.size() - 1)];
      end
      send(random_descriptor(key));
      while (send_queue.size() > 6) @(posedge clk_core);
      if (n % 1000 == 0) begin
        gap_percent       = $urandom_range(3) == 0 ? 0 : $urandom_range(30);
        dec_ready_percent = $urandom_range(3) == 0 ? 100 : 60 + $urandom_range(40);
      end
      if (n % 4000 == 3999) begin
        settle("random");
        check_counters("random");
      end
    end
    gap_percent       = 0;
    dec_ready_percent = 100;
    settle("random");
    check_counters("random");
    sweep_flows("random");
  endtask

  // ==========================================================================
  // Table full, stash overflow and relocation
  // ==========================================================================
  // Cuckoo chain of an ideal table on one bucket pair. It leaves the final
  // ways in the two arrays and returns the flow that goes to the stash.
  function automatic logic [103:0] chain_end(ref logic [103:0] table0 [3], ref logic [103:0] table1 [3],
                                             input logic [103:0] victim, input int rr0_start,
                                             input int rr1_start);
    int          rr [2];
    int          side;
    logic [103:0] moving;
    logic [103:0] evicted;
    rr[0]  = rr0_start;
    rr[1]  = rr1_start;
    side   = 1;
    moving = victim;
    for (int moves = 0; moves < MAX_MOVES; moves++) begin
      if (side == 1) begin
        evicted        = table1[rr[1]];
        table1[rr[1]]  = moving;
      end else begin
        evicted        = table0[rr[0]];
        table0[rr[0]]  = moving;
      end
      rr[side] = (rr[side] + 1) % 3;
      moving   = evicted;
      side     = 1 - side;
    end
    return moving;
  endfunction

  // Probes a flow and checks the place its decision names; LOCATION_NONE
  // stands for any stash entry.
  task automatic expect_location(input logic [103:0] key, input logic [11:0] location, input string what);
    descriptor_t probe_word;
    bit          in_stash;
    if (!model.probe(key, take_handle(), probe_word)) fail($sformatf("%s: flow %026h cannot be probed", what, key));
    send(probe_word);
    drain();
    in_stash = last_decision.location[11] && last_decision.location != LOCATION_RELOCATION;
    if (location == LOCATION_NONE ? !in_stash : last_decision.location != location)
      fail($sformatf("%s: flow %026h at %s, expected %s", what, key, location_name(last_decision.location),
                     location == LOCATION_NONE ? "the stash" : location_name(location)));
  endtask

  task automatic fill_pair(input int a, input int b, ref logic [103:0] members [$], input int count);
    members.delete();
    for (int i = 0; i < count; i++) begin
      logic [103:0] key;
      key = new_key(a, b);
      members.push_back(key);
      send(forward(key, 2, 0, 10'(i)));
    end
    drain();
  endtask

  // Victim chain that ends in the stash, hammered by lookups every cycle
  task automatic victim_to_stash(input bit with_records);
    logic [103:0] members [$];
    logic [103:0] table0 [3];
    logic [103:0] table1 [3];
    logic [103:0] newcomer;
    logic [103:0] last;
    flow_t        flow;
    int           a;
    int           b;
    a = $urandom_range(255);
    b = $urandom_range(255);
    fill_pair(a, b, members, 6);
    foreach (members[i]) begin
      flow = model.flow_of(members[i]);
      if (!flow.located || flow.location[11]) fail("setup flow not in a bank");
      if (flow.location[10]) table1[flow.location[9:8]] = members[i];
      else table0[flow.location[9:8]] = members[i];
    end
    newcomer = new_key(a, b);
    // Fresh reset: RR0 and RR1 start at 0, and the newcomer takes way 0
    begin
      logic [103:0] victim;
      victim    = table0[0];
      table0[0] = newcomer;
      last      = chain_end(table0, table1, victim, 1, 0);
    end
    send(forward(newcomer, 2, 0, 10'h3C0));
    for (int i = 0; i < 60; i++) begin
      if (with_records && (i % 3 == 2)) send(forward(last, 2, 1, 10'(i)));
      else if (with_records && (i % 3 == 1)) send(reverse(last, 2, 0));
      else send(forward(last, 2, 0, recorded_instance(last, 0)));
    end
    drain();
    if (with_records) begin
      send(forward(last, 2, 1, 10'd59));
      send(reverse(last, 2, 0));
    end
    settle(with_records ? "victim_to_stash_records" : "victim_to_stash");

    // Every flow of the pair stands where the ideal chain put it
    for (int w = 0; w < 3; w++) begin
      expect_location(table0[w], bank_location(0, w, 8'(a)), "chain end, table 0");
      expect_location(table1[w], bank_location(1, w, 8'(b)), "chain end, table 1");
    end
    expect_location(last, LOCATION_NONE, "chain end, stash");
    flow = model.flow_of(last);
    begin
      string name;
      string place;
      name  = with_records ? "victim_stash_lookup_records" : "victim_stash_lookup";
      place = flow.located ? location_name(flow.location) : "unknown";
      $display("CASE %s final victim at %s", name, place);
    end
  endtask

  // An idle stash entry is free. Once a sweep has finished, no walker step
  // clears stash entries until the next advance, so entries that a lower
  // IDLE_EPOCHS makes idle stay valid, and a new flow whose ways are all
  // live must displace a victim into one of them.
  task automatic test_idle_stash();
    logic [103:0] members [$];
    logic [31:0]  status;
    int           epoch;
    int           start;
    int           a;
    int           b;

    setup_paths();
    $display("CASE idle_stash_entry_is_free");
    a = $urandom_range(255);
    b = $urandom_range(255);
    fill_pair(a, b, members, 6 + model.stash_depth);
    settle("idle stash setup");
    read_status(status, start);
    for (int extra = 0; extra < 4 && status[12:8] < model.stash_depth; extra++) begin
      logic [103:0] key;
      key = new_key(a, b);
      members.push_back(key);
      send(forward(key, 2, 0, 10'(extra)));
      settle("idle stash setup");
      read_status(status, start);
    end
    if (status[12:8] != model.stash_depth)
      fail($sformatf("idle stash setup: STASH_COUNT %0d, stash not full", status[12:8]));

    write_epoch_cycles(300);
    wait_epoch(start + 2, "idle stash setup");
    write_epoch_cycles(EPOCH_CYCLES_RESET);
    repeat (600) @(posedge clk_core);

    foreach (members[i]) begin
      flow_t flow;
      flow = model.flow_of(members[i]);
      if (flow.located && !flow.location[11]) send(forward(members[i], 2, 0, recorded_instance(members[i], 0)));
    end
    drain();
    write_idle_epochs(2);
    read_status(status, epoch);
    $display("CASE idle_stash_entry_is_free epoch %0d, stash stamped at %0d, STASH_COUNT %0d", epoch, start,
             status[12:8]);
    send_expect(forward(new_key(a, b), 2, 0, 10'h1DE), FWD_DISPLACE, "new flow with an idle stash entry");
    settle("idle stash");
    sweep_flows("idle stash");

    landed_stash_entry_reused();
  endtask

  // A victim written into its reserved stash entry ends the relocation, and
  // the entry is then an ordinary one. Chain ends fill the stash from entry 0
  // up to the target, which is entry 17 at the full depth so that the upper
  // index bit is used. The target alone is left to go idle. The next
  // displacement must reserve it, and a second new flow behind it must take
  // the entry above.
  task automatic landed_stash_entry_reused();
    logic [103:0] members [$];
    logic [103:0] target_flow;
    logic [31:0]  status;
    int           target;
    int           start;
    int           epoch;
    int           displaced;
    int           a;
    int           b;

    $display("CASE landed_stash_entry_reused");
    pulse_core_reset(300);
    after_core_reset("landed stash setup");
    target = (model.stash_depth > 18) ? 17 : model.stash_depth - 2;
    a = $urandom_range(255);
    b = $urandom_range(255);
    fill_pair(a, b, members, 6);

    // One chain end per stash entry, up to the target
    for (int k = 0; k <= target; k++) begin
      logic [103:0] key;
      key = new_key(a, b);
      members.push_back(key);
      send_expect(forward(key, 2, 0, 10'(k)), FWD_DISPLACE, "landed stash setup");
      settle("landed stash setup");
    end
    read_status(status, start);
    if (status[12:8] != target + 1)
      fail($sformatf("landed stash setup: STASH_COUNT %0d, expected %0d", status[12:8], target + 1));
    target_flow = '0;
    foreach (members[i]) begin
      flow_t flow;
      flow = model.flow_of(members[i]);
      if (flow.located && flow.location == stash_location(target)) target_flow = members[i];
    end
    if (target_flow == '0) fail($sformatf("landed stash setup: no flow located in stash[%0d]", target));

    // Two epochs without an idle flow, then the sweep finishes
    write_epoch_cycles(300);
    wait_epoch(start + 2, "landed stash setup");
    write_epoch_cycles(EPOCH_CYCLES_RESET);
    wait_sweep_done("landed stash setup");

    foreach (members[i])
      if (members[i] != target_flow) send(forward(members[i], 2, 0, recorded_instance(members[i], 0)));
    drain();
    write_idle_epochs(2);
    read_status(status, epoch);

    displaced = status_seen[FWD_DISPLACE];
    send(forward(new_key(a, b), 2, 0, 10'h2D1));
    send(forward(new_key(a, b), 2, 0, 10'h2D2));
    drain();
    if (status_seen[FWD_DISPLACE] != displaced + 1)
      fail("landed stash entry: the first new flow was not displaced");
    if (last_decision.status != FWD_STASH || last_decision.location != stash_location(target + 1))
      fail($sformatf("landed stash entry: second new flow %s at %s, expected FWD_STASH at %s",
                     status_name(last_decision.status), location_name(last_decision.location),
                     location_name(stash_location(target + 1))));
    settle("landed stash entry");
    $display("CASE landed_stash_entry_reused stash[%0d] idle at epoch %0d, reserved again", target, epoch);
    sweep_flows("landed stash entry");
  endtask

  task automatic test_full();
    int full_before;
    int first_full;
    int attempts;

    setup_paths();

    // Second review case 3: fill toward 1,500 flows
    $display("CASE second3 fill_1500");
    full_before = status_seen[TABLE_FULL];
    first_full  = -1;
    attempts    = 0;
    while (attempts < 1560) begin
      send(forward(new_key(-1, -1), 2, 0, 10'($urandom)));
      attempts++;
      while (send_queue.size() > 4) @(posedge clk_core);
      if (first_full < 0 && status_seen[TABLE_FULL] > full_before) first_full = model.live_count();
      if (attempts % 300 == 0) settle("fill");
    end
    settle("fill");
    if (first_full < 0 && status_seen[TABLE_FULL] > full_before) first_full = model.live_count();
    $display("FIGURE fill_table_full %0d", status_seen[TABLE_FULL] - full_before);
    $display("FIGURE fill_flows_at_first_full %0d", first_full);
    $display("CASE fill_1500 flows %0d stash %0d", model.live_count(), model.located_stash_count());

    $display("CASE stash_overflow");
    begin
      logic [31:0] status;
      int          epoch;
      read_status(status, epoch);
      $display("CASE stash_overflow STASH_COUNT %0d", status[12:8]);
      for (int i = 0; i < 40; i++) send(forward(new_key(-1, -1), 2, 0, 10'($urandom)));
      drain();
      settle("stash_overflow");
    end
    check_counters("fill");
    sweep_flows("fill");
  endtask

  // ==========================================================================
  // Aging
  // ==========================================================================
  task automatic wait_epoch(input int target, input string what);
    logic [31:0] status;
    int          epoch;
    int          tries;
    tries = 0;
    do begin
      read_status(status, epoch);
      if (++tries > 2000) fail($sformatf("%s: epoch stuck at %0d", what, epoch));
    end while (epoch < target);
  endtask

  // With the sweep finished, an EPOCH_CYCLES of 1 advances the epoch at once
  task automatic advance_epoch(input string what);
    logic [31:0] status;
    int          epoch;
    read_status(status, epoch);
    write_epoch_cycles(1);
    wait_epoch(epoch + 1, what);
    write_epoch_cycles(EPOCH_CYCLES_RESET);
  endtask

  task automatic wait_sweep_done(input string what);
    logic [31:0] status;
    int          epoch;
    int          tries;
    tries = 0;
    do begin
      read_status(status, epoch);
      if (++tries > 200) fail($sformatf("%s: STATUS.SWEEP_DONE still 0", what));
    end while (!status[20]);
  endtask

  bit polling;

  // Review row 10
  task automatic idle_epochs_clamp();
    $display("CASE review10 idle_epochs_clamp");
    expect_register(ADDRESS_IDLE_EPOCHS, 32'd4, "IDLE_EPOCHS reset");
    write_idle_epochs(1);
    expect_register(ADDRESS_IDLE_EPOCHS, 32'd2, "IDLE_EPOCHS write 1");
    write_idle_epochs(15);
    expect_register(ADDRESS_IDLE_EPOCHS, 32'd14, "IDLE_EPOCHS write 15");
    write_idle_epochs(0);
    expect_register(ADDRESS_IDLE_EPOCHS, 32'd2, "IDLE_EPOCHS write 0");
    write_idle_epochs(7);
    expect_register(ADDRESS_IDLE_EPOCHS, 32'd7, "IDLE_EPOCHS write 7");
    write_idle_epochs(32'hFFFF_FFF3);
    expect_register(ADDRESS_IDLE_EPOCHS, 32'd3, "IDLE_EPOCHS upper bits ignored");
    expect_register(ADDRESS_EPOCH_CYCLES, EPOCH_CYCLES_RESET, "EPOCH_CYCLES reset");
  endtask

  // Keeps the epoch bounds narrow while traffic runs
  task automatic poll_status();
    logic [31:0] status;
    int          epoch;
    while (polling) begin
      read_status(status, epoch);
      repeat (150) @(posedge clk_core);
    end
  endtask

  // Touches every flow of keys at its recorded hop once in each gap cycles,
  // with the status polled, until the epoch reaches last
  task automatic touch_until(ref logic [103:0] keys [$], input int last, input int gap);
    polling = 1;
    fork
      poll_status();
      begin
        while (epoch_floor < last) begin
          foreach (keys[i]) send(forward(keys[i], 2, 0, recorded_instance(keys[i], 0)));
          repeat (gap) @(posedge clk_core);
        end
        drain();
        polling = 0;
      end
    join
  endtask

  // ==========================================================================
  // Epoch advance against ops in flight
  // ==========================================================================
  // With EPOCH_CYCLES at 1 the epoch is due whenever a sweep finishes, so it
  // advances while the final sweep step (bucket index 255) is in S4 or S5.
  // Flows at index 255 and 0 turn idle at these advances while short bursts
  // of their descriptors arrive.
  task automatic epoch_advance_final_sweep_step();
    logic [103:0] edge_flows [$];
    logic [31:0]  status;
    int           epoch;
    int           first;
    int           inserts_before;

    $display("CASE epoch_advance_final_sweep_step");
    write_idle_epochs(2);
    for (int i = 0; i < 6; i++) begin
      edge_flows.push_back(new_key(255, 255));
      edge_flows.push_back(new_key(0, 0));
    end
    for (int i = 0; i < 3; i++) edge_flows.push_back(new_key(255, -1));
    foreach (edge_flows[i]) send(forward(edge_flows[i], 2, 0, 10'(i)));
    drain();

    read_status(status, first);
    inserts_before = status_seen[FWD_INSERT];
    polling = 1;
    fork
      poll_status();
      begin
        for (int n = 0; n < 160; n++) begin
          int burst;
          burst = 1 + $urandom_range(2);
          for (int k = 0; k < burst; k++) begin
            logic [103:0] key;
            key = edge_flows[$urandom_range(edge_flows.size() - 1)];
            send(forward(key, 2, 0, model.has_flow(key) ? recorded_instance(key, 0) : 10'h1));
          end
          repeat (10 + $urandom_range(50)) @(posedge clk_core);
        end
        drain();
        polling = 0;
      end
    join
    read_status(status, epoch);
    $display("CASE epoch_advance_final_sweep_step advances %0d reinserts %0d", epoch - first,
             status_seen[FWD_INSERT] - inserts_before);
  endtask

  // A full stash and its bucket pair are touched often through more than 16
  // short epochs, so every stash entry is hit with every stamp value.
  task automatic stash_hits_at_every_stamp();
    logic [103:0] members [$];
    logic [31:0]  status;
    int           start;
    int           epoch;

    $display("CASE stash_hits_at_every_stamp");
    fill_pair($urandom_range(1, 254), $urandom_range(1, 254), members, 6 + model.stash_depth);
    settle("stash stamps setup");
    read_status(status, start);
    polling = 1;
    fork
      poll_status();
      begin
        while (epoch_floor < start + 17) begin
          foreach (members[i])
            send(forward(members[i], 2, 0, model.has_flow(members[i]) ? recorded_instance(members[i], 0) : 10'(i)));
          repeat (40) @(posedge clk_core);
        end
        drain();
        polling = 0;
      end
    join
    read_status(status, epoch);
    $display("CASE stash_hits_at_every_stamp epochs %0d to %0d, STASH_COUNT %0d", start, epoch, status[12:8]);
  endtask

  // A write of EPOCH_CYCLES = 1 with the sweep finished advances the epoch a
  // fixed few cycles after the core performs it. Each round offers the
  // displacing descriptor one cycle later against that write, so over the
  // rounds the displacing op issues just before the advance. Half of the
  // pair is left unrefreshed, so victims also turn idle in flight.
  task automatic displacement_before_epoch_advance();
    logic [103:0] members [$];
    int           a;
    int           b;
    int           displaced_before;

    $display("CASE displacement_before_epoch_advance");
    a = 1 + $urandom_range(253);
    b = 1 + $urandom_range(253);
    write_epoch_cycles(EPOCH_CYCLES_RESET);
    fill_pair(a, b, members, 6);
    displaced_before = status_seen[FWD_DISPLACE];

    for (int round = 0; round < 12; round++) begin
      logic [103:0] newcomer;

      // Let the sweep that follows the last advance finish
      repeat (600) @(posedge clk_core);

      foreach (members[i]) begin
        if (!model.has_flow(members[i])) send(forward(members[i], 2, 0, 10'(i)));
        else if ((i + round) % 2 == 0) send(forward(members[i], 2, 0, recorded_instance(members[i], 0)));
      end
      drain();

      newcomer = new_key(a, b);
      fork
        begin
          @(posedge clk_reg);
          #0.2;
          write_epoch_cycles(1);
        end
        begin
          @(posedge clk_reg);
          repeat (round) @(posedge clk_core);
          send(forward(newcomer, 2, 0, 10'h2C0));
          for (int k = 0; k < 6; k++) begin
            logic [103:0] key;
            key = members[$urandom_range(members.size() - 1)];
            if (model.has_flow(key)) send(forward(key, 2, 0, recorded_instance(key, 0)));
          end
        end
      join
      members.push_back(newcomer);
      drain();
      write_epoch_cycles(EPOCH_CYCLES_RESET);
      settle("displacement_before_epoch_advance");
    end
    $display("CASE displacement_before_epoch_advance displacements %0d",
             status_seen[FWD_DISPLACE] - displaced_before);
  endtask

  task automatic test_aging();
    logic [31:0]  status;
    int           epoch;
    logic [103:0] keep [$];
    logic [103:0] idle [$];
    logic [103:0] returns_only [$];
    logic [103:0] aligned [$];

    setup_paths();

    idle_epochs_clamp();

    // An idle block with an empty stash gives every cycle to the sweep, so
    // with EPOCH_CYCLES at 1 an epoch lasts 256 cycles and a few more.
    $display("CASE idle_block_sweep_rate");
    begin
      int     first;
      int     last;
      longint start_cycle;
      write_epoch_cycles(1);
      read_status(status, first);
      start_cycle = cycle;
      repeat (3200) @(posedge clk_core);
      read_status(status, last);
      if ((last - first) * SWEEP_CYCLES_MAX < cycle - start_cycle - SWEEP_CYCLES_MAX)
        fail($sformatf("idle block: %0d epoch advances in %0d cycles, one in %0d cycles at most expected",
                       last - first, cycle - start_cycle, SWEEP_CYCLES_MAX));
      $display("CASE idle_block_sweep_rate %0d advances in %0d cycles", last - first, cycle - start_cycle);
    end

    epoch_advance_final_sweep_step();
    stash_hits_at_every_stamp();
    displacement_before_epoch_advance();
    write_epoch_cycles(EPOCH_CYCLES_RESET);
    settle("epoch advance cases");

    // Review row 5: return-only flows outlive IDLE_EPOCHS epochs
    $display("CASE review5 return_only_flows");
    write_idle_epochs(2);
    for (int i = 0; i < 8; i++) begin
      keep.push_back(new_key(-1, -1));
      add_flow(keep[i], 16 + i);
      idle.push_back(new_key(-1, -1));
      add_flow(idle[i], 16 + i);
      returns_only.push_back(new_key(-1, -1));
      add_flow(returns_only[i], 16 + i);
    end
    drain();
    write_epoch_cycles(700);
    read_status(status, epoch);
    begin
      int start;
      start = epoch;
      while (epoch < start + 6) begin
        for (int i = 0; i < 8; i++) begin
          send(reverse(returns_only[i], 16 + i, $urandom_range(hops_of(16 + i) - 1)));
          send(forward(keep[i], 16 + i, 0, recorded_instance(keep[i], 0)));
        end
        drain();
        repeat (40) @(posedge clk_core);
        read_status(status, epoch);
      end
    end
    for (int i = 0; i < 8; i++) begin
      send(reverse(returns_only[i], 16 + i, 0));
      send(reverse(idle[i], 16 + i, 0));
    end
    drain();
    if (model.has_flow(idle[0])) fail("idle flow still counted live after six epochs");
    $display("CASE return_only_flows epochs %0d", epoch);

    // Second review case 4: hits just before an advance at IDLE_EPOCHS = 2
    $display("CASE second4 idle_epochs_2_hit_before_advance");
    begin
      int start;
      read_status(status, epoch);
      start = epoch;
      for (int round = 0; round < 3; round++) begin
        // Hit every kept flow continuously until the epoch moves on
        while (epoch == start + round) begin
          for (int i = 0; i < 8; i++) send(forward(keep[i], 16 + i, 0, recorded_instance(keep[i], 0)));
          while (send_queue.size() > 4) @(posedge clk_core);
          if ($urandom_range(3) == 0) read_status(status, epoch);
        end
        drain();
        // One epoch later every flow hit just before the advance is still live
        for (int i = 0; i < 8; i++) begin
          if (!model.has_flow(keep[i])) fail("kept flow lost at IDLE_EPOCHS = 2");
          send(reverse(keep[i], 16 + i, 0));
        end
        drain();
        read_status(status, epoch);
      end
    end

    // Review row 1: walker invalidation against a re-insert or refresh and the
    // writes after it. Three flows stand at bucket A = bucket B = i for every
    // index, each touched rarely enough to turn idle, so a touch often meets
    // the walker's step at its index. Each touch is looked up again 10 to 40
    // cycles later, after several more writes, and must hit.
    $display("CASE review1 pending_invalidation_refresh");
    write_idle_epochs(2);
    write_epoch_cycles(600);
    for (int i = 0; i < 768; i++) aligned.push_back(new_key(i % 256, i % 256));
    foreach (aligned[i]) send(forward(aligned[i], 2, 0, 10'h1));
    drain();
    begin
      int inserts_before;
      int refreshes_before;
      inserts_before   = status_seen[FWD_INSERT];
      refreshes_before = status_seen[FWD_REFRESH];
      polling = 1;
      fork
        poll_status();
        begin
          logic [103:0] again [$];
          longint       due [$];
          for (int n = 0; n < 14000; n++) begin
            if ($urandom_range(3) == 0) begin
              logic [103:0] key;
              key = aligned[$urandom_range(aligned.size() - 1)];
              send(forward(key, 2, 0, 10'h1));
              again.push_back(key);
              due.push_back(cycle + 10 + $urandom_range(30));
            end
            while (due.size() > 0 && due[0] <= cycle) begin
              void'(due.pop_front());
              send(forward(again.pop_front(), 2, 0, 10'h1));
            end
            @(posedge clk_core);
          end
          drain();
          polling = 0;
        end
      join
      $display("CASE pending_invalidation_refresh reinserts %0d refreshes %0d",
               status_seen[FWD_INSERT] - inserts_before, status_seen[FWD_REFRESH] - refreshes_before);
    end

    // Stash retry: bank entries of one bucket pair go idle while the stash
    // entries of that pair are kept live, so the walker must move them back
    $display("CASE stash_retry");
    begin
      logic [103:0] members [$];
      logic [103:0] stashed [$];
      int           start;
      fill_pair($urandom_range(255), $urandom_range(255), members, 9);
      settle("stash retry setup");
      foreach (members[i]) begin
        send(forward(members[i], 2, 0, recorded_instance(members[i], 0)));
        drain();
        if (last_decision.location[11]) stashed.push_back(members[i]);
      end
      if (stashed.size() == 0) fail("stash retry setup left no flow in the stash");
      read_status(status, epoch);
      start  = epoch;
      touch_until(stashed, start + 6, 60);
      read_status(status, epoch);
      if (status[12:8] != 0)
        fail($sformatf("STASH_COUNT %0d after six epochs with free ways for every stash entry", status[12:8]));
      foreach (stashed[i]) send(forward(stashed[i], 2, 0, recorded_instance(stashed[i], 0)));
      drain();
      $display("CASE stash_retry moved %0d entries", stashed.size());
    end

    $display("CASE aging_disable_stops_epoch");
    write_aging(0);
    read_status(status, epoch);
    begin
      int frozen;
      frozen = epoch;
      repeat (3000) @(posedge clk_core);
      read_status(status, epoch);
      if (epoch != frozen) fail("epoch advanced with AGING_EN = 0");
    end
    write_aging(1);
    write_epoch_cycles(EPOCH_CYCLES_RESET);
    settle("aging");
    check_counters("aging");

    stash_retry_round_robin();
    walker_meets_refresh();
    aged_out_count();
  endtask

  // CNT_AGED_OUT counts each way and each stash entry that a walker step
  // invalidates, one each. After a core reset the counter reads 0. Flows
  // then stand alone in their bucket pairs, and a full bucket pair sends its
  // chain ends to the stash. The six bank flows of that pair are touched in
  // every epoch, so no stash retry finds a free way, and no other op writes
  // over an idle entry. Every other entry turns idle at IDLE_EPOCHS = 2 and
  // is swept before the epoch after that advance, so the counter must read
  // the number of single flows plus the stash entries, exactly.
  localparam int AGED_SINGLES = 20;
  localparam int AGED_STASHED = 4;

  task automatic aged_out_count();
    logic [103:0] pair [$];
    logic [103:0] held [$];
    logic [103:0] singles [$];
    logic [31:0]  status;
    logic [31:0]  value;
    int           a;
    int           b;
    int           start;
    int           epoch;

    $display("CASE aged_out_count");
    pulse_core_reset(700);
    after_core_reset("aged out setup");
    expect_register(ADDRESS_COUNTERS + 16'd10, 32'h0, "CNT_AGED_OUT after a core reset");
    write_idle_epochs(2);
    a = 128 + $urandom_range(127);
    b = 128 + $urandom_range(127);
    fill_pair(a, b, pair, 6 + AGED_STASHED);
    for (int i = 0; i < AGED_SINGLES; i++) begin
      singles.push_back(new_key(5 * i, 5 * i + 2));
      send(forward(singles[i], 2, 0, 10'(i)));
    end
    settle("aged out setup");
    foreach (pair[i]) begin
      send(forward(pair[i], 2, 0, recorded_instance(pair[i], 0)));
      drain();
      if (!last_decision.location[11]) held.push_back(pair[i]);
    end
    read_status(status, start);
    if (held.size() != 6 || status[12:8] != AGED_STASHED)
      fail($sformatf("aged out setup: %0d flows of the full pair in banks and STASH_COUNT %0d, 6 and %0d expected",
                     held.size(), status[12:8], AGED_STASHED));

    write_epoch_cycles(600);
    touch_until(held, start + 4, 100);
    write_epoch_cycles(EPOCH_CYCLES_RESET);
    read_status(status, epoch);
    if (status[12:8] != 0)
      fail($sformatf("aged out: STASH_COUNT %0d after every stash entry turned idle and a full sweep", status[12:8]));
    reg_read(ADDRESS_COUNTERS + 16'd10, value);
    if (value != AGED_SINGLES + AGED_STASHED)
      fail($sformatf("aged out: CNT_AGED_OUT reads %0d after %0d bank and %0d stash entries turned idle and were swept",
                     value, AGED_SINGLES, AGED_STASHED));
    foreach (held[i]) send(forward(held[i], 2, 0, recorded_instance(held[i], 0)));
    drain();
    $display("CASE aged_out_count epochs %0d to %0d, CNT_AGED_OUT %0d", start, epoch, value);
  endtask

  // Retries alternate with sweep steps and take the valid stash entries in
  // turn, so with two entries each one is retried within four free cycles.
  // Two bucket pairs above index 127 keep one chain end each in the stash,
  // and the sweep writes nothing in its first 256 cycles. At an epoch advance
  // one bank way of the first pair turns idle, and the first pair's chain end
  // must stand in a bank when it is looked up about 60 cycles later, long
  // before the sweep ends. Each round delays its advance by one more clk_reg
  // cycle, so the rounds meet the retry turn at different phases.
  //
  // The advance is made with EPOCH_CYCLES at 400, not 1. The last advance is
  // more than 400 cycles back, so the epoch still moves at once, but it is
  // not due again within the window, and no forced slot breaks the
  // alternation of free cycles.
  task automatic stash_retry_round_robin();
    logic [103:0] movers [$];
    logic [103:0] holders [$];
    int           a [2];
    int           b [2];

    $display("CASE stash_retry_round_robin");
    pulse_core_reset(300);
    after_core_reset("retry round robin setup");
    write_idle_epochs(2);
    for (int p = 0; p < 2; p++) begin
      a[p] = 128 + 64 * p + $urandom_range(63);
      b[p] = 128 + 64 * p + $urandom_range(63);
    end
    fill_pair(a[1], b[1], holders, 6);
    holders.push_back(new_key(a[1], b[1]));
    send_expect(forward(holders[6], 2, 0, 10'h0), FWD_DISPLACE, "retry round robin setup");
    settle("retry round robin setup");
    fill_pair(a[0], b[0], movers, 6);

    for (int round = 0; round < 10; round++) begin
      logic [103:0] key;
      logic [103:0] stashed;
      logic [103:0] aged;
      string        what;
      what = $sformatf("retry round robin %0d", round);

      // The last round's aged flow is dead one epoch on
      advance_epoch(what);
      key = new_key(a[0], b[0]);
      movers.push_back(key);
      send_expect(forward(key, 2, 0, 10'(round)), FWD_DISPLACE, what);
      settle(what);

      // Chain end in the stash, and a flow in a bank to age
      stashed = '0;
      aged    = '0;
      foreach (movers[i]) begin
        send(forward(movers[i], 2, 0, recorded_instance(movers[i], 0)));
        drain();
        if (last_decision.location[11]) stashed = movers[i];
        else if (aged == '0) aged = movers[i];
      end
      foreach (holders[i]) send(forward(holders[i], 2, 0, recorded_instance(holders[i], 0)));
      drain();
      if (stashed == '0 || aged == '0) fail($sformatf("%s: no chain end in the stash", what));

      // One epoch on, every flow but the aged one is touched again
      advance_epoch(what);
      foreach (movers[i])
        if (movers[i] != aged) send(forward(movers[i], 2, 0, recorded_instance(movers[i], 0)));
      foreach (holders[i]) send(forward(holders[i], 2, 0, recorded_instance(holders[i], 0)));
      drain();
      wait_sweep_done(what);

      // The next advance frees the aged way
      repeat (round) @(posedge clk_reg);
      write_epoch_cycles(400);
      repeat (20) @(posedge clk_core);
      send(forward(stashed, 2, 0, recorded_instance(stashed, 0)));
      drain();
      if (last_decision.location[11])
        fail($sformatf("%s: stash flow %026h still at %s after an advance freed a way of its bucket pair",
                       what, stashed, location_name(last_decision.location)));
      write_epoch_cycles(EPOCH_CYCLES_RESET);
      movers = movers.find(k) with (k != aged);
      foreach (movers[i]) send(forward(movers[i], 2, 0, recorded_instance(movers[i], 0)));
      foreach (holders[i]) send(forward(holders[i], 2, 0, recorded_instance(holders[i], 0)));
      drain();
    end
    settle("retry round robin");
    sweep_flows("retry round robin");
  endtask

  // Decision gaps while the walker runs on its forced slot alone
  bit          gap_watch;
  longint      gap_decisions;
  longint      gap_last_cycle;
  longint      gap_after [$];
  longint      gap_width [$];
  logic [63:0] gap_tail [$];

  initial gap_watch = 0;

  always @(posedge clk_core)
    if (gap_watch && dec_valid && dec_ready && rst_core_n) begin
      if (gap_decisions > 0 && cycle - gap_last_cycle != 1) begin
        gap_after.push_back(gap_decisions);
        gap_width.push_back(cycle - gap_last_cycle - 1);
      end
      gap_decisions++;
      gap_last_cycle = cycle;
      gap_tail.push_back(dec_data);
      if (gap_tail.size() > 2) void'(gap_tail.pop_front());
    end

  // Review row 1 with the walker's index known from the ports. Under a
  // stream of RANGE_ERROR descriptors with no gap, the walker steps only in
  // its forced slot, one every 64 cycles, and each slot shows as a one-cycle
  // gap in the decisions. The 256th gap after an advance is sweep step 255,
  // and with EPOCH_CYCLES at 1 the epoch advances in the next cycle. The
  // descriptor issued right behind that step samples the old epoch, and the
  // stream ends there, so the first step of the new sweep (index 0) issues
  // in the next free cycle. Six flows at bucket 0 of both tables are stamped
  // two epochs before that step, so it finds every way idle unless it sees
  // the writes decided just ahead of it.
  //
  // Round 0 ends on a refresh of the first flow, which that step meets one
  // stage ahead (forwarded into its S5). Round 1 ends on the same refresh and
  // then a reinsert of the second flow, which has turned idle, so the step
  // meets the refresh in the write buffer and the insert one stage ahead.
  task automatic walker_meets_refresh();
    logic [103:0] members [$];
    logic [103:0] filler;
    logic [31:0]  status;
    int           start;
    int           epoch;
    longint       sent;
    longint       target;

    $display("CASE review1 walker_meets_refresh");
    pulse_core_reset(300);
    after_core_reset("walker meets refresh setup");
    write_idle_epochs(2);
    filler = new_key(-1, -1);

    for (int round = 0; round < 2; round++) begin
      string what;
      what = $sformatf("walker meets refresh %0d", round);

      // Six live flows at bucket 0, all stamped in the current epoch
      wait_sweep_done(what);
      members = members.find(k) with (model.has_flow(k));
      foreach (members[i]) send(forward(members[i], 2, 0, recorded_instance(members[i], 0)));
      while (members.size() < 6) begin
        members.push_back(new_key(0, 0));
        send(forward(members[members.size() - 1], 2, 0, 10'(members.size())));
      end
      drain();
      foreach (members[i]) begin
        flow_t flow;
        flow = model.flow_of(members[i]);
        if (!flow.located || flow.location[11] || flow.location[7:0] != 8'd0)
          fail($sformatf("%s: flow %026h not at bucket 0", what, members[i]));
      end
      read_status(status, start);

      // Forced sweep under a stream without gaps
      gap_decisions = 0;
      gap_after.delete();
      gap_width.delete();
      gap_tail.delete();
      gap_watch = 1;
      sent      = 0;
      target    = -1;
      polling   = 1;
      fork
        begin
          repeat (20) @(posedge clk_core);
          write_epoch_cycles(1);
          poll_status();
        end
        begin
          while (target < 0 || sent < target) begin
            if (target < 0 && gap_after.size() > 0) target = gap_after[0] + 255 * 63;
            if (send_queue.size() < 4) begin
              send(forward(filler, 1, 5, 10'h0));
              sent++;
            end
            @(posedge clk_core);
            if (target < 0 && sent > 2000) fail($sformatf("%s: no forced slot seen", what));
          end
          send(forward(members[0], 2, 0, recorded_instance(members[0], 0)));
          if (round == 1) send(forward(members[1], 2, 0, recorded_instance(members[1], 0)));
          drain();
          polling = 0;
        end
      join
      gap_watch = 0;

      // The premise, seen at the ports
      if (gap_after.size() != 256)
        fail($sformatf("%s: %0d gaps in the decision stream, 256 forced sweep steps expected", what,
                       gap_after.size()));
      foreach (gap_after[k])
        if (gap_width[k] != 1 || gap_after[k] != gap_after[0] + 63 * k)
          fail($sformatf("%s: gap %0d of %0d cycles after %0d decisions, forced slots every 64 cycles expected",
                         what, k, gap_width[k], gap_after[k]));
      if (gap_after[255] != target)
        fail($sformatf("%s: the refresh was not issued right behind sweep step 255", what));
      if (gap_tail[round == 1 ? 0 : 1][51:48] != FWD_REFRESH)
        fail($sformatf("%s: refresh before the advance gave %s", what,
                       status_name(gap_tail[round == 1 ? 0 : 1][51:48])));
      if (round == 1 && gap_tail[1][51:48] != FWD_INSERT)
        fail($sformatf("%s: reinsert after the advance gave %s", what, status_name(gap_tail[1][51:48])));

      write_epoch_cycles(EPOCH_CYCLES_RESET);
      read_status(status, epoch);
      if (epoch != start + 2)
        fail($sformatf("%s: epoch %0d, two advances from %0d expected", what, epoch, start));

      // The new sweep's first step left both flows alive
      send_expect(forward(members[0], 2, 0, recorded_instance(members[0], 0)), FWD_REFRESH,
                  {what, ": refreshed flow"});
      if (round == 1)
        send_expect(forward(members[1], 2, 0, recorded_instance(members[1], 0)), FWD_HIT,
                    {what, ": reinserted flow"});
      if (round == 0)
        $display("CASE walker_meets_refresh round 0 epochs %0d to %0d, refresh one op ahead of sweep step 0",
                 start, epoch);
      else
        $display("CASE walker_meets_refresh round 1 epochs %0d to %0d, refresh two ops and reinsert one op ahead of sweep step 0",
                 start, epoch);

      // Flows that turned idle are made live again, so the model knows them
      foreach (members[i])
        send(forward(members[i], 2, 0, model.has_flow(members[i]) ? recorded_instance(members[i], 0) : 10'(i)));
      drain();
    end
    settle("walker meets refresh");
    sweep_flows("walker meets refresh");
  endtask

  // ==========================================================================
  // IDLE_EPOCHS raised over an idle entry
  // ==========================================================================
  // Sends one descriptor and checks its whole decision
  task automatic expect_decision(input descriptor_t d, input logic [3:0] status, input logic [11:0] location,
                                 input logic [9:0] service_instance, input string what);
    send(d);
    drain();
    if (last_decision.status != status || last_decision.location != location ||
        last_decision.service_instance != service_instance)
      fail($sformatf("%s: %s, expected %s inst %03h at %s", what, decision_text(last_decision),
                     status_name(status), service_instance, location_name(location)));
  endtask

  // Advances the epoch to target and lets the sweep of that epoch finish.
  // Each advance came after the STATUS read that still showed the old epoch,
  // and once EPOCH_CYCLES is back at its reset value the next one is 2^20
  // cycles away, so the epoch is then known exactly.
  task automatic advance_to(input int target, input string what);
    logic [31:0] status;
    int          epoch;
    int          previous;
    longint      request;
    read_status(status, epoch);
    while (epoch < target) begin
      request = cycle;
      read_status(status, previous);
      write_epoch_cycles(1);
      wait_epoch(previous + 1, what);
      write_epoch_cycles(EPOCH_CYCLES_RESET);
      read_status(status, epoch);
      if (epoch == previous + 1) begin
        epoch_base       = epoch;
        epoch_base_cycle = request;
        epoch_first_wait = EPOCH_CYCLES_RESET;
      end
    end
    wait_sweep_done(what);
    read_status(status, epoch);
    if (epoch != target) fail($sformatf("%s: epoch %0d, %0d expected", what, epoch, target));
  endtask

  // Flow K stands in way 0 of bucket A, and two flows of the same bucket A
  // hold ways 1 and 2. Two helpers at bucket B = C go to table 1, because a
  // new flow takes the table with more free ways. Lowering IDLE_EPOCHS to 2
  // leaves K's entry idle but valid, since the sweep of the epoch has
  // finished, so K's next forward makes a second entry in table 1. Raising
  // IDLE_EPOCHS again must not bring the first entry back.
  task automatic test_idle_raise();
    logic [103:0] flow;
    logic [103:0] others [$];
    logic [11:0]  place;
    logic [31:0]  status;
    int           epoch;
    int           a;
    int           b;
    int           c;

    setup_paths();
    $display("CASE idle_raise");
    a = $urandom_range(255);
    b = $urandom_range(255);
    c = (b + 1 + $urandom_range(253)) % 256;
    read_status(status, epoch);
    if (epoch != 0) fail($sformatf("idle raise setup: epoch %0d after reset", epoch));

    write_idle_epochs(14);
    flow = new_key(a, b);
    expect_decision(forward(flow, 3, 0, 10'd111), FWD_INSERT, bank_location(0, 0, 8'(a)), 10'd111,
                    "idle raise: first insert");
    for (int i = 0; i < 4; i++) begin
      others.push_back(new_key(a, c));
      place = (i % 2) ? bank_location(0, 1 + i / 2, 8'(a)) : bank_location(1, i / 2, 8'(c));
      expect_decision(forward(others[i], 2, 0, 10'(i)), FWD_INSERT, place, 10'(i), "idle raise setup");
    end

    // Two advances with the other flows refreshed
    for (int target = 1; target <= 2; target++) begin
      advance_to(target, "idle raise setup");
      foreach (others[i]) send(forward(others[i], 2, 0, recorded_instance(others[i], 0)));
      drain();
    end
    wait_sweep_done("idle raise setup");
    read_status(status, epoch);
    if (epoch != 2) fail($sformatf("idle raise setup: epoch %0d, 2 expected", epoch));

    write_idle_epochs(2);
    expect_decision(forward(flow, 3, 0, 10'd222), FWD_INSERT, bank_location(1, 0, 8'(b)), 10'd222,
                    "idle raise: forward of the idle flow");
    write_idle_epochs(14);
    expect_decision(reverse(flow, 3, 2), RET_FORCED, bank_location(1, 0, 8'(b)), 10'd222,
                    "idle raise: return after the raise");
    expect_decision(forward(flow, 3, 0, 10'd222), FWD_HIT, bank_location(1, 0, 8'(b)), 10'd222,
                    "idle raise: forward after the raise");
    $display("CASE idle_raise one entry of flow %026h at %s, %s", flow, location_name(bank_location(1, 0, 8'(b))),
             model.limit_text());

    // The limit climbs one step per advance from 2 and reaches 14 at epoch
    // 14. The flow, stamped at epoch 2, is 13 epochs old at epoch 15, and is
    // live only if every step was taken.
    advance_to(15, "idle raise");
    expect_decision(forward(flow, 3, 0, 10'd222), FWD_REFRESH, bank_location(1, 0, 8'(b)), 10'd222,
                    "idle raise: 13 epochs after the raise");
    advance_to(28, "idle raise");
    expect_decision(forward(flow, 3, 0, 10'd222), FWD_REFRESH, bank_location(1, 0, 8'(b)), 10'd222,
                    "idle raise: 13 epochs at the raised limit");
    advance_to(42, "idle raise");
    send_expect(forward(flow, 3, 0, 10'd222), FWD_INSERT, "idle raise: 14 epochs at the raised limit");
    $display("CASE idle_raise flow live through epoch 41, idle at epoch 42, %s", model.limit_text());
    settle("idle raise");
    check_counters("idle raise");
    sweep_flows("idle raise");
  endtask

  // ==========================================================================
  // Register port
  // ==========================================================================
  task automatic test_regs();
    logic [31:0]  value;
    logic [103:0] flows [$];
    bit           traffic_done;

    idle_epochs_clamp();
    write_idle_epochs(4);

    $display("CASE register_map");
    expect_register(ADDRESS_CONTROL, 32'h1, "CONTROL reset");
    expect_register(ADDRESS_IDLE_EPOCHS, 32'h4, "IDLE_EPOCHS reset");
    expect_register(ADDRESS_EPOCH_CYCLES, EPOCH_CYCLES_RESET, "EPOCH_CYCLES reset");
    reg_read(ADDRESS_STATUS, value);
    if (value[0] !== 1'b1 || value[1] !== 1'b0 || value[12:8] !== 5'd0 || value[19:16] !== 4'd0)
      fail($sformatf("STATUS after reset reads %08h", value));
    foreach (model.path_word[p]) if (p % 37 == 5) expect_register(ADDRESS_PATH + 16'(p), 32'h0, "PATH cleared");
    expect_register(16'h0006, 32'h0, "unlisted address");
    expect_register(16'h00FF, 32'h0, "unlisted address");
    expect_register(16'h0200, 32'h0, "unlisted address");
    expect_register(16'hFFFF, 32'h0, "unlisted address");
    reg_write_word(16'h0006, 32'hFFFF_FFFF);
    expect_register(16'h0006, 32'h0, "write to an unlisted address");
    reg_write_word(ADDRESS_ID, 32'h0);
    expect_register(ADDRESS_ID, BLOCK_ID, "write to ID");
    reg_write_word(ADDRESS_STASH_DEPTH, 32'h0);
    expect_register(ADDRESS_STASH_DEPTH, 32'(model.stash_depth), "write to STASH_DEPTH");
    reg_write_word(ADDRESS_CONTROL, 32'hFFFF_FFFE);
    expect_register(ADDRESS_CONTROL, 32'h0, "CONTROL upper bits");
    reg_write_word(ADDRESS_CONTROL, 32'h1);
    write_epoch_cycles(32'hA5A5_0001);
    expect_register(ADDRESS_EPOCH_CYCLES, 32'hA5A5_0001, "EPOCH_CYCLES");
    write_epoch_cycles(EPOCH_CYCLES_RESET);
    for (int p = 0; p < 256; p += 17) begin
      logic [31:0] word;
      word = $urandom;
      write_path(p, word);
      expect_register(ADDRESS_PATH + 16'(p), word, "PATH read back");
    end
    setup_paths();

    $display("CASE counter_write");
    for (int i = 0; i < 20; i++) begin
      logic [103:0] key;
      key = new_key(-1, -1);
      flows.push_back(key);
      add_flow(key, 6);
    end
    drain();
    check_counters("counters after inserts");
    reg_write_word(ADDRESS_COUNTERS, 32'hFFFF_FFFE);
    counter_offset[0] = 64'hFFFF_FFFE;
    begin
      longint unsigned low;
      longint unsigned high;
      bit              exact;
      model.counter_bounds(ADDRESS_COUNTERS, low, high, exact);
      counter_base[0] = low;
    end
    send(reverse(flows[0], 6, 0));
    drain();
    expect_register(ADDRESS_COUNTERS, 32'hFFFF_FFFF, "CNT_DESCRIPTORS after write");
    send(reverse(flows[0], 6, 1));
    drain();
    expect_register(ADDRESS_COUNTERS, 32'h0, "CNT_DESCRIPTORS wraps");
    reg_write_word(ADDRESS_COUNTERS, 32'h0);
    counter_offset[0] = 0;
    counter_base[0]   = 0;
    for (int i = 0; i <= 10; i++) begin
      reg_write_word(ADDRESS_COUNTERS + 16'(i), 32'h0);
      begin
        longint unsigned low;
        longint unsigned high;
        bit              exact;
        model.counter_bounds(ADDRESS_COUNTERS + 16'(i), low, high, exact);
        counter_base[i]   = low;
        counter_offset[i] = 0;
      end
    end
    check_counters("counters cleared");

    // Each counter alone takes a distinct value, with traffic quiet
    $display("CASE counter_write_each");
    for (int i = 0; i <= 10; i++) begin
      logic [31:0] pattern;
      pattern = 32'h5A00_0000 | (32'(i) << 16) | 32'(16'h1234 + i);
      reg_write_word(ADDRESS_COUNTERS + 16'(i), pattern);
      expect_register(ADDRESS_COUNTERS + 16'(i), pattern, "counter written alone");
      expect_register(ADDRESS_COUNTERS + 16'((i + 1) % 11), 32'h0, "neighbour of a written counter");
      reg_write_word(ADDRESS_COUNTERS + 16'(i), 32'h0);
    end
    check_counters("counters after single writes");

    $display("CASE fast_master_minimum_latency");
    fast_master(24);

    // Review row 8: accesses complete in bounded time under back-to-back returns
    $display("CASE review8 register_under_back_to_back_returns");
    traffic_done = 0;
    fork
      begin
        for (int n = 0; n < 6000; n++) begin
          send(reverse(flows[n % flows.size()], 6, n % 6));
          while (send_queue.size() > 8) @(posedge clk_core);
        end
        drain();
        traffic_done = 1;
      end
      begin
        int loops;
        loops = 0;
        while (!traffic_done) begin
          logic [31:0] word;
          logic [31:0] read_back;
          word = $urandom;
          reg_write_word(ADDRESS_PATH + 16'(SCRATCH_PATH), word);
          model.path_word[SCRATCH_PATH] = word;
          reg_read(ADDRESS_PATH + 16'(SCRATCH_PATH), read_back);
          if (read_back !== word) fail("PATH read back under returns");
          expect_register(ADDRESS_PATH + 16'd6, model.path_word[6], "PATH[6] under returns");
          expect_register(ADDRESS_ID, BLOCK_ID, "ID under returns");
          begin
            logic [31:0]     count;
            longint unsigned low;
            longint unsigned high;
            longint unsigned earliest;
            bit              exact;
            model.counter_bounds(ADDRESS_COUNTERS, earliest, high, exact);
            earliest = earliest - counter_base[0];
            reg_read(ADDRESS_COUNTERS, count);
            model.counter_bounds(ADDRESS_COUNTERS, low, high, exact);
            high = high - counter_base[0] + inflight.size();
            if (count < earliest || count > high)
              fail($sformatf("CNT_DESCRIPTORS snapshot %0d outside %0d to %0d", count, earliest, high));
          end
          loops++;
        end
        $display("CASE register_under_back_to_back_returns accesses %0d", loops * 5);
      end
    join

    // Review row 8: dec_ready held low
    $display("CASE review8 register_with_dec_ready_low");
    dec_ready_percent = 0;
    for (int n = 0; n < 40; n++) send(reverse(flows[n % flows.size()], 6, n % 6));
    repeat (100) @(posedge clk_core);
    if (desc_ready) fail("desc_ready still high with dec_ready low and a full queue");
    for (int i = 0; i < 8; i++) begin
      expect_register(ADDRESS_ID, BLOCK_ID, "ID with dec_ready low");
      reg_write_word(ADDRESS_PATH + 16'(SCRATCH_PATH), 32'(i));
      expect_register(ADDRESS_PATH + 16'(SCRATCH_PATH), 32'(i), "PATH with dec_ready low");
    end
    dec_ready_percent = 100;
    drain();
    settle("register");
    check_counters("register");
  endtask

  // ==========================================================================
  // Core reset
  // ==========================================================================
  task automatic background_traffic(input int count, ref logic [103:0] flows [$]);
    for (int n = 0; n < count; n++) begin
      logic [103:0] key;
      key = flows[$urandom_range(flows.size() - 1)];
      send(random_descriptor(key));
      while (send_queue.size() > 6) @(posedge clk_core);
    end
  endtask

  task automatic populate(ref logic [103:0] flows [$], input int count);
    flows.delete();
    for (int i = 0; i < count; i++) begin
      flows.push_back(new_key(-1, -1));
      add_flow(flows[i], random_path());
    end
    drain();
  endtask

  // After a core reset: the held descriptor is taken first, PATH words are 0
  task automatic after_core_reset(input string what);
    wait_init();
    drain();
    expect_register(ADDRESS_PATH + 16'd2, 32'h0, {what, ": PATH cleared"});
    expect_register(ADDRESS_IDLE_EPOCHS, 32'd4, {what, ": IDLE_EPOCHS reset"});
    check_counters(what);
    setup_paths();
  endtask

  // Flows stand in all six ways at eight bucket pairs, among them indices 0
  // and 255, and chain ends fill three stash entries. Each return hits before
  // the core reset and must miss after it, so no way or stash entry may keep
  // a valid word across the reset and its clear.
  task automatic reset_clears_every_way();
    logic [103:0] recorded [$];
    logic [103:0] members [$];
    logic [31:0]  value;
    int           a [$];
    int           b [$];
    int           hits;
    int           misses;
    int           stashed;

    $display("CASE reset_clears_every_way");
    pulse_core_reset($urandom_range(900));
    after_core_reset("reset clears every way setup");
    a = '{0, 255, 1, 254};
    b = '{0, 255, 254, 1};
    while (a.size() < 8) begin
      int next_a;
      int next_b;
      next_a = 2 + $urandom_range(251);
      next_b = 2 + $urandom_range(251);
      if (!(next_a inside {a}) && !(next_b inside {b})) begin
        a.push_back(next_a);
        b.push_back(next_b);
      end
    end

    // Six ways of each pair, then the stash
    for (int p = 0; p < 8; p++) begin
      fill_pair(a[p], b[p], members, 6);
      foreach (members[i]) begin
        flow_t flow;
        flow = model.flow_of(members[i]);
        if (!flow.located || flow.location != bank_location(i % 2, i / 2, 8'(i % 2 ? b[p] : a[p])))
          fail($sformatf("reset clears every way setup: flow %0d of bucket pair %0d at %s", i, p,
                         flow.located ? location_name(flow.location) : "no known place"));
        recorded.push_back(members[i]);
      end
    end
    for (int k = 0; k < 3; k++) begin
      logic [103:0] key;
      key = new_key(a[0], b[0]);
      send_expect(forward(key, 2, 0, 10'(16'h3A0 + k)), FWD_DISPLACE, "reset clears every way setup");
      settle("reset clears every way setup");
      recorded.push_back(key);
    end
    reg_read(ADDRESS_STATUS, value);
    stashed = int'(value[12:8]);
    if (stashed != 3 || model.located_stash_count() != 3)
      fail($sformatf("reset clears every way setup: STASH_COUNT %0d, 3 chain ends expected", stashed));

    hits = status_seen[RET_FORCED];
    foreach (recorded[i]) send(reverse(recorded[i], 2, 1));
    drain();
    if (status_seen[RET_FORCED] - hits != recorded.size())
      fail($sformatf("reset clears every way: %0d of %0d returns hit before the reset",
                     status_seen[RET_FORCED] - hits, recorded.size()));

    pulse_core_reset($urandom_range(900));
    after_core_reset("reset clears every way");
    reg_read(ADDRESS_STATUS, value);
    if (value[12:8] != 0) fail($sformatf("reset clears every way: STASH_COUNT %0d after the core reset", value[12:8]));
    misses = status_seen[RET_MISS_FLOW];
    foreach (recorded[i]) send(reverse(recorded[i], 2, 1));
    drain();
    if (status_seen[RET_MISS_FLOW] - misses != recorded.size())
      fail($sformatf("reset clears every way: %0d of %0d returns missed after the core reset",
                     status_seen[RET_MISS_FLOW] - misses, recorded.size()));
    $display("CASE reset_clears_every_way %0d returns miss after the core reset, from 48 bank entries and %0d stash entries",
             recorded.size(), stashed);
  endtask

  task automatic test_reset_core();
    logic [103:0] flows [$];
    logic [103:0] members [$];
    logic [31:0]  value;

    setup_paths();
    populate(flows, 60);

    $display("CASE core_reset_mid_traffic");
    for (int round = 0; round < 3; round++) begin
      fork
        background_traffic(400, flows);
        begin
          repeat (50 + $urandom_range(300)) @(posedge clk_core);
          pulse_core_reset($urandom_range(900));
          send_queue.delete();
        end
      join
      // The descriptor held across the reset is taken first and finds PATH cleared
      send(forward(flows[0], 2, 0, 10'h1));
      after_core_reset("core_reset_mid_traffic");
      populate(flows, 60);
    end

    $display("CASE core_reset_first_cycle_access");
    fork
      begin
        send(forward(flows[0], 2, 0, 10'h1));
        pulse_core_reset($urandom_range(900));
      end
    join
    begin
      logic [31:0] read_value;
      bit          completed;
      // Register request in the first clk_reg cycle after the release
      @(posedge clk_reg);
      reg_access(0, ADDRESS_ID, '0, read_value, completed);
      if (!completed || read_value !== BLOCK_ID) fail("first access after core reset");
    end
    after_core_reset("core_reset_first_cycle_access");

    // Review row 7: reset with a full stash
    $display("CASE review7 core_reset_full_stash");
    populate(flows, 40);
    begin
      int a;
      int b;
      a = $urandom_range(255);
      b = $urandom_range(255);
      fill_pair(a, b, members, 6 + model.stash_depth + 4);
      settle("full stash");
      reg_read(ADDRESS_STATUS, value);
      $display("CASE core_reset_full_stash STASH_COUNT %0d", value[12:8]);
      fork
        background_traffic(200, members);
        begin
          repeat (30 + $urandom_range(100)) @(posedge clk_core);
          pulse_core_reset($urandom_range(900));
          send_queue.delete();
        end
      join
      after_core_reset("core_reset_full_stash");
      reg_read(ADDRESS_STATUS, value);
      if (value[12:8] != 0) fail($sformatf("STASH_COUNT %0d after core reset", value[12:8]));
      foreach (members[i]) send(reverse(members[i], 2, 0));
      drain();
      for (int i = 0; i < 6; i++) send(forward(members[i], 2, 0, 10'(i)));
      drain();
      sweep_flows("after full stash reset");
    end

    // Review row 6: reset falls at each point of a transfer cycle
    $display("CASE review6 core_reset_in_descriptor_transfer");
    for (int step = 0; step < 10; step++) begin
      populate(flows, 8);
      for (int i = 0; i < 24; i++) send(forward(flows[i % 8], 2, 0, recorded_instance(flows[i % 8], 0)));
      repeat (8 + step) @(posedge clk_core);
      pulse_core_reset(step * 90 + 5);
      send_queue.delete();
      after_core_reset("core_reset_in_descriptor_transfer");
    end

    // Core reset at each cycle of a register handshake
    $display("CASE review6 core_reset_in_register_handshake");
    for (int offset = 0; offset < 40; offset++) begin
      logic [31:0] read_value;
      bit          completed;
      bit          ack_before_release;
      fork
        begin
          reg_check_bounds = 0;
          reg_access(1, ADDRESS_IDLE_EPOCHS, 32'd7, read_value, completed);
        end
        begin
          repeat (offset) @(posedge clk_core);
          #(($urandom_range(800)) / 1000.0);
          core_reset_begin();
          #(CORE_RESET_CYCLES * period_ns);
          core_reset_end();
        end
      join
      ack_before_release = (reg_ack_cycle < core_release_cycle);
      wait_init();
      reg_check_bounds = 1;
      reg_read(ADDRESS_IDLE_EPOCHS, read_value);
      if (read_value != 7 && !(ack_before_release && read_value == 4))
        fail($sformatf("IDLE_EPOCHS %0d after a write held across a core reset", read_value));
      idle_epochs_read_back(int'(read_value));
      write_idle_epochs(4);
    end

    // The core acknowledge of a read rises about 3 ns after the accepting
    // edge and stands in the clk_reg synchronizer until the third edge.
    // rst_core_n falls at points of that window. A reg_ack within two clk_reg
    // cycles of the fall may still carry the old value, since the access was
    // performed before the reset; a later one must come after the clear and
    // read the reset value.
    $display("CASE core_reset_acknowledge_in_synchronizer");
    for (int k = 0; k < 5; k++) begin
      realtime     window;
      realtime     sampled;
      realtime     rise;
      realtime     fall;
      bit          seen;
      logic [31:0] value;
      write_idle_epochs(7);
      window = 6.0 + 2.0 * k;
      raise_request(0, ADDRESS_IDLE_EPOCHS, '0, sampled);
      #(sampled + window - $realtime);
      core_reset_begin();
      fall = $realtime;
      fork
        begin
          #(CORE_RESET_CYCLES * period_ns);
          core_reset_end();
        end
        await_ack(200, seen, rise, value);
      join
      if (!seen) fail("read held across a core reset never acknowledged");
      if (value !== 32'd4 && !(value === 32'd7 && rise - fall <= 10.0))
        fail($sformatf("read held across a core reset returns %0d, reg_ack %0.1f ns after the fall",
                       value, rise - fall));
      release_request();
      wait_init();
      $display("CASE core_reset_acknowledge_in_synchronizer fall %0.1f ns after the accepting edge: reads %0d",
               window, value);
    end

    // A descriptor and a register request each offered in the first cycle
    // after rst_core_n falls: both are taken only after the clear.
    $display("CASE core_reset_first_cycle_after_fall");
    for (int variant = 0; variant < 2; variant++) begin
      realtime     sampled;
      realtime     rise;
      bit          seen;
      logic [31:0] value;
      int          disabled_before;
      setup_paths();
      write_idle_epochs(7);
      drain();
      disabled_before = status_seen[PATH_DISABLED];
      @(posedge clk_core);
      #0.3;
      core_reset_begin();
      send(forward(flows[0], 2, 0, 10'h1));
      fork
        begin
          #(CORE_RESET_CYCLES * period_ns);
          core_reset_end();
        end
        begin
          raise_request(variant[0], ADDRESS_IDLE_EPOCHS, 32'd9, sampled);
          await_ack(400, seen, rise, value);
        end
      join
      if (!seen || core_in_init || !rst_core_n)
        fail("request raised in the first cycle of a core reset acknowledged before INIT_DONE");
      if (variant == 0 && value !== 32'd4)
        fail($sformatf("read raised in the first cycle of a core reset returns %0d, not the reset value", value));
      release_request();
      drain();
      if (status_seen[PATH_DISABLED] != disabled_before + 1)
        fail("descriptor offered in the first cycle of a core reset not decided once with the cleared path table");
      if (variant == 1) begin
        expect_register(ADDRESS_IDLE_EPOCHS, 32'd9, "write raised in the first cycle of a core reset");
        idle_epochs_read_back(9);
        write_idle_epochs(4);
      end
    end

    reset_clears_every_way();

    setup_paths();
    populate(flows, 20);
    settle("reset_core");
    sweep_flows("reset_core");
  endtask

  // ==========================================================================
  // Register reset
  // ==========================================================================
  task automatic test_reset_reg();
    logic [103:0] flows [$];
    logic [31:0]  read_value;
    bit           completed;
    bit           traffic_done;

    setup_paths();
    populate(flows, 40);
    write_path(SCRATCH_PATH, 32'h5A5A_0000);
    write_path(SCRATCH_PATH - 1, 32'h0BAD_0001);

    // Register reset alone while descriptors flow
    $display("CASE reg_reset_mid_traffic");
    traffic_done = 0;
    fork
      begin
        background_traffic(3000, flows);
        drain();
        traffic_done = 1;
      end
      begin
        while (!traffic_done) begin
          repeat ($urandom_range(200)) @(posedge clk_core);
          pulse_reg_reset($urandom_range(4900));
          @(posedge clk_reg);
          expect_register(ADDRESS_PATH + 16'(SCRATCH_PATH), 32'h5A5A_0000, "read after register reset");
        end
      end
    join

    // Review row 8: register reset at each cycle of a handshake, then a new
    // request whose acknowledge must not be the old one's
    $display("CASE review6 review8 reg_reset_in_register_handshake");
    reg_check_bounds = 0;
    for (int offset = 0; offset < 90; offset++) begin
      logic [31:0] written;
      bit          is_write;
      is_write = (offset % 2);
      written  = 32'h1234_0000 | 32'(offset);
      fork
        begin
          if (is_write) reg_access(1, ADDRESS_PATH + 16'(SCRATCH_PATH), written, read_value, completed);
          else reg_access(0, ADDRESS_PATH + 16'(SCRATCH_PATH - 1), '0, read_value, completed);
        end
        begin
          repeat (offset) @(posedge clk_core);
          #(($urandom_range(800)) / 1000.0);
          clear_of_reg_edge();
          rst_reg_n = 1'b0;
          #(REG_RESET_CYCLES * 5.0);
          clear_of_reg_edge();
          rst_reg_n = 1'b1;
        end
      join
      if (completed && !is_write && read_value !== 32'h0BAD_0001) fail("read before register reset");
      // A different register in the first cycle after the release
      @(posedge clk_reg);
      reg_access(0, ADDRESS_ID, '0, read_value, completed);
      if (!completed || read_value !== BLOCK_ID)
        fail($sformatf("first access after register reset reads %08h", read_value));
      reg_read(ADDRESS_PATH + 16'(SCRATCH_PATH), read_value);
      if (read_value !== model.path_word[SCRATCH_PATH] && !(is_write && read_value === written))
        fail($sformatf("PATH scratch %08h after an interrupted write", read_value));
      model.path_word[SCRATCH_PATH] = read_value;
    end
    reg_check_bounds = 1;

    // rst_reg_n falls while the core acknowledge of a read stands in the
    // clk_reg synchronizer. The next request, raised in the first cycle after
    // the release, must get its own data and not the lost read's.
    $display("CASE reg_reset_acknowledge_in_synchronizer");
    for (int k = 0; k < 5; k++) begin
      realtime     window;
      realtime     sampled;
      realtime     rise;
      bit          seen;
      logic [31:0] value;
      window = 6.0 + 2.0 * k;
      raise_request(0, ADDRESS_PATH + 16'(SCRATCH_PATH - 1), '0, sampled);
      #(sampled + window - $realtime);
      clear_of_reg_edge();
      rst_reg_n = 1'b0;
      reg_req   = 1'b0;
      #(REG_RESET_CYCLES * 5.0);
      clear_of_reg_edge();
      rst_reg_n = 1'b1;
      raise_request(0, ADDRESS_ID, '0, sampled);
      await_ack(ACK_BOUND + 4, seen, rise, value);
      if (!seen || value !== BLOCK_ID)
        fail($sformatf("first read after a register reset with an acknowledge in the synchronizer: %s %08h",
                       seen ? "reads" : "no reg_ack,", value));
      release_request();
    end

    // rst_reg_n at its minimum length with an access in flight. The master
    // abandons the request at the fall and drives the fields of another one,
    // which the held request must not pick up. First a path-table write
    // against a ready core, then an IDLE_EPOCHS write that waits for the
    // clear, with the fall moved across INIT_DONE one cycle at a time.
    $display("CASE reg_reset_minimum_access_in_flight");
    for (int offset = 0; offset < 12; offset++) begin
      realtime     sampled;
      logic [31:0] written;
      logic [31:0] value;
      written = 32'h7E00_0000 | 32'(offset);
      raise_request(1, ADDRESS_PATH + 16'(SCRATCH_PATH), written, sampled);
      #(sampled - $realtime + 0.3);
      repeat (offset) @(posedge clk_core);
      abandon_with_reg_reset();
      expect_register(ADDRESS_ID, BLOCK_ID, "first read after a minimum register reset");
      reg_read(ADDRESS_PATH + 16'(SCRATCH_PATH), value);
      if (value !== model.path_word[SCRATCH_PATH] && value !== written)
        fail($sformatf("PATH scratch %08h after a write cut by a minimum register reset", value));
      model.path_word[SCRATCH_PATH] = value;
      expect_register(ADDRESS_EPOCH_CYCLES, EPOCH_CYCLES_RESET, "fields driven after the register reset");
    end
    begin
      int init_cycles;
      pulse_core_reset(300);
      wait_init();
      init_cycles = int'(cycle - core_release_cycle);
      for (int offset = -16; offset <= 2; offset++) begin
        realtime     sampled;
        logic [31:0] value;
        pulse_core_reset(300);
        repeat (100) @(posedge clk_core);
        raise_request(1, ADDRESS_IDLE_EPOCHS, 32'd7, sampled);
        while (cycle < core_release_cycle + init_cycles + offset) @(posedge clk_core);
        #0.3;
        abandon_with_reg_reset();
        wait_init();
        reg_read(ADDRESS_IDLE_EPOCHS, value);
        if (value != 4 && value != 7)
          fail($sformatf("IDLE_EPOCHS %0d after a write cut by a register reset %0d cycles from INIT_DONE", value, offset));
        idle_epochs_read_back(int'(value));
        expect_register(ADDRESS_EPOCH_CYCLES, EPOCH_CYCLES_RESET, "fields driven after the register reset");
      end
      setup_paths();
      write_path(SCRATCH_PATH, 32'h5A5A_0000);
      write_path(SCRATCH_PATH - 1, 32'h0BAD_0001);
    end

    // A request held high across the register reset is a new request
    $display("CASE reg_request_held_across_reset");
    begin
      int waited;
      @(posedge clk_reg);
      reg_req   <= 1'b1;
      reg_write <= 1'b0;
      reg_addr  <= ADDRESS_ID;
      @(posedge clk_reg);
      clear_of_reg_edge();
      rst_reg_n = 1'b0;
      #(REG_RESET_CYCLES * 5.0);
      clear_of_reg_edge();
      rst_reg_n = 1'b1;
      waited = 0;
      while (!reg_ack) begin
        @(posedge clk_reg);
        if (++waited > 40) fail("request held across register reset never acknowledged");
      end
      if (reg_rdata !== BLOCK_ID) fail("held request read wrong data");
      reg_req <= 1'b0;
      while (reg_ack) @(posedge clk_reg);
    end
    settle("reset_reg");
    check_counters("reset_reg");
    sweep_flows("reset_reg");
  endtask

  // ==========================================================================
  // Register access cut by a reset
  // ==========================================================================
  bit      ack_watch;
  int      ack_rises;
  realtime ack_rise_time;
  bit      ack_rise_in_reset;
  bit      ack_rise_core_low;

  initial begin
    ack_watch = 0;
    ack_rises = 0;
  end

  always @(posedge reg_ack)
    if (ack_watch) begin
      ack_rises++;
      ack_rise_time     = $realtime;
      ack_rise_in_reset = !rst_core_n || core_in_init;
      ack_rise_core_low = !rst_core_n;
    end

  // A PATH write is raised 0.2 ns after a clk_reg edge, and rst_core_n falls
  // at offsets spread over the whole undisturbed access in steps of a third
  // of a clk_core cycle. The master holds the request until reg_ack. An
  // acknowledge may come only after INIT_DONE, and the write must then read
  // back. One that rose before the fall belongs to a write that the clear
  // has undone.
  task automatic test_reset_core_sweep();
    realtime     sampled;
    realtime     raised;
    realtime     rise;
    realtime     span;
    realtime     step;
    bit          seen;
    logic [31:0] value;
    int          accesses;
    int          early;
    int          lost;

    $display("CASE reset_core_sweep");
    raise_request(1, ADDRESS_PATH + 16'(SCRATCH_PATH), 32'h600D_0000, sampled);
    raised = $realtime;
    await_ack(ACK_BOUND + 4, seen, rise, value);
    if (!seen) fail("reset core sweep: undisturbed write not acknowledged");
    span = rise - raised;
    release_request();
    model.path_word[SCRATCH_PATH] = 32'h600D_0000;
    step     = period_ns / 3.0;
    accesses = 0;
    early    = 0;
    lost     = 0;

    for (realtime offset = 0.05; offset < span + step; offset += step) begin
      logic [7:0]  address;
      logic [31:0] data;
      logic [31:0] expected;
      realtime     fall;
      bit          completed_before;
      string       fault;
      address = 8'($urandom);
      data    = $urandom;
      raise_request(1, ADDRESS_PATH + 16'(address), data, sampled);
      raised        = $realtime;
      ack_rises     = 0;
      ack_watch     = 1;
      fault         = "";
      fork
        begin
          #(raised + offset - $realtime);
          clear_of_reg_edge();
          core_reset_begin();
          fall = $realtime;
          #(CORE_RESET_CYCLES * period_ns);
          core_reset_end();
        end
        begin
          int waited;
          waited = 0;
          while (ack_rises == 0) begin
            @(posedge clk_reg);
            if (++waited > 400) fail("reset core sweep: write held across the core reset never acknowledged");
          end
          release_request();
        end
      join
      ack_watch        = 0;
      rise             = ack_rise_time;
      completed_before = (rise <= fall);
      if (ack_rises != 1) fault = $sformatf("%0d rises of reg_ack for one access", ack_rises);
      else if (!completed_before && ack_rise_in_reset)
        fault = ack_rise_core_low ? "reg_ack rose with rst_core_n low" : "reg_ack rose before INIT_DONE";
      wait_init();
      if (fault != "") begin
        early++;
        $display("CASE reset_core_sweep fall %0.3f ns after reg_req: %s, %0.3f ns after the fall",
                 offset, fault, rise - fall);
      end

      // A write acknowledged before the fall was undone by the clear
      expected = completed_before ? 32'h0 : data;
      reg_read(ADDRESS_PATH + 16'(address), value);
      if (value !== expected) begin
        lost++;
        $display("CASE reset_core_sweep fall %0.3f ns after reg_req: PATH[%0d] reads %08h, expected %08h",
                 offset, address, value, expected);
      end
      model.path_word[address] = value;
      accesses++;
    end
    $display("CASE reset_core_sweep accesses %0d, span %0.3f ns, step %0.3f ns, acknowledged early %0d, writes lost %0d",
             accesses, span, step, early, lost);
    if (early > 0 || lost > 0)
      fail($sformatf("reset core sweep: %0d of %0d writes acknowledged in the core reset or before INIT_DONE, %0d lost",
                     early, accesses, lost));
    setup_paths();
  endtask

  // rst_reg_n falls at four phases of the clk_reg cycle. Within the first
  // cycle after the fall the master raises a PATH write, and it withdraws
  // the request 20 ns after the fall, with rst_reg_n still low. The write
  // must not be performed, and reg_ack must stay low.
  task automatic test_reset_reg_request();
    int requests;
    int performed;
    int acknowledged;

    $display("CASE reset_reg_request");
    requests     = 0;
    performed    = 0;
    acknowledged = 0;
    for (int phase = 0; phase < 4; phase++)
      for (int k = 0; k < 20; k++) begin
        logic [7:0]  address;
        logic [31:0] original;
        logic [31:0] data;
        logic [31:0] value;
        realtime     fall;
        address  = 8'($urandom);
        original = $urandom;
        data     = ~original;
        write_path(address, original);
        repeat (2) @(posedge clk_reg);
        #(0.4 + 1.1 * phase);
        clear_of_reg_edge();
        rst_reg_n    = 1'b0;
        fall         = $realtime;
        ack_rises    = 0;
        ack_watch    = 1;
        #(0.05 + 0.26 * k);
        clear_of_reg_edge();
        reg_req   = 1'b1;
        reg_write = 1'b1;
        reg_addr  = ADDRESS_PATH + 16'(address);
        reg_wdata = data;
        #(fall + 20.0 - $realtime);
        reg_req = 1'b0;
        #(fall + REG_RESET_CYCLES * 5.0 - $realtime);
        clear_of_reg_edge();
        rst_reg_n = 1'b1;
        repeat (10) @(posedge clk_reg);
        ack_watch = 0;
        if (ack_rises > 0) begin
          acknowledged++;
          $display("CASE reset_reg_request fall at phase %0.1f ns, request %0.2f ns after it: reg_ack rose %0.3f ns after the fall",
                   0.4 + 1.1 * phase, 0.05 + 0.26 * k, ack_rise_time - fall);
        end
        reg_read(ADDRESS_PATH + 16'(address), value);
        if (value !== original) begin
          performed++;
          $display("CASE reset_reg_request fall at phase %0.1f ns, request %0.2f ns after it: PATH[%0d] reads %08h, %08h expected",
                   0.4 + 1.1 * phase, 0.05 + 0.26 * k, address, value, original);
        end
        model.path_word[address] = value;
        requests++;
      end
    $display("CASE reset_reg_request requests %0d, performed %0d, acknowledged %0d", requests, performed, acknowledged);
    if (performed > 0 || acknowledged > 0)
      fail($sformatf("reset reg request: of %0d writes raised and withdrawn in the register reset, %0d performed, %0d acknowledged",
                     requests, performed, acknowledged));
    setup_paths();
  endtask

  // ==========================================================================
  // Both resets
  // ==========================================================================
  task automatic test_reset_both();
    logic [103:0] flows [$];
    logic [31:0]  read_value;
    bit           completed;

    setup_paths();
    populate(flows, 40);

    $display("CASE review7 both_resets_full_stash");
    begin
      logic [103:0] members [$];
      fill_pair($urandom_range(255), $urandom_range(255), members, 6 + model.stash_depth + 4);
      settle("full stash");
      fork
        background_traffic(200, members);
        begin
          repeat (30 + $urandom_range(100)) @(posedge clk_core);
          reset_both($urandom_range(8000) - 4000);
          send_queue.delete();
        end
      join
      after_core_reset("both_resets_full_stash");
      reg_read(ADDRESS_STATUS, read_value);
      if (read_value[12:8] != 0) fail($sformatf("STASH_COUNT %0d after both resets", read_value[12:8]));
      foreach (members[i]) send(reverse(members[i], 2, 0));
      drain();
    end

    $display("CASE both_resets_mid_traffic");
    for (int round = 0; round < 4; round++) begin
      fork
        background_traffic(300, flows);
        begin
          repeat (40 + $urandom_range(200)) @(posedge clk_core);
          reset_both($urandom_range(8000) - 4000);
          send_queue.delete();
        end
      join
      after_core_reset("both_resets_mid_traffic");
      populate(flows, 40);
    end

    $display("CASE both_resets_in_register_transfer");
    reg_check_bounds = 0;
    for (int offset = 0; offset < 40; offset++) begin
      fork
        reg_access(1, ADDRESS_IDLE_EPOCHS, 32'd9, read_value, completed);
        begin
          repeat (offset) @(posedge clk_core);
          #(($urandom_range(800)) / 1000.0);
          reset_both($urandom_range(6000) - 3000);
        end
      join
      wait_init();
      @(posedge clk_reg);
      reg_access(0, ADDRESS_ID, '0, read_value, completed);
      if (!completed || read_value !== BLOCK_ID) fail("first access after both resets");
      reg_read(ADDRESS_IDLE_EPOCHS, read_value);
      if (read_value != 4 && read_value != 9)
        fail($sformatf("IDLE_EPOCHS %0d after both resets", read_value));
      idle_epochs_read_back(int'(read_value));
      write_idle_epochs(4);
    end
    reg_check_bounds = 1;
    setup_paths();
    populate(flows, 40);
    background_traffic(1000, flows);
    settle("reset_both");
    check_counters("reset_both");
    sweep_flows("reset_both");
  endtask

  // ==========================================================================
  // Sustained workload
  // ==========================================================================
  typedef struct {
    int              path;
    logic [5:0]      mask;
    logic [5:0][9:0] instances;
  } plan_t;

  logic [103:0] live_keys [$];
  plan_t        plan [logic [103:0]];

  // Later descriptors of a flow follow the plan, so a forward at a recorded
  // hop carries the recorded instance even while earlier ones are in flight.
  function automatic descriptor_t workload_descriptor();
    logic [103:0] key;
    plan_t        entry;
    int           hop;
    if ($urandom_range(15) == 0) begin
      key                = new_key(-1, -1);
      entry.path         = random_path();
      entry.mask         = 6'b1;
      entry.instances    = '0;
      entry.instances[0] = 10'($urandom);
      live_keys.push_back(key);
      plan[key] = entry;
      return forward(key, entry.path, 0, entry.instances[0]);
    end
    key   = live_keys[$urandom_range(live_keys.size() - 1)];
    entry = plan[key];
    hop   = $urandom_range(hops_of(entry.path) - 1);
    if ($urandom_range(1)) return reverse(key, entry.path, hop);
    if (!entry.mask[hop]) begin
      entry.mask[hop]      = 1'b1;
      entry.instances[hop] = 10'($urandom);
      plan[key] = entry;
    end
    return forward(key, entry.path, hop, entry.instances[hop]);
  endfunction

  task automatic preload(input int flows);
    for (int i = 0; i < flows; i++) begin
      logic [103:0] key;
      plan_t        entry;
      key        = new_key(-1, -1);
      entry.path = random_path();
      entry.mask = '0;
      for (int h = 0; h < hops_of(entry.path); h++) begin
        entry.mask[h]      = 1'b1;
        entry.instances[h] = 10'($urandom);
        send(forward(key, entry.path, h, entry.instances[h]));
      end
      live_keys.push_back(key);
      plan[key] = entry;
      while (send_queue.size() > 8) @(posedge clk_core);
    end
    drain();
  endtask

  task automatic measure(input int count, output real rate);
    measure_target = count;
    measure_count  = 0;
    measuring      = 1;
    for (int n = 0; n < count; n++) begin
      send(workload_descriptor());
      while (send_queue.size() > 3) @(posedge clk_core);
    end
    while (measure_count < count) @(posedge clk_core);
    measuring = 0;
    rate = real'(count) / real'(measure_last - measure_first + 1);
  endtask

  task automatic test_workload();
    real rate;
    setup_paths();
    $display("CASE workload preload 829 flows");
    preload(829);
    settle("preload");
    $display("CASE review4 review12 workload 3000 descriptors at full load");
    measure(3000, rate);
    $display("FIGURE descriptors_per_cycle %0.3f", rate);
    drain();
    settle("workload");
    check_counters("workload");
  endtask

  task automatic test_epoch_long();
    real         rate;
    logic [31:0] status;
    int          epoch_start;
    int          epoch_end;
    setup_paths();
    preload(700);
    settle("epoch preload");
    write_epoch_cycles(6000);
    read_status(status, epoch_start);
    $display("CASE review12 epoch_change_throughput");
    polling = 1;
    fork
      poll_status();
      begin
        measure(30000, rate);
        drain();
        polling = 0;
      end
    join
    read_status(status, epoch_end);
    if (epoch_end == epoch_start) fail("no epoch change in the long run");
    $display("CASE epoch_change_throughput epochs %0d to %0d", epoch_start, epoch_end);
    $display("FIGURE epoch_descriptors_per_cycle %0.3f", rate);
    settle("epoch");
    check_counters("epoch");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    rst_core_n = 1'b0;
    rst_reg_n  = 1'b0;
    void'($urandom(seed + 7919 * phase_ps));
    model = new(16);
    keys  = new();
    epoch_after_reset();
    #0.01;
    $display("CASE run %s seed %0d phase_ps %0d period_ns %0.3f", test_list, seed, phase_ps, period_ns);
    start_run();
    foreach (tests[i]) begin
      test_name = tests[i];
      if (i > 0) restart_run();
      case (test_name)
        "directed":          test_directed();
        "collisions":        test_collisions();
        "full":              test_full();
        "idle_stash":        test_idle_stash();
        "idle_raise":        test_idle_raise();
        "aging":             test_aging();
        "regs":              test_regs();
        "reset_core":        test_reset_core();
        "reset_core_sweep":  test_reset_core_sweep();
        "reset_reg":         test_reset_reg();
        "reset_reg_request": test_reset_reg_request();
        "reset_both":        test_reset_both();
        "workload":          test_workload();
        "epoch_long":        test_epoch_long();
        default:             fail($sformatf("unknown test %s", test_name));
      endcase
    end
    test_name = test_list;
    finish_run();
  end

endmodule
