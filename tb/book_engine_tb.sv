// Book engine testbench

module book_engine_tb;

  localparam int LEVELS = 25;
  localparam int SCRIPT_DEPTH = 4096;
  localparam int SWEEP_CYCLES = 256;
  localparam int LANE1_UP_CYCLES = 16 + SWEEP_CYCLES;
  localparam int WAIT_LIMIT = 40000;
  localparam logic [31:0] ID_VALUE = 32'h424B_0100;

  localparam logic [7:0] OP_BEAT = 8'h01;
  localparam logic [7:0] OP_EVENT = 8'h02;
  localparam logic [7:0] OP_REQUEST = 8'h03;
  localparam logic [7:0] OP_SNAP = 8'h04;
  localparam logic [7:0] OP_WAIT = 8'h06;
  localparam logic [7:0] OP_DRAIN = 8'h07;
  localparam logic [7:0] OP_NOREQ = 8'h08;
  localparam logic [7:0] OP_REGISTER = 8'h09;
  localparam logic [7:0] OP_PAUSE = 8'h0A;
  localparam logic [7:0] OP_MARK = 8'h0B;
  localparam logic [7:0] OP_REQREADY = 8'h0C;
  localparam logic [7:0] OP_NOTE = 8'h0D;
  localparam logic [7:0] OP_END = 8'h0F;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_POWER_STATUS = 12'h008;
  localparam logic [11:0] ADDR_DRAIN_TIMEOUTS = 12'h00C;
  localparam logic [11:0] ADDR_DRAIN_LIMIT = 12'h010;

  typedef logic [135:0] event_t;

  string test;
  bit verbose = 1'b0;

  // Clocks

  real period_ns;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.25;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Run pclk 0.06% slow and out of phase, so its edges walk across the clk cycle.
  initial begin
    #3.141;
    forever #5.003 pclk = ~pclk;
  end

  // Design under test

  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         ingress_tvalid [2];
  logic         ingress_tready [2];
  logic [127:0] ingress_tdata [2];
  logic [7:0]   ingress_tuser [2];
  logic         egress_tvalid;
  logic         egress_tready = 1'b1;
  logic [127:0] egress_tdata;
  logic [7:0]   egress_tuser;
  logic         egress_tlast;
  logic         req_valid [2];
  logic         req_ready [2];
  logic [63:0]  req_data [2];
  logic         snap_valid [2];
  logic         snap_ready [2];
  logic [63:0]  snap_data [2];
  logic         snap_last [2];
  logic         snap_first [2];
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         off_req = 1'b0;
  logic         rail_good = 1'b1;
  logic         off_ack;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  initial begin
    for (int lane = 0; lane < 2; lane++) begin
      ingress_tvalid[lane] = 1'b0;
      ingress_tdata[lane] = '0;
      ingress_tuser[lane] = '0;
      req_ready[lane] = 1'b0;
      snap_valid[lane] = 1'b0;
      snap_data[lane] = '0;
      snap_last[lane] = 1'b0;
      snap_first[lane] = 1'b0;
    end
  end

  book_engine dut (
    .clk                  (clk),
    .pclk                 (pclk),
    .rst_n                (rst_n),
    .presetn              (presetn),
    .ingress0_tvalid      (ingress_tvalid[0]),
    .ingress0_tready      (ingress_tready[0]),
    .ingress0_tdata       (ingress_tdata[0]),
    .ingress0_tuser       (ingress_tuser[0]),
    .ingress1_tvalid      (ingress_tvalid[1]),
    .ingress1_tready      (ingress_tready[1]),
    .ingress1_tdata       (ingress_tdata[1]),
    .ingress1_tuser       (ingress_tuser[1]),
    .egress_tvalid        (egress_tvalid),
    .egress_tready        (egress_tready),
    .egress_tdata         (egress_tdata),
    .egress_tuser         (egress_tuser),
    .egress_tlast         (egress_tlast),
    .recovery0_req_valid  (req_valid[0]),
    .recovery0_req_ready  (req_ready[0]),
    .recovery0_req_data   (req_data[0]),
    .recovery0_snap_valid (snap_valid[0]),
    .recovery0_snap_ready (snap_ready[0]),
    .recovery0_snap_data  (snap_data[0]),
    .recovery0_snap_last  (snap_last[0]),
    .recovery0_snap_first (snap_first[0]),
    .recovery1_req_valid  (req_valid[1]),
    .recovery1_req_ready  (req_ready[1]),
    .recovery1_req_data   (req_data[1]),
    .recovery1_snap_valid (snap_valid[1]),
    .recovery1_snap_ready (snap_ready[1]),
    .recovery1_snap_data  (snap_data[1]),
    .recovery1_snap_last  (snap_last[1]),
    .recovery1_snap_first (snap_first[1]),
    .apb_psel             (apb_psel),
    .apb_penable          (apb_penable),
    .apb_pwrite           (apb_pwrite),
    .apb_paddr            (apb_paddr),
    .apb_pwdata           (apb_pwdata),
    .apb_prdata           (apb_prdata),
    .apb_pready           (apb_pready),
    .apb_pslverr          (apb_pslverr),
    .pwr_lane1_off_req    (off_req),
    .pwr_lane1_rail_good  (rail_good),
    .pwr_lane1_off_ack    (off_ack),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // Reporting

  int errors = 0;
  logic finished = 1'b0;

  function automatic string stamp();
    return $sformatf("[%9.2f ns]", $realtime);
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40) $display("%s ERROR %s", stamp(), text);
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endfunction

  task automatic fatal(input string text);
    fail(text);
    $display("%s stopping after a fatal error", stamp());
    finish_run();
  endtask

  function automatic string describe(input event_t value);
    logic [7:0] user;
    logic [127:0] data;
    user = value[135:128];
    data = value[127:0];
    case (user[7:6])
      2'd0: return $sformatf("lane %0d inst %0d top bid %0d x %0d ask %0d x %0d", user[5], user[4:0],
                             data[31:0], data[63:32], data[95:64], data[127:96]);
      2'd1: return $sformatf("lane %0d inst %0d status code %0d seq %08h%s", user[5], user[4:0],
                             data[35:32], data[31:0], data[127:36] != 0 ? " (upper bits set)" : "");
      2'd2: return $sformatf("power code %0d (user %02h data %032h)", data[3:0], user, data);
      default: return $sformatf("bad type user %02h data %032h", user, data);
    endcase
  endfunction

  // Random numbers

  logic [31:0] random_state = 32'h2545_F491;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return (random_next() % 100) < percent;
  endfunction

  // Cycle and reset tracking

  longint cycle = 0;
  int reset_cycles = 0;
  int release_cycles = 0;
  int reset_pclk = 0;
  logic started = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset_cycles == 5) started <= 1'b1;
    if (!rst_n || !presetn) begin
      reset_cycles <= reset_cycles + 1;
      release_cycles <= 0;
    end else begin
      reset_cycles <= 0;
      if (release_cycles < 1000000) release_cycles <= release_cycles + 1;
    end
  end

  always @(posedge pclk) begin
    if (!rst_n || !presetn) reset_pclk <= reset_pclk + 1;
    else reset_pclk <= 0;
  end

  // Shared state

  event_t      expect_event [2][$];
  longint      expect_cycle [2][$];
  logic [7:0]  expect_flags [2][$];
  logic [63:0] requests [2][$];
  logic [3:0]  power_expect [$];
  logic [65:0] pending_beats [2][$];

  int     paused [2] = '{-1, -1};
  int     marked [2] = '{0, 0};
  int     resumes [2] = '{0, 0};
  logic   abort [2] = '{1'b0, 1'b0};
  logic   stop [2] = '{1'b0, 1'b0};
  logic   done [2] = '{1'b0, 1'b0};
  logic   req_ready_on [2] = '{1'b1, 1'b1};
  longint beats_taken [2] = '{0, 0};
  longint last_take [2] = '{-1000, -1000};
  longint snap_taken [2] = '{0, 0};
  longint headers_taken [2] = '{0, 0};
  int     header_bids [2] = '{0, 0};
  logic   sender_busy [2] = '{1'b0, 1'b0};
  int     snap_gap [2] = '{0, 0};
  logic   snap_stall [2] = '{1'b0, 1'b0};
  logic   stall_window [2] = '{1'b0, 1'b0};
  longint stall_from [2] = '{0, 0};
  longint snap_last_cycle [2] = '{0, 0};
  longint mark_cycle [2][8];

  int   ingress_idle_percent = 0;
  int   snap_idle_percent = 0;
  int   req_ready_percent = 100;
  int   egress_ready_percent = 100;
  logic egress_hold = 1'b0;
  int   latency_limit = 0;
  logic lane1_closed = 1'b0;
  logic lane1_exempt = 1'b0;

  int     worst_latency = 0;
  int     latency_samples = 0;
  int     worst_period = 0;
  int     period_samples = 0;
  longint period_total = 0;
  int     replay_cycles = -1;
  int     replay_limit = 0;

  function automatic logic [11:0] lane_address(input int lane, input int index);
    return 12'(32'h100 * (lane + 1) + 4 * index);
  endfunction

  function automatic bit lane_closed(input int lane);
    return reset_cycles > 4 || (reset_cycles == 0 && release_cycles < SWEEP_CYCLES) || (lane == 1 && lane1_closed);
  endfunction

  function automatic void flush_lane(input int lane);
    expect_event[lane].delete();
    expect_cycle[lane].delete();
    expect_flags[lane].delete();
    requests[lane].delete();
    stall_window[lane] = 1'b0;
  endfunction

  // Flush and abort once the resets have surely reached every flop, and expect lane 1 to
  // come up again once both are released.
  always @(posedge clk) begin
    if (reset_cycles == 6) begin
      for (int lane = 0; lane < 2; lane++) begin
        flush_lane(lane);
        abort[lane] = 1'b1;
      end
      power_expect.delete();
    end
    if (release_cycles == 1 && rail_good && !off_req) power_expect.push_back(4'd3);
  end

  // Sink handshakes

  always @(posedge clk) begin
    egress_tready <= !egress_hold && chance(egress_ready_percent);
    for (int lane = 0; lane < 2; lane++) req_ready[lane] <= req_ready_on[lane] && chance(req_ready_percent);
  end

  // Egress monitor

  logic   egress_waiting = 1'b0;
  event_t egress_held;
  longint last_egress = -100;
  longint last_stall = -100;

  function automatic void take_event(input event_t value);
    logic [7:0] user;
    int lane;
    event_t expected;
    longint pushed;
    logic [7:0] flags;
    int latency;
    logic [3:0] code;
    user = value[135:128];
    lane = int'(user[5]);
    if (verbose) $display("%s egress %s", stamp(), describe(value));
    if (user[7:6] == 2'd2) begin
      if (user != 8'hA0 || value[127:4] != '0) fail($sformatf("malformed power event %s", describe(value)));
      if (power_expect.size() == 0) begin
        fail($sformatf("unexpected %s", describe(value)));
      end else begin
        code = power_expect.pop_front();
        if (value[3:0] != code) fail($sformatf("power event code %0d, expected %0d", value[3:0], code));
        else $display("%s power event code %0d", stamp(), code);
      end
    end else if (user[7:6] == 2'd3) begin
      fail($sformatf("egress %s", describe(value)));
    end else if (expect_event[lane].size() == 0) begin
      fail($sformatf("unexpected event %s", describe(value)));
    end else begin
      expected = expect_event[lane].pop_front();
      pushed = expect_cycle[lane].pop_front();
      flags = expect_flags[lane].pop_front();
      if (value != expected) begin
        fail($sformatf("event %s", describe(value)));
        $display("%s        expected %s", stamp(), describe(expected));
      end else begin
        latency = int'(cycle - pushed);
        if (flags[0] && cycle - last_egress > 4 && cycle - last_stall > 4) begin
          latency_samples++;
          if (latency > worst_latency) worst_latency = latency;
          if (latency_limit > 0 && latency > latency_limit)
            fail($sformatf("lane %0d verdict latency %0d cycles", lane, latency));
        end
        if (flags[1]) begin
          replay_cycles = int'(cycle - snap_last_cycle[lane]);
          $display("%s lane %0d resync done %0d cycles after snap_last", stamp(), lane, replay_cycles);
          if (replay_limit > 0 && replay_cycles > replay_limit)
            fail($sformatf("lane %0d replay took %0d cycles, limit %0d", lane, replay_cycles, replay_limit));
        end
      end
    end
  endfunction

  always @(posedge clk) if (started) begin
    if (reset_cycles == 0 && release_cycles > 2 && egress_waiting) begin
      if (!egress_tvalid) fail("egress_tvalid fell without tready");
      else if ({egress_tuser, egress_tdata} != egress_held) fail("egress data changed while waiting for tready");
    end
    if (reset_cycles > 4 && egress_tvalid) fail("egress_tvalid high in reset");
    if (egress_tvalid && !egress_tlast) fail("egress_tlast low with tvalid");
    egress_waiting <= egress_tvalid && !egress_tready;
    egress_held <= {egress_tuser, egress_tdata};
    if (!egress_tready) last_stall <= cycle;
    if (egress_tvalid && egress_tready && reset_cycles == 0) begin
      take_event({egress_tuser, egress_tdata});
      last_egress <= cycle;
    end
  end

  // Ingress and recovery monitors

  logic        req_waiting [2] = '{1'b0, 1'b0};
  logic [63:0] req_held [2];

  always @(posedge clk) if (started) begin
    for (int lane = 0; lane < 2; lane++) begin
      if (lane_closed(lane) && ingress_tready[lane]) fail($sformatf("ingress%0d_tready high in reset, sweep or power-down", lane));
      if (lane_closed(lane) && snap_ready[lane]) fail($sformatf("recovery%0d_snap_ready high in reset, sweep or power-down", lane));
      if (lane_closed(lane) && req_valid[lane]) fail($sformatf("recovery%0d_req_valid high in reset, sweep or power-down", lane));

      if (ingress_tvalid[lane] && ingress_tready[lane]) begin
        if (verbose) $display("%s lane %0d ingress %02h %032h", stamp(), lane, ingress_tuser[lane], ingress_tdata[lane]);
        beats_taken[lane]++;
        last_take[lane] = cycle;
        if (stall_window[lane] && cycle > stall_from[lane])
          fail($sformatf("lane %0d took an ingress beat %0d cycles after a snapshot header", lane, cycle - stall_from[lane]));
      end

      if (snap_valid[lane] && snap_ready[lane]) begin
        if (verbose) $display("%s lane %0d snapshot beat %016h%s%s", stamp(), lane, snap_data[lane],
                              snap_first[lane] ? " first" : "", snap_last[lane] ? " last" : "");
        snap_taken[lane]++;
        if (snap_first[lane]) begin
          headers_taken[lane]++;
          header_bids[lane] = int'(snap_data[lane][45:40]);
        end
        if (snap_first[lane] && snap_stall[lane]) begin
          stall_window[lane] = 1'b1;
          stall_from[lane] = cycle;
        end
        if (snap_last[lane]) begin
          snap_last_cycle[lane] = cycle;
          stall_window[lane] = 1'b0;
        end
      end

      if (req_waiting[lane] && reset_cycles == 0 && release_cycles > 2 && !(lane == 1 && lane1_exempt)) begin
        if (!req_valid[lane]) fail($sformatf("recovery%0d_req_valid fell without req_ready", lane));
        else if (req_data[lane] != req_held[lane]) fail($sformatf("recovery%0d_req_data changed while waiting", lane));
      end
      req_waiting[lane] <= req_valid[lane] && !req_ready[lane];
      req_held[lane] <= req_data[lane];
      if (req_valid[lane] && req_ready[lane] && reset_cycles == 0) begin
        requests[lane].push_back(req_data[lane]);
        $display("%s lane %0d request inst %0d minimum %08h", stamp(), lane, req_data[lane][36:32], req_data[lane][31:0]);
        if (req_data[lane][63:37] != '0) fail($sformatf("lane %0d request upper bits %h", lane, req_data[lane][63:37]));
      end
    end
  end

  // APB master

  logic        apb_busy = 1'b0;
  longint      apb_completions = 0;
  logic [31:0] apb_last_rdata;
  logic        apb_last_error;
  realtime     apb_last_ns;

  // Drive the bus on the falling edge of pclk and judge it from what this monitor saw at the
  // rising edge, so the bench never races the design at a clock edge.
  always @(posedge pclk) if (started) begin
    if (apb_psel && apb_penable && apb_pready) begin
      apb_completions++;
      apb_last_rdata = apb_prdata;
      apb_last_error = apb_pslverr;
      apb_last_ns = $realtime;
    end
    if (apb_pready && reset_pclk > 3) fail("apb_pready high in reset");
    if (apb_pready && !(apb_psel && apb_penable)) fail("apb_pready high outside an access phase");
  end

  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waited;
    longint previous;
    while (apb_busy) @(negedge pclk);
    apb_busy = 1'b1;
    previous = apb_completions;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(negedge pclk);
      waited++;
    end while (apb_completions == previous && waited < 200);
    if (apb_completions == previous) fatal($sformatf("APB %s 0x%03h got no pready", write ? "write" : "read", address));
    rdata = apb_last_rdata;
    error = apb_last_error;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic read_check(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] value;
    logic error;
    apb_access(1'b0, address, '0, value, error);
    if (error) fail($sformatf("read 0x%03h got pslverr", address));
    else if ((value & mask) != (expected & mask))
      fail($sformatf("read 0x%03h = %08h, expected %08h (mask %08h)", address, value, expected, mask));
  endtask

  task automatic write_check(input logic [11:0] address, input logic [31:0] value, input logic expect_error = 1'b0);
    logic [31:0] unused;
    logic error;
    apb_access(1'b1, address, value, unused, error);
    if (error != expect_error) fail($sformatf("write 0x%03h pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic read_value(input logic [11:0] address, output logic [31:0] value);
    logic error;
    apb_access(1'b0, address, '0, value, error);
    if (error) fail($sformatf("read 0x%03h got pslverr", address));
  endtask

  // Run accesses with no idle cycle between them: the next setup phase follows the completing
  // edge at once.
  task automatic back_to_back();
    logic        write [6] = '{1'b1, 1'b0, 1'b1, 1'b0, 1'b1, 1'b0};
    logic [11:0] address [6] = '{ADDR_DRAIN_LIMIT, ADDR_DRAIN_LIMIT, ADDR_DRAIN_TIMEOUTS, ADDR_DRAIN_TIMEOUTS, ADDR_ID, ADDR_ID};
    logic [31:0] data [6] = '{32'h0000_0777, 32'h0000_0777, 32'h0000_0055, 32'h0000_0055, 32'h0, ID_VALUE};
    logic        error [6] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
    longint previous;
    int waited;
    while (apb_busy) @(negedge pclk);
    apb_busy = 1'b1;
    @(negedge pclk);
    for (int index = 0; index < 6; index++) begin
      previous = apb_completions;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write[index];
      apb_paddr = address[index];
      apb_pwdata = data[index];
      @(negedge pclk);
      apb_penable = 1'b1;
      waited = 0;
      do begin
        @(negedge pclk);
        waited++;
      end while (apb_completions == previous && waited < 200);
      if (apb_completions == previous) fatal($sformatf("back-to-back access %0d got no pready", index));
      if (apb_last_error != error[index])
        fail($sformatf("back-to-back access %0d pslverr %0d, expected %0d", index, apb_last_error, error[index]));
      if (!write[index] && apb_last_rdata != data[index])
        fail($sformatf("back-to-back read %0d = %08h, expected %08h", index, apb_last_rdata, data[index]));
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 1'b0;
  endtask

  task automatic bad_address(input logic [11:0] address);
    logic [31:0] value;
    logic error;
    apb_access(1'b0, address, '0, value, error);
    if (!error || value != '0) fail($sformatf("read of unmapped 0x%03h: pslverr %0d data %08h", address, error, value));
    apb_access(1'b1, address, 32'hFFFF_FFFF, value, error);
    if (!error) fail($sformatf("write to unmapped 0x%03h completed without pslverr", address));
  endtask

  // Waits

  // Give the bridge four pclk cycles after the later reset release, so it sees the next setup phase.
  task automatic settle_after_reset();
    while (!rst_n || !presetn) @(negedge pclk);
    repeat (5) @(negedge pclk);
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_paused(input int lane, input int number);
    int waited = 0;
    while (paused[lane] != number && waited < 8 * WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (paused[lane] != number) fatal($sformatf("lane %0d never reached pause %0d", lane, number));
  endtask

  task automatic wait_marked(input int lane, input int number);
    int waited = 0;
    while (marked[lane] < number && waited < 8 * WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (marked[lane] < number) fatal($sformatf("lane %0d never reached mark %0d", lane, number));
  endtask

  task automatic resume(input int lane);
    resumes[lane]++;
  endtask

  task automatic wait_done(input int lane);
    int waited = 0;
    while (!done[lane] && waited < 8 * WAIT_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (!done[lane]) fatal($sformatf("lane %0d script did not finish", lane));
  endtask

  task automatic wait_power_events();
    int waited = 0;
    while (power_expect.size() != 0 && waited < 4000) begin
      @(negedge clk);
      waited++;
    end
    if (power_expect.size() != 0) fail($sformatf("power event code %0d did not arrive", power_expect[0]));
  endtask

  // Script interpreter

  // Lane inputs change on the falling edge of clk, and handshakes are taken from the monitors
  // above, which sample at the rising edge.

  logic [159:0] script0 [SCRIPT_DEPTH];
  logic [159:0] script1 [SCRIPT_DEPTH];

  function automatic logic [159:0] fetch(input int lane, input int index);
    if (index >= SCRIPT_DEPTH) return {OP_END, 152'd0};
    return lane == 0 ? script0[index] : script1[index];
  endfunction

  task automatic send_beats(input int lane);
    logic [65:0] beat;
    int waited;
    longint previous;
    sender_busy[lane] = 1'b1;
    while (pending_beats[lane].size() > 0) begin
      beat = pending_beats[lane].pop_front();
      if (!beat[64]) repeat (snap_gap[lane]) @(negedge clk);
      while (chance(snap_idle_percent)) @(negedge clk);
      snap_valid[lane] = 1'b1;
      snap_data[lane] = beat[63:0];
      snap_first[lane] = beat[64];
      snap_last[lane] = beat[65];
      previous = snap_taken[lane];
      waited = 0;
      do begin
        @(negedge clk);
        waited++;
      end while (snap_taken[lane] == previous && waited < WAIT_LIMIT);
      if (snap_taken[lane] == previous) fatal($sformatf("lane %0d snapshot beat %016h not taken", lane, beat[63:0]));
      snap_valid[lane] = 1'b0;
    end
    sender_busy[lane] = 1'b0;
  endtask

  task automatic run_lane(input int lane);
    int pc = 0;
    logic [159:0] entry;
    logic [7:0] op;
    logic [15:0] argument;
    logic [7:0] user;
    logic [127:0] data;
    string text = "";
    int count;
    int waited;
    longint taken_before;
    longint count_before;
    logic [31:0] value;

    forever begin
      entry = fetch(lane, pc);
      op = entry[159:152];
      argument = entry[151:136];
      user = entry[135:128];
      data = entry[127:0];

      // skip to the next pause after a reset
      if (abort[lane]) begin
        ingress_tvalid[lane] = 1'b0;
        if (op != OP_PAUSE && op != OP_END) begin
          pc++;
          continue;
        end
        abort[lane] = 1'b0;
        $display("%s lane %0d script aborted by reset, skipped to pause %0d", stamp(), lane, argument);
      end

      // finish early when the test asks for it
      if (stop[lane] && op == OP_BEAT) begin
        ingress_tvalid[lane] = 1'b0;
        $display("%s lane %0d stopped by the test", stamp(), lane);
        while (expect_event[lane].size() != 0) @(negedge clk);
        done[lane] = 1'b1;
        return;
      end

      case (op)
        OP_NOTE: begin
          for (int index = 15; index >= 0; index--)
            if (data[8 * index +: 8] != 8'd0) text = {text, string'(data[8 * index +: 8])};
          if (!argument[0]) begin
            $display("%s lane %0d: %s", stamp(), lane, text);
            text = "";
          end
          pc++;
        end

        OP_BEAT: begin
          count = 0;
          while (fetch(lane, pc + 1 + count)[159:152] == OP_EVENT) count++;
          while (ingress_idle_percent > 0 && chance(ingress_idle_percent)) begin
            ingress_tvalid[lane] = 1'b0;
            @(negedge clk);
          end
          ingress_tvalid[lane] = 1'b1;
          ingress_tdata[lane] = data;
          ingress_tuser[lane] = user;
          taken_before = last_take[lane];
          count_before = beats_taken[lane];
          waited = 0;
          do begin
            @(negedge clk);
            waited++;
          end while (beats_taken[lane] == count_before && !abort[lane] && waited < WAIT_LIMIT);
          if (!abort[lane]) begin
            if (beats_taken[lane] == count_before) fatal($sformatf("lane %0d beat %0d not accepted", lane, pc));
            for (int index = 0; index < count; index++) begin
              entry = fetch(lane, pc + 1 + index);
              expect_event[lane].push_back(entry[135:0]);
              expect_cycle[lane].push_back(last_take[lane]);
              expect_flags[lane].push_back(entry[143:136]);
            end
            if (argument[1]) begin
              period_samples++;
              period_total += last_take[lane] - taken_before;
              if (last_take[lane] - taken_before > longint'(worst_period)) worst_period = int'(last_take[lane] - taken_before);
            end
            ingress_tvalid[lane] = 1'b0;
          end
          pc += 1 + count;
        end

        OP_REQUEST: begin
          waited = 0;
          while (requests[lane].size() == 0 && !abort[lane] && waited < WAIT_LIMIT) begin
            @(negedge clk);
            waited++;
          end
          if (!abort[lane]) begin
            if (requests[lane].size() == 0) fatal($sformatf("lane %0d expected request %016h never came", lane, data[63:0]));
            if (requests[lane][0] != data[63:0])
              fail($sformatf("lane %0d request %016h, expected %016h", lane, requests[lane][0], data[63:0]));
            void'(requests[lane].pop_front());
          end
          pc++;
        end

        OP_SNAP: begin
          while (sender_busy[lane]) @(negedge clk);
          while (!abort[lane] && cycle - last_take[lane] < longint'(data[15:0])) @(negedge clk);
          count = int'(argument);
          for (int index = 0; index < count; index++) begin
            entry = fetch(lane, pc + 1 + index);
            pending_beats[lane].push_back({entry[129:128], entry[63:0]});
          end
          pc += 1 + count;
          if (!abort[lane]) begin
            while (fetch(lane, pc)[159:152] == OP_EVENT) begin
              entry = fetch(lane, pc);
              expect_event[lane].push_back(entry[135:0]);
              expect_cycle[lane].push_back(cycle);
              expect_flags[lane].push_back(entry[143:136]);
              pc++;
            end
            snap_gap[lane] = int'(data[31:16]);
            snap_stall[lane] = user[1];
            if (user[0]) begin
              taken_before = headers_taken[lane];
              sender_busy[lane] = 1'b1;
              fork
                send_beats(lane);
              join_none
              while (headers_taken[lane] == taken_before && sender_busy[lane]) @(negedge clk);
            end else begin
              send_beats(lane);
            end
          end else begin
            pending_beats[lane].delete();
          end
        end

        OP_WAIT: begin
          waited = 0;
          while (waited < int'(argument) && !abort[lane]) begin
            @(negedge clk);
            waited++;
          end
          pc++;
        end

        OP_DRAIN: begin
          waited = 0;
          while (expect_event[lane].size() != 0 && !abort[lane] && waited < WAIT_LIMIT) begin
            @(negedge clk);
            waited++;
          end
          if (!abort[lane] && expect_event[lane].size() != 0)
            fatal($sformatf("lane %0d still waits for %0d events, first %s", lane, expect_event[lane].size(),
                            describe(expect_event[lane][0])));
          pc++;
        end

        OP_NOREQ: begin
          if (!abort[lane] && (requests[lane].size() != 0 || req_valid[lane]))
            fail($sformatf("lane %0d sent a request that was not due", lane));
          pc++;
        end

        OP_REGISTER: begin
          if (!abort[lane]) begin
            read_value(argument[11:0], value);
            if ((value & data[63:32]) != (data[31:0] & data[63:32]))
              fail($sformatf("lane %0d register 0x%03h = %0d (%08h), expected %0d (%08h)", lane, argument[11:0],
                             value & data[63:32], value, data[31:0] & data[63:32], data[31:0]));
          end
          pc++;
        end

        OP_PAUSE: begin
          count = resumes[lane];
          paused[lane] = int'(argument);
          $display("%s lane %0d at pause %0d", stamp(), lane, argument);
          while (resumes[lane] == count) @(negedge clk);
          paused[lane] = -1;
          abort[lane] = 1'b0;
          pc++;
        end

        OP_MARK: begin
          marked[lane] = int'(argument);
          mark_cycle[lane][argument[2:0]] = cycle;
          $display("%s lane %0d at mark %0d", stamp(), lane, argument);
          pc++;
        end

        OP_REQREADY: begin
          req_ready_on[lane] = argument[0];
          pc++;
        end

        OP_END: begin
          ingress_tvalid[lane] = 1'b0;
          $display("%s lane %0d script done, %0d beats taken", stamp(), lane, beats_taken[lane]);
          done[lane] = 1'b1;
          return;
        end

        default: begin
          fatal($sformatf("lane %0d bad script record %0d: %h", lane, pc, entry));
        end
      endcase
    end
  endtask

  task automatic start_lanes();
    abort = '{1'b0, 1'b0};
    $readmemh({"tests/cases/", test, "_lane0.hex"}, script0);
    $readmemh({"tests/cases/", test, "_lane1.hex"}, script1);
    fork
      run_lane(0);
      run_lane(1);
    join_none
  endtask

  // Resets

  task automatic reset_pulse(input logic clk_side, input logic apb_side, input realtime length);
    if (clk_side) rst_n = 1'b0;
    if (apb_side) presetn = 1'b0;
    #(length);
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  // Access the registers in the first pclk cycle after a reset ends. The setup phase may
  // fall while the bridge is still in reset, so the access either completes normally or
  // once with pslverr and no effect.
  task automatic access_after_reset(input string label);
    logic [31:0] value;
    logic error;
    longint previous;
    previous = apb_completions;
    apb_access(1'b0, ADDR_ID, '0, value, error);
    if (apb_completions - previous != 1) fail($sformatf("%s: read completed %0d times", label, apb_completions - previous));
    if (error && value != '0) fail($sformatf("%s: pslverr with data %08h", label, value));
    if (!error && value != ID_VALUE) fail($sformatf("%s: ID read %08h", label, value));
    $display("%s %s: first access pslverr %0d", stamp(), label, error);
    settle_after_reset();
    previous = apb_completions;
    apb_access(1'b1, ADDR_DRAIN_LIMIT, 32'h0000_0123, value, error);
    if (error) begin
      read_check(ADDR_DRAIN_LIMIT, 32'd1024, 32'hFFFF);
    end else begin
      read_check(ADDR_DRAIN_LIMIT, 32'h123, 32'hFFFF);
    end
    write_check(ADDR_DRAIN_LIMIT, 32'd1024);
    read_check(ADDR_ID, ID_VALUE);
  endtask

  task automatic check_reset_values();
    read_check(ADDR_ID, ID_VALUE);
    read_check(ADDR_CONTROL, 32'h3, 32'h3);
    read_check(ADDR_DRAIN_TIMEOUTS, 32'h0);
    read_check(ADDR_DRAIN_LIMIT, 32'd1024, 32'hFFFF);
    for (int lane = 0; lane < 2; lane++)
      for (int index = 0; index < 7; index++)
        read_check(lane_address(lane, index), 32'h0);
  endtask

  task automatic scramble_registers();
    write_check(ADDR_DRAIN_LIMIT, random_next() & 32'hFFFF);
    write_check(ADDR_DRAIN_TIMEOUTS, random_next());
    for (int lane = 0; lane < 2; lane++)
      for (int index = 0; index < 7; index++)
        write_check(lane_address(lane, index), random_next());
  endtask

  // Start a write and hold psel and penable until it completes, with a minimum-length reset
  // starting offset clk cycles after the setup edge.
  task automatic transfer_under_reset(input int kind, input int offset, output int outcome);
    realtime setup_ns;
    realtime completed_ns;
    realtime reset_ns;
    logic pulse_done;
    logic error;
    logic [31:0] data;
    int waited;
    longint previous;
    while (apb_busy) @(negedge pclk);
    apb_busy = 1'b1;
    previous = apb_completions;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = ADDR_DRAIN_LIMIT;
    apb_pwdata = 32'h0000_0100 + 32'(offset);
    @(posedge pclk);
    setup_ns = $realtime;
    pulse_done = 1'b0;
    reset_ns = setup_ns + offset * period_ns + 0.3;
    fork
      begin
        #(offset * period_ns + 0.3);
        reset_pulse(kind != 2, kind != 1, 40.0);
        pulse_done = 1'b1;
      end
    join_none
    @(negedge pclk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(negedge pclk);
      waited++;
    end while (apb_completions == previous && waited < 200);
    if (apb_completions == previous) fatal($sformatf("reset kind %0d offset %0d: transfer never completed", kind, offset));
    completed_ns = apb_last_ns;
    error = apb_last_error;
    data = apb_last_rdata;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 1'b0;
    while (!pulse_done) @(negedge pclk);
    settle_after_reset();
    if (apb_completions - previous != 1)
      fail($sformatf("reset kind %0d offset %0d: transfer completed %0d times", kind, offset, apb_completions - previous));
    if (error && data != '0) fail($sformatf("reset kind %0d offset %0d: pslverr with data %08h", kind, offset, data));
    // A completion after the reset has reached the bridge must report the lost access.
    if (completed_ns > reset_ns + 35.0 && !error)
      fail($sformatf("reset kind %0d offset %0d: access from before the reset completed without pslverr", kind, offset));
    read_check(ADDR_DRAIN_LIMIT, 32'd1024, 32'hFFFF);
    outcome = error ? 2 : (completed_ns < reset_ns ? 0 : 1);
  endtask

  // Lane-1 power

  task automatic wait_off_ack(input string label, output longint took);
    longint start = cycle;
    while (!off_ack && cycle - start < 8000) @(negedge clk);
    took = cycle - start;
    if (!off_ack) fatal($sformatf("%s: pwr_lane1_off_ack never rose", label));
    $display("%s %s: lane 1 off after %0d cycles", stamp(), label, took);
    lane1_closed = 1'b1;
  endtask

  task automatic check_lane1_off(input logic rail);
    read_check(ADDR_POWER_STATUS, {23'd0, 1'b1, off_req, rail, 1'b0, 1'b1, 4'd0}, 32'h1FF);
    read_check(12'h200, 32'h0);
    read_check(12'h21C, 32'h0);
  endtask

  task automatic power_up(input string label);
    longint start;
    power_expect.push_back(4'd3);
    rail_good = 1'b1;
    off_req = 1'b0;
    start = cycle;
    while (cycle - start < longint'(LANE1_UP_CYCLES)) @(negedge clk);
    lane1_closed = 1'b0;
    lane1_exempt = 1'b0;
    wait_power_events();
    if (off_ack) fail($sformatf("%s: off_ack high with lane 1 on", label));
    read_check(ADDR_POWER_STATUS, 32'h63, 32'h1FF);
    $display("%s %s: lane 1 on", stamp(), label);
  endtask

  // Tests

  task automatic run_workload();
    start_lanes();
    wait_marked(0, 1);
    $display("%s workload at full rate", stamp());
    wait_done(0);
    wait_done(1);
    $display("FIGURE workload_start_ns %0d", int'(mark_cycle[0][1] * period_ns));
    $display("FIGURE update_cycles %0d", worst_period);
    $display("FIGURE verdict_latency_cycles %0d", worst_latency);
    $display("FIGURE levels %0d", LEVELS);
    $display("%s %0d period samples, mean %0.2f cycles; %0d latency samples", stamp(), period_samples,
             period_samples > 0 ? real'(period_total) / period_samples : 0.0, latency_samples);
  endtask

  task automatic run_review();
    latency_limit = 40;
    replay_limit = 2 * 41 + 100;
    start_lanes();
    wait_done(0);
    wait_done(1);
    $display("%s worst verdict latency %0d cycles over %0d samples", stamp(), worst_latency, latency_samples);
    if (replay_cycles < 0) fail("no replay was measured");
    else $display("FIGURE replay_cycles %0d", replay_cycles);
  endtask

  task automatic run_resync();
    longint previous;
    start_lanes();
    wait_paused(0, 1);
    wait_paused(1, 1);
    previous = snap_taken[1];
    resume(1);
    while (snap_taken[1] < previous + 3) @(negedge clk);
    $display("%s case 6: rst_n in mid-snapshot", stamp());
    reset_pulse(1'b1, 1'b0, 50.0);
    resume(0);
    wait_paused(0, 2);
    wait_paused(1, 2);
    resume(0);
    resume(1);
    wait_done(0);
    wait_done(1);
  endtask

  task automatic run_reset_traffic();
    logic [31:0] unused;
    logic error;
    longint previous;
    int waited;
    start_lanes();

    wait_marked(0, 1);
    $display("%s rst_n alone in mid-traffic", stamp());
    reset_pulse(1'b1, 1'b0, 50.0);
    access_after_reset("after rst_n");
    wait_paused(0, 1);
    wait_paused(1, 1);
    resume(0);
    resume(1);

    wait_marked(0, 2);
    $display("%s presetn alone in mid-traffic", stamp());
    reset_pulse(1'b0, 1'b1, 50.0);
    access_after_reset("after presetn");
    wait_paused(0, 2);
    wait_paused(1, 2);
    resume(0);
    resume(1);

    wait_marked(0, 3);
    $display("%s case 1: write held across a clk-only reset", stamp());
    while (apb_busy) @(negedge pclk);
    apb_busy = 1'b1;
    previous = apb_completions;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = 1'b1;
    apb_paddr = ADDR_DRAIN_LIMIT;
    apb_pwdata = 32'h0000_0055;
    @(posedge pclk);
    #1.0;
    rst_n = 1'b0;
    @(negedge pclk);
    apb_penable = 1'b1;
    #(50.0);
    rst_n = 1'b1;
    waited = 0;
    do begin
      @(negedge pclk);
      waited++;
    end while (apb_completions == previous && waited < 400);
    if (apb_completions == previous) fatal("case 1: access never completed");
    error = apb_last_error;
    unused = apb_last_rdata;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_busy = 1'b0;
    settle_after_reset();
    if (apb_completions - previous != 1) fail($sformatf("case 1: access completed %0d times", apb_completions - previous));
    if (!error) fail("case 1: access across the reset completed without pslverr");
    if (unused != '0) fail($sformatf("case 1: pslverr with data %08h", unused));
    read_check(ADDR_DRAIN_LIMIT, 32'd1024, 32'hFFFF);
    wait_paused(0, 3);
    wait_paused(1, 3);
    resume(0);
    resume(1);

    // Power control releases the lane-1 reset in scan mode. Only rst_n itself clears lane 1 there.
    wait_paused(0, 4);
    wait_paused(1, 4);
    $display("%s scan_mode high, scan_en low", stamp());
    scan_mode = 1'b1;
    resume(0);
    resume(1);
    wait_marked(1, 4);
    $display("%s rst_n alone in scan mode", stamp());
    reset_pulse(1'b1, 1'b0, 40.0);
    settle_after_reset();
    wait_paused(0, 5);
    wait_paused(1, 5);
    resume(0);
    resume(1);
    wait_paused(0, 6);
    wait_paused(1, 6);
    scan_mode = 1'b0;
    resume(0);
    resume(1);
    wait_done(0);
    wait_done(1);
  endtask

  task automatic run_reset_sweep();
    int outcome;
    int outcomes [3];
    int length;
    longint start;
    string names [3] = '{"rst_n", "presetn", "both"};
    start_lanes();

    for (int kind = 1; kind <= 3; kind++) begin
      wait_marked(0, kind);
      scramble_registers();
      cycles(random_next() % 64);
      $display("%s minimum-length reset (%s) from a random state", stamp(), names[kind - 1]);
      reset_pulse(kind != 2, kind != 1, 40.0);
      settle_after_reset();
      check_reset_values();
      wait_paused(0, kind);
      wait_paused(1, kind);
      resume(0);
      resume(1);
    end

    wait_paused(0, 4);
    wait_paused(1, 4);
    start = cycle;
    write_check(ADDR_DRAIN_LIMIT, 32'd1024);
    length = int'(cycle - start) + 8;
    $display("%s sweeping resets over a %0d-cycle transfer", stamp(), length);
    for (int kind = 1; kind <= 3; kind++) begin
      outcomes = '{0, 0, 0};
      for (int offset = 0; offset < length; offset++) begin
        transfer_under_reset(kind, offset, outcome);
        outcomes[outcome]++;
      end
      $display("%s %s sweep: %0d completed before the reset, %0d during, %0d with pslverr", stamp(),
               names[kind - 1], outcomes[0], outcomes[1], outcomes[2]);
    end
    read_check(ADDR_ID, ID_VALUE);
    resume(0);
    resume(1);
    wait_paused(0, 5);
    wait_paused(1, 5);
    resume(0);
    resume(1);
    wait_done(0);
    wait_done(1);
  endtask

  task automatic run_power();
    longint took;
    longint previous;
    start_lanes();
    wait_power_events();

    wait_marked(1, 1);
    $display("%s power-down in traffic", stamp());
    power_expect.push_back(4'd1);
    off_req = 1'b1;
    lane1_exempt = 1'b1;
    wait_off_ack("clean drain", took);
    if (expect_event[1].size() != 0) fail($sformatf("lane 1 lost %0d events in a clean drain", expect_event[1].size()));
    wait_power_events();
    check_lane1_off(1'b1);
    $display("%s rail off while lane 0 runs", stamp());
    rail_good = 1'b0;
    cycles(300);
    check_lane1_off(1'b0);
    power_up("power-up with tvalid held");

    wait_marked(1, 2);
    while (!req_valid[1]) @(negedge clk);
    $display("%s power-down with a held request", stamp());
    power_expect.push_back(4'd1);
    off_req = 1'b1;
    lane1_exempt = 1'b1;
    cycles(200);
    if (off_ack) fail("lane 1 went off with a request pending");
    read_check(ADDR_POWER_STATUS, 32'hE4, 32'h1FF);
    req_ready_on[1] = 1'b1;
    wait_off_ack("held request", took);
    wait_power_events();
    power_up("power-up after a held request");

    wait_marked(1, 4);
    previous = headers_taken[1];
    while (headers_taken[1] == previous) @(negedge clk);
    $display("%s power-down mid-snapshot", stamp());
    power_expect.push_back(4'd1);
    off_req = 1'b1;
    lane1_exempt = 1'b1;
    wait_off_ack("mid-snapshot", took);
    if (sender_busy[1]) fail("lane 1 went off before reading the snapshot to snap_last");
    wait_power_events();
    power_up("power-up after a snapshot");

    // Start the drain among the ask levels, after the header and five level beats.
    wait_marked(1, 6);
    previous = snap_taken[1];
    while (snap_taken[1] < previous + 6) @(negedge clk);
    $display("%s power-down in the ask levels of a snapshot", stamp());
    power_expect.push_back(4'd1);
    off_req = 1'b1;
    lane1_exempt = 1'b1;
    wait_off_ack("ask levels", took);
    if (sender_busy[1]) fail("lane 1 went off before reading the snapshot to snap_last");
    wait_power_events();
    power_up("power-up after ask levels");

    wait_done(1);
    stop[0] = 1'b1;
    wait_done(0);
  endtask

  task automatic run_power_limit();
    longint took;
    start_lanes();
    write_check(ADDR_DRAIN_LIMIT, 32'd300);
    read_check(ADDR_DRAIN_LIMIT, 32'd300, 32'hFFFF);
    wait_power_events();

    wait_marked(1, 1);
    $display("%s power-down with egress held off", stamp());
    egress_hold = 1'b1;
    wait_paused(1, 1);
    cycles(60);
    power_expect.push_back(4'd2);
    off_req = 1'b1;
    lane1_exempt = 1'b1;
    wait_off_ack("drain limit", took);
    if (took < 300 || took > 300 + 80) fail($sformatf("drain ended after %0d cycles with a limit of 300", took));
    egress_hold = 1'b0;
    cycles(100);
    flush_lane(1);
    wait_power_events();
    read_check(ADDR_DRAIN_TIMEOUTS, 32'd1);
    check_lane1_off(1'b1);
    resume(1);
    power_up("power-up after a timeout");

    wait_marked(1, 2);
    $display("%s rail off with lane 1 on", stamp());
    power_expect.push_back(4'd1);
    rail_good = 1'b0;
    lane1_exempt = 1'b1;
    wait_off_ack("rail off", took);
    cycles(50);
    flush_lane(1);
    wait_power_events();
    check_lane1_off(1'b0);
    cycles(300);
    power_up("power-up after rail off");

    wait_marked(1, 3);
    $display("%s rail off in the power-up sweep", stamp());
    power_expect.push_back(4'd1);
    off_req = 1'b1;
    lane1_exempt = 1'b1;
    wait_off_ack("clean drain before a power-up", took);
    wait_power_events();
    off_req = 1'b0;
    cycles(120);
    if (off_ack) fail("power-up did not leave OFF");
    power_expect.push_back(4'd1);
    rail_good = 1'b0;
    wait_off_ack("rail off in the sweep", took);
    wait_power_events();
    cycles(50);
    power_up("power-up after rail off in the sweep");

    wait_marked(1, 4);
    $display("%s rail off in a drain", stamp());
    egress_hold = 1'b1;
    wait_paused(1, 4);
    cycles(60);
    off_req = 1'b1;
    lane1_exempt = 1'b1;
    cycles(100);
    if (off_ack) fail("drain ended with events held");
    power_expect.push_back(4'd1);
    rail_good = 1'b0;
    wait_off_ack("rail off in a drain", took);
    if (took > 100) fail($sformatf("rail off in a drain took %0d cycles to reach OFF", took));
    egress_hold = 1'b0;
    cycles(100);
    flush_lane(1);
    wait_power_events();
    check_lane1_off(1'b0);
    resume(1);
    power_up("power-up after rail off in a drain");

    wait_done(1);
    stop[0] = 1'b1;
    wait_done(0);
    read_check(ADDR_DRAIN_TIMEOUTS, 32'd1);
  endtask

  // Raise the off request two cycles after the header offered at a lane-1 mark, and check that
  // snap_ready stays low from the cycle after that snapshot's snap_last until pwr_lane1_off_ack,
  // with the next header offered throughout. A header can still be taken in the first cycle of
  // DRAIN, so the check starts 5 cycles after the off request at the earliest. With in_flight
  // set, snap_last must come in the drain.
  task automatic drain_behind_snapshot(input int number, input string label, input logic in_flight);
    longint previous;
    longint start;
    longint header_cycle;
    longint request_cycle;
    longint check_from;
    wait_marked(1, number);
    previous = headers_taken[1];
    start = cycle;
    while (headers_taken[1] == previous && cycle - start < WAIT_LIMIT) @(negedge clk);
    if (headers_taken[1] == previous) fatal($sformatf("%s: snapshot header never taken", label));
    header_cycle = cycle - 1;
    cycles(2);
    $display("%s power-down behind the %s", stamp(), label);
    request_lane1_off(request_cycle);

    // Wait for snap_last
    while (snap_last_cycle[1] < header_cycle && !off_ack && cycle - request_cycle < WAIT_LIMIT) @(negedge clk);
    if (snap_last_cycle[1] < header_cycle) fatal($sformatf("%s: snap_last never taken before pwr_lane1_off_ack", label));
    if (in_flight && snap_last_cycle[1] < request_cycle + 8)
      fatal($sformatf("%s: snap_last taken %0d cycles after the off request, too early to test the drain", label,
                      snap_last_cycle[1] - request_cycle));
    check_from = snap_last_cycle[1] + 1 > request_cycle + 5 ? snap_last_cycle[1] + 1 : request_cycle + 5;
    check_drain_ready(label, request_cycle, check_from, previous + 1);
  endtask

  // Raise the lane-1 off request, with power event code 1 due at OFF
  task automatic request_lane1_off(output longint request_cycle);
    power_expect.push_back(4'd1);
    off_req = 1'b1;
    lane1_exempt = 1'b1;
    request_cycle = cycle;
  endtask

  // Check snap_ready from check_from up to OFF, and the count of headers taken by then
  task automatic check_drain_ready(input string label, input longint request_cycle, input longint check_from,
                                   input longint headers_expected);
    int checked;
    logic offered;
    checked = 0;
    offered = 1'b0;
    while (!off_ack && cycle - request_cycle < 8000) begin
      if (cycle >= check_from) begin
        if (snap_ready[1])
          fail($sformatf("%s: recovery1_snap_ready high in the drain, cycle %0d after snap_last", label,
                         cycle - snap_last_cycle[1]));
        if (snap_valid[1] && snap_first[1]) offered = 1'b1;
        checked++;
      end
      @(negedge clk);
    end
    if (!off_ack) fatal($sformatf("%s: pwr_lane1_off_ack never rose", label));
    lane1_closed = 1'b1;
    if (!offered) fail($sformatf("%s: no second snapshot header offered in the drain", label));
    if (headers_taken[1] != headers_expected)
      fail($sformatf("%s: %0d more snapshot headers taken before pwr_lane1_off_ack", label,
                     headers_taken[1] - headers_expected));
    $display("%s %s: lane 1 off %0d cycles after the off request, snap_ready checked for %0d cycles", stamp(),
             label, cycle - request_cycle, checked);
    wait_power_events();
    read_check(ADDR_DRAIN_TIMEOUTS, 32'd0);
    check_lane1_off(1'b1);
  endtask

  // Hold an empty reply at pause 10 + number and let the script offer it in cycle drain_cycle of
  // DRAIN, 2 + drain_cycle cycles after the off request, with a second reply behind it. The lane
  // still takes the header there, and with it snap_last, so the check starts in the third cycle.
  task automatic drain_at_empty_reply(input int number, input int drain_cycle);
    string label;
    longint previous;
    longint request_cycle;
    longint take_cycle;
    label = $sformatf("empty reply in cycle %0d of DRAIN", drain_cycle);
    wait_paused(1, 10 + number);
    previous = headers_taken[1];
    $display("%s power-down before the %s", stamp(), label);
    request_lane1_off(request_cycle);

    // Resume on a rising edge, so that the script offers the header at the next falling edge
    cycles(1 + drain_cycle);
    @(posedge clk);
    resume(1);
    take_cycle = request_cycle + 2 + drain_cycle;
    while (headers_taken[1] == previous && cycle <= take_cycle + 2) @(negedge clk);
    if (headers_taken[1] == previous) fatal($sformatf("%s: header not taken", label));
    if (snap_last_cycle[1] != take_cycle)
      fail($sformatf("%s: header taken %0d cycles after the off request, expected %0d", label,
                     snap_last_cycle[1] - request_cycle, take_cycle - request_cycle));
    else
      $display("%s %s: header with snap_last taken %0d cycles after the off request", stamp(), label,
               take_cycle - request_cycle);
    check_drain_ready(label, request_cycle, request_cycle + 5, previous + 1);
  endtask

  // Raise the off request 12 cycles after snap_last of the snapshot held at pause 10 + number,
  // in its ask replay pass, with a second reply offered behind it
  task automatic drain_in_replay(input int number);
    longint request_cycle;
    enter_replay(1, number, 1'b1);
    $display("%s power-down in the ask replay pass, %0d cycles after snap_last", stamp(),
             cycle - snap_last_cycle[1]);
    request_lane1_off(request_cycle);
    check_drain_ready("replay in its ask pass", request_cycle, request_cycle + 5, headers_taken[1]);
  endtask

  task automatic run_drain_snapshot();
    start_lanes();
    wait_power_events();

    drain_behind_snapshot(1, "snapshot in flight", 1'b1);
    power_up("power-up with an empty snapshot offered");
    wait_paused(1, 1);
    resume(1);

    drain_behind_snapshot(2, "discarded snapshot", 1'b1);
    power_up("power-up with a slow snapshot offered");
    wait_paused(1, 2);
    resume(1);

    drain_behind_snapshot(3, "empty reply being judged", 1'b0);
    power_up("power-up with a second empty reply offered");
    wait_paused(1, 3);
    resume(1);

    for (int drain_cycle = 1; drain_cycle <= 2; drain_cycle++) begin
      drain_at_empty_reply(3 + drain_cycle, drain_cycle);
      power_up($sformatf("power-up after the empty reply in cycle %0d of DRAIN", drain_cycle));
      wait_paused(1, 3 + drain_cycle);
      resume(1);
    end

    drain_in_replay(6);
    power_up("power-up after the replay");
    wait_paused(1, 6);
    resume(1);

    wait_done(1);
    wait_done(0);
  endtask

  // Let a lane offer its held snapshot and return in its replay pass: 12 cycles after the
  // last bid beat for the bid pass, or after snap_last for the ask pass. With 41 queued
  // deltas each pass reads the queue for 43 cycles, and snap_ready stays low throughout.
  task automatic enter_replay(input int lane, input int number, input logic ask_pass);
    longint previous_headers;
    longint previous_beats;
    longint header_cycle;
    longint start;
    wait_paused(lane, 10 + number);
    previous_headers = headers_taken[lane];
    previous_beats = snap_taken[lane];
    start = cycle;
    resume(lane);
    while (headers_taken[lane] == previous_headers && cycle < start + WAIT_LIMIT) @(negedge clk);
    if (headers_taken[lane] == previous_headers) fatal($sformatf("lane %0d: snapshot %0d never started", lane, number));
    header_cycle = cycle;
    if (ask_pass) begin
      while (snap_last_cycle[lane] < header_cycle && cycle < header_cycle + WAIT_LIMIT) @(negedge clk);
      if (snap_last_cycle[lane] < header_cycle) fatal($sformatf("lane %0d: snapshot %0d never ended", lane, number));
    end else begin
      while (snap_taken[lane] < previous_beats + 1 + header_bids[lane] && cycle < header_cycle + WAIT_LIMIT) @(negedge clk);
      if (snap_taken[lane] < previous_beats + 1 + header_bids[lane])
        fatal($sformatf("lane %0d: bid levels of snapshot %0d never taken", lane, number));
    end
    cycles(12);
    if (snap_ready[lane]) fail($sformatf("lane %0d: snap_ready high in the %s pass", lane, ask_pass ? "ask" : "bid"));
    $display("%s lane %0d in the %s replay pass of snapshot %0d", stamp(), lane, ask_pass ? "ask" : "bid", number);
  endtask

  task automatic run_reset_replay();
    longint took;
    int lane;
    logic ask_pass;
    start_lanes();

    // Resets in a replay, lane 0 then lane 1 in each pass
    for (int number = 1; number <= 4; number++) begin
      lane = (number - 1) % 2;
      ask_pass = number > 2;
      wait_paused(1 - lane, number);
      enter_replay(lane, number, ask_pass);
      $display("%s %s in lane %0d's replay", stamp(), ask_pass ? "presetn" : "rst_n", lane);
      reset_pulse(!ask_pass, ask_pass, 50.0);
      access_after_reset(ask_pass ? "after presetn in a replay" : "after rst_n in a replay");
      wait_paused(0, number);
      wait_paused(1, number);
      resume(0);
      resume(1);
    end

    // Lane-1 power-down in a replay
    wait_power_events();
    for (int number = 5; number <= 6; number++) begin
      ask_pass = number == 6;
      enter_replay(1, number, ask_pass);
      $display("%s power-down in lane 1's replay", stamp());
      power_expect.push_back(4'd1);
      off_req = 1'b1;
      lane1_exempt = 1'b1;
      wait_off_ack(ask_pass ? "ask pass" : "bid pass", took);
      if (sender_busy[1]) fail("lane 1 went off before reading the snapshot to snap_last");
      wait_power_events();
      power_up(ask_pass ? "power-up after the ask pass" : "power-up after the bid pass");
    end

    wait_done(0);
    wait_done(1);
  endtask

  task automatic run_backpressure();
    egress_ready_percent = 55;
    ingress_idle_percent = 20;
    snap_idle_percent = 25;
    req_ready_percent = 40;
    start_lanes();
    fork
      begin
        while (!(done[0] && done[1])) begin
          cycles(400 + random_next() % 800);
          egress_hold = 1'b1;
          cycles(100 + random_next() % 300);
          egress_hold = 1'b0;
        end
      end
    join_none
    wait_done(0);
    wait_done(1);
    egress_ready_percent = 100;
  endtask

  task automatic run_registers();
    logic [31:0] value;
    longint taken;
    longint setup_count [2];
    longint ready_count [2];
    logic [11:0] counter_address [2] = '{12'h100, 12'h114};
    logic [31:0] counter_value [2] = '{32'd5000, 32'd1000};
    longint total;
    start_lanes();
    wait_power_events();
    wait_paused(0, 1);
    wait_paused(1, 1);

    $display("%s reset values", stamp());
    read_check(ADDR_ID, ID_VALUE);
    read_check(ADDR_CONTROL, 32'h3, 32'h3);
    read_check(ADDR_POWER_STATUS, 32'h63, 32'h1FF);
    read_check(ADDR_DRAIN_TIMEOUTS, 32'h0);
    read_check(ADDR_DRAIN_LIMIT, 32'd1024, 32'hFFFF);
    for (int lane = 0; lane < 2; lane++) begin
      for (int index = 0; index < 7; index++) read_check(lane_address(lane, index), 32'h0);
      read_check(lane_address(lane, 7), 32'h400, 32'h71F);
    end

    $display("%s read-write registers", stamp());
    write_check(ADDR_CONTROL, 32'h0);
    read_check(ADDR_CONTROL, 32'h0, 32'h3);
    write_check(ADDR_CONTROL, 32'h1);
    read_check(ADDR_CONTROL, 32'h1, 32'h3);
    write_check(ADDR_CONTROL, 32'h2);
    read_check(ADDR_CONTROL, 32'h2, 32'h3);
    write_check(ADDR_CONTROL, 32'h3);
    read_check(ADDR_CONTROL, 32'h3, 32'h3);
    write_check(ADDR_DRAIN_LIMIT, 32'h1234);
    read_check(ADDR_DRAIN_LIMIT, 32'h1234, 32'hFFFF);
    write_check(ADDR_DRAIN_LIMIT, 32'hFFFF);
    read_check(ADDR_DRAIN_LIMIT, 32'hFFFF, 32'hFFFF);
    write_check(ADDR_DRAIN_LIMIT, 32'd1024);
    write_check(ADDR_DRAIN_TIMEOUTS, 32'hDEAD_BEEF);
    read_check(ADDR_DRAIN_TIMEOUTS, 32'hDEAD_BEEF);
    write_check(ADDR_DRAIN_TIMEOUTS, 32'h0);
    read_check(ADDR_DRAIN_TIMEOUTS, 32'h0);
    for (int lane = 0; lane < 2; lane++) begin
      for (int index = 0; index < 7; index++) begin
        value = 32'hA5C3_0000 ^ (32'(lane) << 12) ^ (32'(index) << 4) ^ 32'h8000_0001;
        write_check(lane_address(lane, index), value);
        read_check(lane_address(lane, index), value);
        write_check(lane_address(lane, index), 32'h0);
        read_check(lane_address(lane, index), 32'h0);
      end
    end

    $display("%s read-only registers and unmapped addresses", stamp());
    write_check(ADDR_ID, 32'h0, 1'b1);
    read_check(ADDR_ID, ID_VALUE);
    write_check(ADDR_POWER_STATUS, 32'h0, 1'b1);
    read_check(ADDR_POWER_STATUS, 32'h63, 32'h1FF);
    write_check(12'h11C, 32'h0, 1'b1);
    read_check(12'h11C, 32'h400, 32'h71F);
    write_check(12'h21C, 32'h0, 1'b1);
    read_check(12'h21C, 32'h400, 32'h71F);
    bad_address(12'h014);
    bad_address(12'h018);
    bad_address(12'h0FC);
    bad_address(12'h120);
    bad_address(12'h1FC);
    bad_address(12'h220);
    bad_address(12'h300);
    bad_address(12'h400);
    bad_address(12'h800);
    bad_address(12'hFFC);
    bad_address(12'h001);
    bad_address(12'h102);
    bad_address(12'h203);
    read_check(ADDR_CONTROL, 32'h3, 32'h3);
    read_check(ADDR_DRAIN_LIMIT, 32'd1024, 32'hFFFF);
    $display("%s back-to-back accesses", stamp());
    back_to_back();
    write_check(ADDR_DRAIN_LIMIT, 32'd1024);
    write_check(ADDR_DRAIN_TIMEOUTS, 32'h0);
    resume(0);
    resume(1);

    $display("%s ingress enable bits", stamp());
    wait_paused(0, 2);
    wait_paused(1, 2);
    write_check(ADDR_CONTROL, 32'h2);
    taken = beats_taken[0];
    resume(0);
    resume(1);
    wait_paused(1, 3);
    cycles(300);
    if (beats_taken[0] != taken) fail("lane 0 took a beat with its ingress enable low");
    write_check(ADDR_CONTROL, 32'h1);
    wait_paused(0, 3);
    taken = beats_taken[1];
    resume(1);
    cycles(300);
    if (beats_taken[1] != taken) fail("lane 1 took a beat with its ingress enable low");
    write_check(ADDR_CONTROL, 32'h3);
    resume(0);
    wait_paused(0, 4);
    wait_paused(1, 4);

    $display("%s counter writes against increments", stamp());
    taken = beats_taken[0];
    resume(0);
    while (beats_taken[0] < taken + 100) @(negedge clk);
    for (int index = 0; index < 2; index++) begin
      for (int repeat_count = 0; repeat_count < (index == 0 ? 8 : 1); repeat_count++) begin
        setup_count[index] = beats_taken[0];
        write_check(counter_address[index], counter_value[index]);
        ready_count[index] = beats_taken[0];
        cycles(random_next() % 24);
      end
    end
    wait_paused(0, 5);
    total = beats_taken[0];
    for (int index = 0; index < 2; index++) begin
      read_value(counter_address[index], value);
      $display("%s counter 0x%03h = %0d after writing %0d (%0d to %0d increments after the write)", stamp(),
               counter_address[index], value, counter_value[index], total - ready_count[index],
               total - setup_count[index] + 2);
      if (longint'(value) < longint'(counter_value[index]) + total - ready_count[index] ||
          longint'(value) > longint'(counter_value[index]) + total - setup_count[index] + 2)
        fail($sformatf("counter 0x%03h = %0d out of range", counter_address[index], value));
    end
    resume(0);
    resume(1);
    wait_done(0);
    wait_done(1);
  endtask

  // Main sequence

  initial begin
    realtime limit;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    verbose = $test$plusargs("verbose");
    $display("%s test %s, clk %0.3f ns", stamp(), test, period_ns);
    limit = 400000.0;
    fork
      begin
        #(limit);
        fatal("watchdog expired");
      end
    join_none

    // Apply both resets, released apart. The sweep test starts from the minimum length.
    rst_n = 1'b0;
    presetn = 1'b0;
    if (test == "reset_sweep") begin
      #40.0;
      rst_n = 1'b1;
      presetn = 1'b1;
    end else begin
      #60.0;
      presetn = 1'b1;
      #13.7;
      rst_n = 1'b1;
    end
    settle_after_reset();

    case (test)
      "workload": run_workload();
      "review": run_review();
      "resync": run_resync();
      "reset_traffic": run_reset_traffic();
      "reset_sweep": run_reset_sweep();
      "power": run_power();
      "power_limit": run_power_limit();
      "drain_snapshot": run_drain_snapshot();
      "backpressure": run_backpressure();
      "registers": run_registers();
      "reset_replay": run_reset_replay();
      default: fatal($sformatf("unknown test %s", test));
    endcase

    // Final checks
    cycles(100);
    wait_power_events();
    for (int lane = 0; lane < 2; lane++) begin
      if (expect_event[lane].size() != 0) fail($sformatf("lane %0d ended with %0d events missing", lane, expect_event[lane].size()));
      if (requests[lane].size() != 0) fail($sformatf("lane %0d ended with %0d requests not due", lane, requests[lane].size()));
      if (req_valid[lane]) fail($sformatf("lane %0d ended with a request pending", lane));
    end
    $display("%s %0d cycles, %0d and %0d beats taken", stamp(), cycle, beats_taken[0], beats_taken[1]);
    finish_run();
  end

endmodule
