// =================================================================
// lenok_tb.sv  self-checking top-level testbench of the slice
// =================================================================

module lenok_tb;

  import lenok_bench_pkg::*;

  // =================================================================
  // Ports of the slice
  // =================================================================

  logic         req0_valid;
  logic         req0_ready;
  logic [95:0]  req0_data;
  logic         req1_valid;
  logic         req1_ready;
  logic [95:0]  req1_data;
  logic         rsp0_valid;
  logic         rsp0_ready;
  logic [95:0]  rsp0_data;
  logic         rsp1_valid;
  logic         rsp1_ready;
  logic [95:0]  rsp1_data;
  logic         pull_valid;
  logic         pull_ready;
  logic [255:0] pull_data;
  logic [31:0]  pull_mask;
  logic [7:0]   pull_tag;
  logic         pull_beat;
  logic         pull_last;
  logic         pull_done;
  logic         reply_valid;
  logic         reply_ready;
  logic [255:0] reply_data;
  logic [31:0]  reply_mask;
  logic [3:0]   reply_dest;
  logic [7:0]   reply_txn;
  logic [37:0]  reply_addr;
  logic         reply_beat;
  logic         reply_last;
  logic         core_clk_north;
  logic         core_clk_east;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_hresetn;
  logic         fabric_clk;
  logic         ref_clk;
  logic         core_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  lenok_dir dut (
    .req0_valid     (req0_valid),
    .req0_ready     (req0_ready),
    .req0_data      (req0_data),
    .req1_valid     (req1_valid),
    .req1_ready     (req1_ready),
    .req1_data      (req1_data),
    .rsp0_valid     (rsp0_valid),
    .rsp0_ready     (rsp0_ready),
    .rsp0_data      (rsp0_data),
    .rsp1_valid     (rsp1_valid),
    .rsp1_ready     (rsp1_ready),
    .rsp1_data      (rsp1_data),
    .pull_valid     (pull_valid),
    .pull_ready     (pull_ready),
    .pull_data      (pull_data),
    .pull_mask      (pull_mask),
    .pull_tag       (pull_tag),
    .pull_beat      (pull_beat),
    .pull_last      (pull_last),
    .pull_done      (pull_done),
    .reply_valid    (reply_valid),
    .reply_ready    (reply_ready),
    .reply_data     (reply_data),
    .reply_mask     (reply_mask),
    .reply_dest     (reply_dest),
    .reply_txn      (reply_txn),
    .reply_addr     (reply_addr),
    .reply_beat     (reply_beat),
    .reply_last     (reply_last),
    .core_clk_north (core_clk_north),
    .core_clk_east  (core_clk_east),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hresetn    (ahb_hresetn),
    .fabric_clk     (fabric_clk),
    .ref_clk        (ref_clk),
    .core_rst_n     (core_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Single AHB-Lite slave, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  // =================================================================
  // Register map and reset values (interface specification, section 6)
  // =================================================================

  localparam logic [11:0] ADDR_ID            = 12'h000;
  localparam logic [11:0] ADDR_PLL_DIV       = 12'h004;
  localparam logic [11:0] ADDR_STATUS        = 12'h008;
  localparam logic [11:0] ADDR_ECC_CORRECTED = 12'h00C;
  localparam logic [11:0] ADDR_ECC_FATAL     = 12'h010;
  localparam logic [11:0] ADDR_ECC_CLEAR     = 12'h014;
  localparam logic [11:0] ADDR_ECC_INJECT    = 12'h018;
  localparam logic [11:0] ADDR_REQ_COUNT     = 12'h020;
  localparam logic [11:0] ADDR_RSP_COUNT     = 12'h024;
  localparam logic [11:0] ADDR_PULL_COUNT    = 12'h028;
  localparam logic [11:0] ADDR_REPLY_COUNT   = 12'h02C;
  localparam logic [11:0] ADDR_RETRY_COUNT   = 12'h030;

  localparam logic [31:0] ID_VALUE           = 32'h4C44_0100;
  localparam logic [31:0] PLL_DIV_RESET      = 32'h0000_0009;

  localparam real         CORE_RESET_NS      = 100.0;
  localparam int          FABRIC_RESET_CYCLES = 2;
  localparam int          SNAPSHOT_AGE       = 40;
  localparam int          LATENCY_LIMIT      = 8;
  localparam int          CLEAR_CYCLES       = 256 + 16;

  // =================================================================
  // Clocks, run options and watchdog
  // =================================================================

  real     ref_period_ns;
  real     fabric_period_ns;
  string   test_name;
  int      seed;
  int      watchdog_us;
  bit      trace_ports;

  l2_system env = new();

  initial begin
    ref_period_ns    = 10.0;
    fabric_period_ns = 2.0;
    seed             = 1;
    watchdog_us      = 400;
    test_name        = "workload";
    void'($value$plusargs("period_ns=%f", ref_period_ns));
    void'($value$plusargs("fabric_ns=%f", fabric_period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    trace_ports = $test$plusargs("trace");
  end

  initial begin
    ref_clk = 1'b0;
    #0.001;
    forever begin
      #(ref_period_ns / 2.0);
      ref_clk = ~ref_clk;
    end
  end

  // The fabric clock starts at an odd phase so that it drifts against the core clock
  initial begin
    fabric_clk = 1'b0;
    #0.377;
    forever begin
      #(fabric_period_ns / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  initial begin
    #1;
    #(real'(watchdog_us) * 1000.0);
    $display("WATCHDOG: test %s still running at %0t", test_name, $realtime);
    env.model.report_open("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  // =================================================================
  // Core-side ports: drive after the falling edge, sample before the rising edge
  // =================================================================

  longint     core_tick;
  event       core_step;
  longint     last_activity;
  longint     cycles_since_release;
  bit         lane_hold [2];
  bit         rsp_hold [2];
  bit         reply_hold;
  int         rsp_ready_percent;
  int         reply_ready_percent;
  int         pull_gap_percent;
  pull_event  pull_offer;
  bit         pull_offer_valid;
  bit         reply_open_line;
  reply_event reply_first;
  int         pull_stall;
  int         pull_stall_max;
  bit         record_step;
  bit         await_first_ready;
  bit         record_banks;
  bit         core_in_reset = 1;
  int         port_banks [2][$];
  response_t  step_log [$];
  reply_event step_replies [$];
  int         request_window;
  int         pull_window;
  int         reply_window;
  bit         record_recalls;
  longint     recall_ticks [2][$];

  initial begin
    core_tick           = 0;
    last_activity       = 0;
    cycles_since_release = 0;
    lane_hold           = '{0, 0};
    rsp_hold            = '{0, 0};
    reply_hold          = 0;
    rsp_ready_percent   = 100;
    reply_ready_percent = 100;
    pull_gap_percent    = 0;
    pull_offer_valid    = 0;
    reply_open_line     = 0;
    pull_stall          = 0;
    pull_stall_max      = 0;
    record_step         = 0;
    await_first_ready   = 0;
    record_banks        = 0;
    record_recalls      = 0;
    req0_valid          = 0;
    req1_valid          = 0;
    req0_data           = '0;
    req1_data           = '0;
    rsp0_ready          = 0;
    rsp1_ready          = 0;
    pull_valid          = 0;
    pull_data           = '0;
    pull_mask           = '0;
    pull_tag            = '0;
    pull_beat           = 0;
    pull_last           = 0;
    pull_done           = 0;
    reply_ready         = 0;
  end

  always @(negedge core_clk_north) begin : core_side
    core_tick++;
    cycles_since_release++;
    env.now       = core_tick;
    env.model.now = core_tick;
    drive_core_ports();
    #0.001;
    if (core_rst_n === 1'b1 && !core_in_reset) begin
      sample_core_ports();
      env.model.update();
      if (core_tick % 256 == 0) env.model.prune(core_tick);
    end
    -> core_step;
  end

  function automatic void drive_core_ports();
    for (int lane = 0; lane < 2; lane++) begin
      if (!env.offer_valid[lane] && !lane_hold[lane] && env.lane_queue[lane].size() > 0) begin
        env.offer[lane]       = env.lane_queue[lane].pop_front();
        env.offer_valid[lane] = 1;
      end
    end
    req0_valid = env.offer_valid[0];
    req0_data  = env.offer[0];
    req1_valid = env.offer_valid[1];
    req1_data  = env.offer[1];
    rsp0_ready = !rsp_hold[0] && (($urandom % 100) < rsp_ready_percent);
    rsp1_ready = !rsp_hold[1] && (($urandom % 100) < rsp_ready_percent);
    reply_ready = !reply_hold && (($urandom % 100) < reply_ready_percent);
    if (!pull_offer_valid && (($urandom % 100) >= pull_gap_percent)) begin
      pull_offer_valid = env.next_pull(pull_offer);
    end
    pull_valid = pull_offer_valid;
    if (pull_offer_valid) begin
      pull_data = pull_offer.data;
      pull_mask = pull_offer.mask;
      pull_tag  = pull_offer.tag;
      pull_beat = pull_offer.beat;
      pull_last = pull_offer.last;
      pull_done = pull_offer.done;
    end
  endfunction

  function automatic void sample_core_ports();
    reply_event r;
    if (core_clk_east !== core_clk_north) begin
      check_log::fail("core_clk_east and core_clk_north differ at a falling edge");
    end
    if (trace_ports) trace_transfers();
    if (await_first_ready && (req0_ready || req1_ready)) begin
      if (!(req0_valid && req0_ready && req1_valid && req1_ready)) begin
        check_log::fail($sformatf("requests held through the core reset not both taken in the first ready cycle (ready %b%b)",
                                  req1_ready, req0_ready));
      end
      await_first_ready = 0;
    end
    if (req0_valid && req0_ready) begin
      env.request_accepted(0, core_tick);
      last_activity = core_tick;
    end
    if (req1_valid && req1_ready) begin
      env.request_accepted(1, core_tick);
      last_activity = core_tick;
    end
    if (rsp0_valid && rsp0_ready) begin
      if (record_step) step_log.push_back(response_t'(rsp0_data));
      if (record_banks) port_banks[0].push_back(bank_of(rsp0_data[57:20]));
      if (record_recalls && rsp0_data[3:0] == 4'(RECALL)) recall_ticks[0].push_back(core_tick);
      env.response_accepted(0, response_t'(rsp0_data), core_tick);
      last_activity = core_tick;
    end
    if (rsp1_valid && rsp1_ready) begin
      if (record_step) step_log.push_back(response_t'(rsp1_data));
      if (record_banks) port_banks[1].push_back(bank_of(rsp1_data[57:20]));
      if (record_recalls && rsp1_data[3:0] == 4'(RECALL)) recall_ticks[1].push_back(core_tick);
      env.response_accepted(1, response_t'(rsp1_data), core_tick);
      last_activity = core_tick;
    end
    if (pull_valid && pull_ready) begin
      env.pull_accepted(pull_offer, core_tick);
      pull_offer_valid = 0;
      pull_stall       = 0;
      last_activity    = core_tick;
      pull_window++;
    end else if (pull_valid) begin
      pull_stall++;
      if (pull_stall > pull_stall_max) pull_stall_max = pull_stall;
    end
    if (reply_valid && reply_ready) begin
      r       = new();
      r.data  = reply_data;
      r.mask  = reply_mask;
      r.dest  = reply_dest;
      r.txn   = reply_txn;
      r.addr  = reply_addr;
      r.beat  = reply_beat;
      r.last  = reply_last;
      r.tick  = core_tick;
      check_reply_sequence(r);
      if (record_step) step_replies.push_back(r);
      env.reply_accepted(r);
      last_activity = core_tick;
      reply_window++;
    end
    if (req0_valid && req0_ready) request_window++;
    if (req1_valid && req1_ready) request_window++;
    pump_resends();
  endfunction

  function automatic void trace_transfers();
    if (req0_valid && req0_ready) $display("%0d REQ0 %s", core_tick, request_text(request_t'(req0_data)));
    if (req1_valid && req1_ready) $display("%0d REQ1 %s", core_tick, request_text(request_t'(req1_data)));
    if (rsp0_valid && rsp0_ready) $display("%0d RSP0 %s", core_tick, response_text(response_t'(rsp0_data)));
    if (rsp1_valid && rsp1_ready) $display("%0d RSP1 %s", core_tick, response_text(response_t'(rsp1_data)));
    if (pull_valid && pull_ready) begin
      $display("%0d PULL tag=%h beat=%0d last=%0d done=%0d mask=%h", core_tick, pull_tag, pull_beat, pull_last,
               pull_done, pull_mask);
    end
    if (reply_valid && reply_ready) begin
      $display("%0d REPLY dest=%0d txn=%h addr=%h beat=%0d last=%0d mask=%h", core_tick, reply_dest, reply_txn,
               reply_addr, reply_beat, reply_last, reply_mask);
    end
  endfunction

  // Beat 0 then beat 1 of one line on consecutive transfers (interface specification, section 3.4)
  function automatic void check_reply_sequence(reply_event r);
    if (reply_open_line) begin
      if (r.beat != 1 || r.dest != reply_first.dest || r.txn != reply_first.txn || r.addr != reply_first.addr) begin
        check_log::fail($sformatf("reply beat %0d to L2 %0d txn %h line %h follows beat 0 of L2 %0d txn %h line %h",
                                  r.beat, r.dest, r.txn, r.addr, reply_first.dest, reply_first.txn,
                                  reply_first.addr));
      end
      if (!r.last) check_log::fail($sformatf("reply beat 1 to L2 %0d txn %h without reply_last", r.dest, r.txn));
      reply_open_line = 0;
    end else begin
      if (r.beat != 0) begin
        check_log::fail($sformatf("reply to L2 %0d txn %h line %h starts with beat 1", r.dest, r.txn, r.addr));
      end
      if (r.last) check_log::fail($sformatf("reply beat 0 to L2 %0d txn %h has reply_last", r.dest, r.txn));
      reply_open_line = (r.beat == 0);
      reply_first     = r;
    end
  endfunction

  // Requests that got RETRY go again once the other lane holds nothing for their set
  function automatic void pump_resends();
    request_t r;
    for (int i = 0; i < env.resend_queue.size(); i++) begin
      r = env.resend_queue[i];
      if (env.lane_set_load(1 - int'(r.src[0]), set_key_of(r.line)) == 0) begin
        void'(env.send(int'(r.src), int'(r.op), r.line, int'(r.seen)));
        env.resend_queue.delete(i);
        i--;
      end
    end
  endfunction

  // Core ports must be idle while the core is in reset (interface specification, section 7)
  function automatic void check_core_ports_idle(string where);
    if (req0_ready !== 1'b0 || req1_ready !== 1'b0 || rsp0_valid !== 1'b0 || rsp1_valid !== 1'b0 ||
        pull_ready !== 1'b0 || reply_valid !== 1'b0) begin
      check_log::fail($sformatf("%s: core port active in reset: req_ready=%b%b rsp_valid=%b%b pull_ready=%b reply_valid=%b",
                                where, req1_ready, req0_ready, rsp1_valid, rsp0_valid, pull_ready, reply_valid));
    end
  endfunction

  real core_reset_time;

  always @(negedge fabric_clk) begin
    if (core_rst_n === 1'b0 && $realtime > core_reset_time) check_core_ports_idle("core reset");
  end

  // =================================================================
  // Waiting on the core
  // =================================================================

  task automatic cycles(int count);
    repeat (count) @(core_step);
  endtask

  task automatic wait_quiet(string where, int limit = 40000, bit stop = 1);
    int waited;
    int still;
    waited = 0;
    still  = 0;
    while (still < 12) begin
      @(core_step);
      waited++;
      if (env.idle() && core_tick - last_activity > 4) still++;
      else still = 0;
      if (waited > limit) begin
        check_log::fail($sformatf("%s: slice not quiet after %0d cycles (%0d transactions in flight)", where, limit,
                                  env.busy_total()));
        env.model.report_open(where);
        if (stop) finish_bench();
        return;
      end
    end
  endtask

  task automatic start_case(string name);
    check_log::case_name = name;
    $display("CASE %s at %0t", name, $realtime);
  endtask

  task automatic end_case();
    wait_quiet(check_log::case_name);
    env.model.report_open(check_log::case_name);
  endtask

  task automatic finish_bench();
    $display("ERRORS %0d", check_log::errors);
    if (check_log::errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // =================================================================
  // Resets
  // =================================================================

  // Reset sequence timing. The PLL locks on the 20th rising edge of ref_clk
  // after core_rst_n rises (core_pll datasheet, section 3.2). Core edges are
  // counted from the first one after lock, ref_clk edges from the release.
  localparam int LOCK_REF_EDGES  = 20;
  localparam int READY_MINIMUM   = 16 + 256;
  localparam int READY_EDGE      = 278;

  real release_time;
  real lock_time;
  real ref_rise_time;
  bit  lock_known;
  bit  release_on_edge;
  int  ref_edges_since_release;
  int  core_edges_since_lock;
  int  ready_core_edge;
  int  ready_ref_edge;
  bit  ready_seen;

  always @(posedge ref_clk) begin
    ref_rise_time = $realtime;
    if ($realtime - release_time < 0.01) release_on_edge = 1;
    if (core_rst_n === 1'b1 && !ready_seen) begin
      ref_edges_since_release++;
      if (ref_edges_since_release == LOCK_REF_EDGES) begin
        lock_time  = $realtime;
        lock_known = 1;
      end
    end
  end

  // Core edges are watched only until the ports are ready. Lock rises 0.1 ns
  // after its ref_clk edge, so a core edge at that same time does not see it.
  int ready_watch;

  task automatic watch_ready_sequence();
    int generation;
    generation = ++ready_watch;
    fork
      while (!ready_seen && generation == ready_watch) begin
        @(posedge core_clk_north);
        if (lock_known && !ready_seen && generation == ready_watch && $realtime > lock_time + 0.05) begin
          core_edges_since_lock++;
        end
      end
      while (!ready_seen && generation == ready_watch) begin
        @(negedge core_clk_north);
        if (generation == ready_watch && core_rst_n === 1'b1 && (req0_ready === 1'b1 || req1_ready === 1'b1)) begin
          ready_seen      = 1;
          ready_core_edge = core_edges_since_lock;
          ready_ref_edge  = ref_edges_since_release;
        end
      end
    join_none
  endtask

  // No request port may be ready before lock, 16 cycles and the clear. The
  // ports rise on the 278th core edge after lock, or one later because lock
  // is asynchronous, and in test mode on the 278th ref_clk edge after the
  // release (interface specification, sections 7 and 9).
  function automatic void check_ready_edge(string where);
    int slack;
    slack = release_on_edge ? 1 : 0;
    if (test_mode) begin
      if (ready_ref_edge < READY_EDGE - slack || ready_ref_edge > READY_EDGE + slack) begin
        check_log::fail($sformatf("%s: request ports ready on ref_clk edge %0d after the release in test mode, expected %0d",
                                  where, ready_ref_edge, READY_EDGE));
      end
    end else if (ready_core_edge < READY_MINIMUM) begin
      check_log::fail($sformatf("%s: request ports ready on core edge %0d after PLL lock, before lock wait and clear (%0d)",
                                where, ready_core_edge, READY_MINIMUM));
    end else if (ready_core_edge < READY_EDGE - slack || ready_core_edge > READY_EDGE + 1 + slack) begin
      check_log::fail($sformatf("%s: request ports ready on core edge %0d after PLL lock, expected %0d or %0d", where,
                                ready_core_edge, READY_EDGE, READY_EDGE + 1));
    end
  endfunction

  task automatic core_reset_start();
    core_rst_n      = 1'b0;
    core_in_reset   = 1;
    core_reset_time = $realtime;
    #0.001;
    check_core_ports_idle("core reset assertion");
    env.core_reset();
    pull_offer_valid = 0;
    reply_open_line  = 0;
  endtask

  task automatic core_reset_end();
    ref_edges_since_release = 0;
    core_edges_since_lock   = 0;
    lock_known              = 0;
    ready_seen              = 0;
    release_time            = $realtime;
    release_on_edge         = $realtime - ref_rise_time < 0.01;
    watch_ready_sequence();
    core_rst_n           = 1'b1;
    core_in_reset        = 0;
    cycles_since_release = 0;
  endtask

  task automatic core_reset_pulse(real length_ns = CORE_RESET_NS);
    core_reset_start();
    #(length_ns - 0.001);
    core_reset_end();
  endtask

  // Fabric reset deasserted in step with fabric_clk
  task automatic fabric_reset_pulse(int length = FABRIC_RESET_CYCLES);
    @(posedge fabric_clk);
    #0.1;
    ahb_hresetn = 1'b0;
    repeat (length) @(posedge fabric_clk);
    #0.1;
    ahb_hresetn = 1'b1;
  endtask

  // Request ports rise only after lock, 16 cycles and the directory clear
  task automatic wait_core_ready(string where);
    real started;
    started = $realtime;
    while (!(ready_seen && req0_ready === 1'b1 && req1_ready === 1'b1)) begin
      @(negedge ref_clk);
      #0.01;
      if ($realtime - started > 20000.0) begin
        check_log::fail($sformatf("%s: request ports not ready 20 us after reset", where));
        finish_bench();
      end
    end
    if (cycles_since_release < CLEAR_CYCLES) begin
      check_log::fail($sformatf("%s: request ports ready %0d core cycles after reset, before the directory clear",
                                where, cycles_since_release));
    end
    check_ready_edge(where);
  endtask

  // =================================================================
  // AHB-Lite master
  // =================================================================

  event ahb_address_event;

  task automatic ahb_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    ahb_haddr  = '0;
  endtask

  // One transfer. Returns aborted when the fabric reset cuts it.
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output bit error,
                            output bit aborted, input logic [1:0] trans = 2'b10, input bit select = 1);
    int waits;
    rdata   = '0;
    error   = 0;
    aborted = 0;
    @(negedge fabric_clk);
    while (ahb_hreadyout !== 1'b1) @(negedge fabric_clk);
    ahb_hsel   = select;
    ahb_haddr  = address;
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_hsize  = size;
    -> ahb_address_event;
    @(negedge fabric_clk);
    ahb_idle();
    ahb_hwdata = wdata;
    if (ahb_hresetn !== 1'b1) begin
      aborted = 1;
      return;
    end
    waits = 0;
    while (ahb_hreadyout !== 1'b1) begin
      if (ahb_hresp === 1'b1) begin
        error = 1;
      end else begin
        check_log::fail($sformatf("AHB %s of %h: wait state (the register block has none)",
                                  write ? "write" : "read", address));
      end
      waits++;
      @(negedge fabric_clk);
      if (ahb_hresetn !== 1'b1) begin
        aborted = 1;
        return;
      end
      if (waits > 4) begin
        check_log::fail($sformatf("AHB transfer to %h never completes", address));
        return;
      end
    end
    if (error) begin
      if (waits != 1 || ahb_hresp !== 1'b1) begin
        check_log::fail($sformatf("AHB ERROR to %h is not two cycles (%0d low-ready cycles, hresp %b)", address,
                                  waits, ahb_hresp));
      end
    end else if (ahb_hresp !== 1'b0) begin
      check_log::fail($sformatf("AHB transfer to %h: one-cycle ERROR response", address));
      error = 1;
    end
    rdata = ahb_hrdata;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] value);
    bit error;
    bit aborted;
    ahb_access(0, address, '0, 3'd2, value, error, aborted);
    if (error) check_log::fail($sformatf("read of register %h answered ERROR", address));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    bit          error;
    bit          aborted;
    ahb_access(1, address, value, 3'd2, unused, error, aborted);
    if (error) check_log::fail($sformatf("write of register %h answered ERROR", address));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== wanted) begin
      check_log::fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, wanted));
    end
  endtask

  // Snapshot values are at most 40 fabric cycles old, so wait a little longer
  task automatic snapshot_settle();
    repeat (SNAPSHOT_AGE + 8) @(posedge fabric_clk);
  endtask

  task automatic check_counters(string what);
    snapshot_settle();
    $display("counters %s: requests %0d responses %0d pull %0d reply %0d retry %0d", what, env.request_total,
             env.response_total, env.pull_total, env.reply_total, env.retry_total);
    reg_expect(ADDR_REQ_COUNT, 32'(env.request_total), {what, " REQ_COUNT"});
    reg_expect(ADDR_RSP_COUNT, 32'(env.response_total), {what, " RSP_COUNT"});
    reg_expect(ADDR_PULL_COUNT, 32'(env.pull_total), {what, " PULL_COUNT"});
    reg_expect(ADDR_REPLY_COUNT, 32'(env.reply_total), {what, " REPLY_COUNT"});
    reg_expect(ADDR_RETRY_COUNT, 32'(env.retry_total), {what, " RETRY_COUNT"});
  endtask

  task automatic measure_core_period(int count, output real period);
    real first;
    @(posedge core_clk_north);
    first = $realtime;
    repeat (count) @(posedge core_clk_north);
    period = ($realtime - first) / count;
  endtask

  task automatic check_core_period(real wanted, string what);
    real period;
    measure_core_period(200, period);
    $display("core clock period %0.4f ns (%s)", period, what);
    if (period < wanted * 0.995 || period > wanted * 1.005) begin
      check_log::fail($sformatf("%s: core clock period %0.4f ns, expected %0.4f ns", what, period, wanted));
    end
  endtask

  // =================================================================
  // Traffic tasks
  // =================================================================

  function automatic logic [37:0] region_line(int bank, int set_index, int tag);
    return make_line(bank, set_index, tag, 0);
  endfunction

  task automatic request(int l2, int op, logic [37:0] line);
    last_txn = env.send(l2, op, line, env.seen_of(l2, line));
  endtask

  task automatic request_wait(int l2, int op, logic [37:0] line);
    request(l2, op, line);
    wait_quiet($sformatf("%s by L2 %0d", op_name(op), l2));
  endtask

  // A region owned by the given L2s, each holding the given bytes of line 0
  task automatic make_owners(logic [37:0] line, int first, int second, int first_byte, int second_byte);
    request(first, OP_ACQUIRE, line);
    wait_quiet("owner setup");
    request(second, OP_ACQUIRE, line);
    wait_quiet("owner setup");
    if (first_byte >= 0) env.write_byte(first, line, first_byte, 8'($urandom));
    if (second_byte >= 0) env.write_byte(second, line, second_byte, 8'($urandom));
    void'(env.send(first, OP_RELEASE, line, 0));
    wait_quiet("owner setup");
    void'(env.send(second, OP_RELEASE, line, 0));
    wait_quiet("owner setup");
  endtask

  // =================================================================
  // Startup: both resets at their minimum length from the random start state
  // =================================================================

  initial begin : main
    core_rst_n  = 1'b1;
    ahb_hresetn = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;
    ahb_idle();
    ahb_hwdata  = '0;
    $timeformat(-9, 1, " ns", 10);

    // The core reset falls just after time 0, so that the asynchronous
    // assertion acts on flops that start at random values
    #0.005;
    core_rst_n = 1'b0;
    #0.005;
    void'($urandom(seed));
    check_log::case_name = "power_on";
    fork
      begin
        #(CORE_RESET_NS);
        core_reset_end();
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge fabric_clk);
        #0.1;
        ahb_hresetn = 1'b1;
      end
    join
    rsp_ready_percent   = 100;
    reply_ready_percent = 100;
    wait_core_ready("power on");
    $display("TEST %s seed %0d, core ready at %0t", test_name, seed, $realtime);
    split_tests(test_name, test_list);
    foreach (test_list[i]) begin
      if (i > 0) begin
        wait_quiet({"end of test ", test_list[i - 1]}, 4000, 0);
        env.model.report_open({"end of test ", test_list[i - 1]});
        check_counters({"end of test ", test_list[i - 1]});
        core_reset_pulse();
        wait_core_ready({"core reset before test ", test_list[i]});
      end
      run_test(test_list[i]);
    end
    wait_quiet("end of test");
    env.model.report_open("end of test");
    check_counters("end of test");
    $display("SIM TIME %0t", $realtime);
    finish_bench();
  end

  // Several tests in one run, separated by commas, each after a core reset
  string test_list [$];

  function automatic void split_tests(string names, ref string list [$]);
    int start;
    list.delete();
    start = 0;
    for (int i = 0; i <= names.len(); i++) begin
      if (i == names.len() || names[i] == ",") begin
        if (i > start) list.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload":      test_workload();
      "latency":       test_latency();
      "directed":      test_directed();
      "races":         test_races();
      "inflight":      test_inflight();
      "registers":     test_registers();
      "ecc_sweep":     test_ecc_sweep();
      "core_reset":    test_core_reset();
      "fabric_reset":  test_fabric_reset();
      "both_resets":   test_both_resets();
      "recall_count":  test_recall_count();
      "lane_turns":    test_lane_turns();
      "pull_rate":     test_pull_rate();
      "ecc_count":     test_ecc_count();
      default: check_log::fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // =================================================================
  // Directed cases from the reference model
  // =================================================================

  typedef struct {
    response_t msg;
    bit        victim;
    int        bank;
    int        set_index;
  } case_expect_t;

  case_expect_t case_expects [$];
  reply_event   case_replies [$];
  request_t     case_requests [$];
  bit           case_same;
  logic [37:0]  victim_line;
  bit           victim_known;
  logic [37:0]  case_ways [NUM_WAYS];
  bit           case_ways_known;
  int           victim_pointer [NUM_BANKS];

  function automatic bit expect_matches(case_expect_t e, response_t m);
    if (m.code != e.msg.code || m.dest != e.msg.dest || m.line != e.msg.line) return 0;
    if (m.code != RECALL && (m.req != e.msg.req || m.txn != e.msg.txn)) return 0;
    return m.version == e.msg.version && m.owners == e.msg.owners && m.flag_a == e.msg.flag_a &&
           m.flag_b == e.msg.flag_b;
  endfunction

  function automatic void compare_case_step();
    bit          used [$];
    int          last_index [NUM_L2];
    logic [15:0] victim_dests;
    int          found;
    response_t   m;
    foreach (case_expects[i]) used.push_back(0);
    for (int d = 0; d < NUM_L2; d++) last_index[d] = -1;
    victim_dests = '0;
    foreach (step_log[k]) begin
      m     = step_log[k];
      found = -1;
      foreach (case_expects[i]) begin
        if (found < 0 && !used[i] && !case_expects[i].victim && expect_matches(case_expects[i], m)) found = i;
      end
      if (found < 0) begin
        foreach (case_expects[i]) begin
          if (found < 0 && case_expects[i].victim && m.code == RECALL && m.flag_a && !victim_dests[m.dest] &&
              bank_of(m.line) == case_expects[i].bank && int'(m.line[16:9]) == case_expects[i].set_index &&
              m.line[5:0] == 0 && (victim_dests == 0 || m.line == victim_line) && m.version == 0 &&
              m.owners == 0 && !m.flag_b) begin
            found                = i;
            victim_line          = m.line;
            victim_known         = 1;
            victim_dests[m.dest] = 1;
          end
        end
      end
      if (found < 0) begin
        check_log::fail($sformatf("unexpected message %s", response_text(m)));
        continue;
      end
      if (!case_expects[found].victim) used[found] = 1;
      if (m.code inside {PULL, RECALL} && int'(m.tag[7:5]) != bank_of(m.line)) begin
        check_log::fail($sformatf("tag %h of %s does not name bank %0d", m.tag, response_text(m), bank_of(m.line)));
      end
      if (found < last_index[m.dest]) begin
        check_log::fail($sformatf("%s arrived out of order for L2 %0d", response_text(m), m.dest));
      end
      last_index[m.dest] = found;
    end
    foreach (case_expects[i]) begin
      if (case_expects[i].victim && victim_dests != 16'hFFFF) begin
        check_log::fail($sformatf("eviction recalled L2s %h, expected all sixteen", victim_dests));
      end
      if (case_expects[i].victim && victim_dests != 0) check_victim_way(case_expects[i].bank);
      if (!case_expects[i].victim && !used[i]) begin
        check_log::fail($sformatf("missing message %s", response_text(case_expects[i].msg)));
      end
    end
    if (step_replies.size() != case_replies.size()) begin
      check_log::fail($sformatf("%0d reply beats, expected %0d", step_replies.size(), case_replies.size()));
    end
    foreach (case_replies[i]) begin
      found = -1;
      foreach (step_replies[k]) begin
        if (step_replies[k].dest == case_replies[i].dest && step_replies[k].txn == case_replies[i].txn &&
            step_replies[k].addr == case_replies[i].addr && step_replies[k].beat == case_replies[i].beat) found = k;
      end
      if (found < 0) begin
        check_log::fail($sformatf("missing reply beat %0d to L2 %0d txn %h", case_replies[i].beat,
                                  case_replies[i].dest, case_replies[i].txn));
      end else if (step_replies[found].mask != case_replies[i].mask ||
                   (step_replies[found].data & byte_mask_bits({32'd0, case_replies[i].mask})[255:0]) !=
                   case_replies[i].data) begin
        check_log::fail($sformatf("reply beat %0d to L2 %0d: mask %h data %h, expected mask %h data %h",
                                  case_replies[i].beat, case_replies[i].dest, step_replies[found].mask,
                                  step_replies[found].data, case_replies[i].mask, case_replies[i].data));
      end
    end
  endfunction

  // With no way of the set held, the victim is the way at the bank's pointer,
  // which an eviction moves to the victim's way plus one (design
  // specification, section 3.5). The pointer is taken from the first eviction
  // seen in the bank, since its value after reset is not specified.
  function automatic void check_victim_way(int bank);
    int way;
    way = -1;
    if (!case_ways_known) begin
      victim_pointer[bank] = -1;
      return;
    end
    foreach (case_ways[w]) begin
      if (region_of(case_ways[w]) == region_of(victim_line)) way = w;
    end
    if (way < 0) begin
      check_log::fail($sformatf("eviction victim %h is in no way of the set", victim_line));
      victim_pointer[bank] = -1;
      return;
    end
    $display("eviction in bank %0d: victim %h in way %0d, pointer %0d", bank, victim_line, way, victim_pointer[bank]);
    if (victim_pointer[bank] >= 0 && way != victim_pointer[bank]) begin
      check_log::fail($sformatf("eviction in bank %0d took way %0d, expected way %0d after the previous victim",
                                bank, way, victim_pointer[bank]));
    end
    victim_pointer[bank] = (way + 1) % NUM_WAYS;
  endfunction

  task automatic run_case_step(bit long_step);
    step_log.delete();
    step_replies.delete();
    record_step = 1;
    if (case_same) begin
      lane_hold = '{1, 1};
      @(core_step);
      foreach (case_requests[i]) begin
        void'(env.send(int'(case_requests[i].src), int'(case_requests[i].op), case_requests[i].line,
                       int'(case_requests[i].seen), int'(case_requests[i].txn)));
      end
      lane_hold = '{0, 0};
    end else begin
      foreach (case_requests[i]) begin
        void'(env.send(int'(case_requests[i].src), int'(case_requests[i].op), case_requests[i].line,
                       int'(case_requests[i].seen), int'(case_requests[i].txn)));
      end
    end
    wait_quiet(check_log::case_name, long_step ? 200000 : 4000);
    record_step = 0;
    if (!long_step) compare_case_step();
    case_requests.delete();
    case_expects.delete();
    case_replies.delete();
    case_same       = 0;
    case_ways_known = 0;
  endtask

  task automatic test_directed();
    string        path;
    string        word;
    string        name;
    string        rest;
    int           fd;
    int           fields;
    int           l2;
    int           op;
    int           seen;
    int           txn;
    int           index;
    int           value;
    int           count;
    int           bank;
    int           set_index;
    int           cases;
    int           dest;
    int           code;
    int           version;
    int           owners;
    int           flag_a;
    int           flag_b;
    logic [37:0]  line;
    logic [255:0] data;
    logic [31:0]  mask;
    request_t     r;
    case_expect_t e;
    reply_event   beat;
    longint       key;
    path = "tests/cases/directed.txt";
    void'($value$plusargs("cases=%s", path));
    fd = $fopen(path, "r");
    if (fd == 0) begin
      check_log::fail($sformatf("cannot open %s", path));
      return;
    end
    cases           = 0;
    case_same       = 0;
    case_ways_known = 0;
    victim_pointer  = '{default: -1};
    while ($fscanf(fd, "%s", word) == 1) begin
      if (word.substr(0, 0) == "#") begin
        void'($fgets(rest, fd));
        continue;
      end
      case (word)
        "case": begin
          void'($fscanf(fd, "%s", name));
          if (cases > 0) env.model.report_open(check_log::case_name);
          start_case(name);
          cases++;
        end
        "write": begin
          fields = $fscanf(fd, "%h %h %h %h", l2, line, index, value);
          env.write_byte(l2, line, index, value[7:0]);
        end
        "req", "same": begin
          for (int n = 0; n < ((word == "same") ? 2 : 1); n++) begin
            fields = $fscanf(fd, "%h %h %h %h %h", l2, op, line, seen, txn);
            r      = '0;
            r.src  = l2[3:0];
            r.op   = op[1:0];
            r.line = line;
            r.seen = seen[11:0];
            r.txn  = txn[7:0];
            case_requests.push_back(r);
          end
          case_same = (word == "same");
        end
        "expect": begin
          fields = $fscanf(fd, "%h %h %h %h %h %h %h %h %h", dest, code, l2, txn, line, version, owners, flag_a,
                           flag_b);
          e.msg         = '0;
          e.msg.dest    = dest[3:0];
          e.msg.code    = code[3:0];
          e.msg.req     = l2[3:0];
          e.msg.txn     = txn[7:0];
          e.msg.line    = line;
          e.msg.version = version[11:0];
          e.msg.owners  = owners[15:0];
          e.msg.flag_a  = flag_a[0];
          e.msg.flag_b  = flag_b[0];
          e.victim      = 0;
          case_expects.push_back(e);
        end
        "expect_victim": begin
          fields      = $fscanf(fd, "%h %h", bank, set_index);
          e.msg       = '0;
          e.victim    = 1;
          e.bank      = bank;
          e.set_index = set_index;
          case_expects.push_back(e);
        end
        "reply": begin
          beat      = new();
          fields    = $fscanf(fd, "%h %h %h %h %h %h", dest, txn, line, index, mask, data);
          beat.dest = dest[3:0];
          beat.txn  = txn[7:0];
          beat.addr = line;
          beat.beat = index[0];
          beat.mask = mask;
          beat.data = data;
          case_replies.push_back(beat);
        end
        "victim_ways": begin
          fields = $fscanf(fd, "%h %h %h %h %h %h", bank, set_index, case_ways[0], case_ways[1], case_ways[2],
                           case_ways[3]);
          case_ways_known = (fields == 6);
          if (!case_ways_known) check_log::fail($sformatf("victim_ways line with %0d fields in %s", fields, path));
        end
        "acquire_victim": begin
          fields = $fscanf(fd, "%h %h %h", l2, seen, txn);
          if (!victim_known) check_log::fail("no eviction victim to acquire");
          r           = '0;
          r.src       = l2[3:0];
          r.op        = OP_ACQUIRE;
          r.line      = victim_line;
          r.seen      = seen[11:0];
          r.txn       = txn[7:0];
          case_requests.push_back(r);
          e.msg        = '0;
          e.msg.dest   = l2[3:0];
          e.msg.code   = ACQ_STALE;
          e.msg.req    = l2[3:0];
          e.msg.txn    = txn[7:0];
          e.msg.line   = victim_line;
          e.msg.flag_a = 1;
          e.victim     = 0;
          case_expects.push_back(e);
        end
        "burst": begin
          fields = $fscanf(fd, "%h %h %h %h %h", l2, line, count, seen, txn);
          step_log.delete();
          for (int n = 0; n < count; n++) begin
            while (env.busy_count[l2] >= 48) @(core_step);
            void'(env.send(l2, OP_RELEASE, line, seen));
          end
          run_case_step(1);
        end
        "read_value": begin
          fields = $fscanf(fd, "%h %h %h %h", l2, line, index, value);
          key    = longint'(line) * 16 + l2;
          if (!env.read_data.exists(key)) begin
            check_log::fail($sformatf("L2 %0d has no read result for line %h", l2, line));
          end else if (env.read_data[key][index*8 +: 8] != value[7:0]) begin
            check_log::fail($sformatf("L2 %0d read byte %0d of line %h as %h, expected %h", l2, index, line,
                                      env.read_data[key][index*8 +: 8], value[7:0]));
          end
        end
        "core_reset": begin
          victim_pointer = '{default: -1};
          core_reset_pulse();
          wait_core_ready("directed core reset");
        end
        "step": begin
          run_case_step(0);
        end
        "end": begin
          break;
        end
        default: begin
          check_log::fail($sformatf("unknown word %s in %s", word, path));
          break;
        end
      endcase
    end
    $fclose(fd);
    env.model.report_open(check_log::case_name);
    $display("DIRECTED %0d cases from %s", cases, path);
    if (cases == 0) check_log::fail("no directed case was run");
  endtask

  // =================================================================
  // Workload: request rate, then pull and reply beat rates
  // =================================================================

  localparam int RATE_WARMUP = 300;
  localparam int RATE_WINDOW = 2400;

  // Long enough that the pull and reply counts pass 4096 before they are read
  localparam int MERGE_WINDOW = 4000;

  function automatic logic [37:0] workload_line(int lane, int index);
    int bank;
    int l2;
    int which;
    bank  = index % 8;
    l2    = ((index / 8) % 8) * 2 + lane;
    which = (index / 64) % 2;
    return region_line(bank, l2 * 16 + which, 12'h100);
  endfunction

  function automatic int workload_owner(int lane, int index);
    return ((index / 8) % 8) * 2 + lane;
  endfunction

  task automatic test_workload();
    int          next_index [2];
    bit          stop;
    int          requests;
    int          pulls;
    int          replies;
    int          lane;
    int          l2;
    logic [37:0] line;
    int          reader [128];
    int          reader_txn [128];
    bit          reading [128];
    int          outstanding;

    // Every L2 owns sixteen regions, one set each, in every bank
    start_case("workload_setup");
    for (int index = 0; index < 128; index++) begin
      for (lane = 0; lane < 2; lane++) begin
        void'(env.send(workload_owner(lane, index), OP_RELEASE, workload_line(lane, index), 0));
      end
    end
    wait_quiet("workload setup");

    // Acquires and releases on both lanes, spread over every bank
    start_case("workload_request_rate");
    next_index = '{0, 0};
    stop       = 0;
    fork
      begin
        while (!stop) begin
          for (lane = 0; lane < 2; lane++) begin
            while (env.lane_queue[lane].size() < 4) begin
              line = workload_line(lane, next_index[lane]);
              l2   = workload_owner(lane, next_index[lane]);
              void'(env.send(l2, ($urandom % 2) ? OP_ACQUIRE : OP_RELEASE, line, env.seen_of(l2, line)));
              next_index[lane] = (next_index[lane] + 1) % 128;
            end
          end
          @(core_step);
        end
      end
      begin
        cycles(RATE_WARMUP);
        request_window = 0;
        cycles(RATE_WINDOW);
        requests = request_window;
        stop     = 1;
      end
    join
    $display("FIGURE request_rate %0.3f", real'(requests) / RATE_WINDOW);
    end_case();
    check_counters("after the request rate window");

    // Two-owner merges, one beat per owner, read by a third L2 of either lane
    start_case("workload_merge_setup");
    for (int j = 0; j < 128; j++) begin
      line = region_line(j % 8, 8'h80 + j / 8, 12'h200);
      void'(env.send(2 * (j % 8), OP_ACQUIRE, line, 0));
      void'(env.send(2 * ((j + 3) % 8) + 1, OP_ACQUIRE, line, 0));
    end
    wait_quiet("merge setup");
    for (int j = 0; j < 128; j++) begin
      line = region_line(j % 8, 8'h80 + j / 8, 12'h200);
      env.write_byte(2 * (j % 8), line, j % 32, 8'($urandom));
      void'(env.send(2 * (j % 8), OP_RELEASE, line, 0));
    end
    wait_quiet("merge setup");
    for (int j = 0; j < 128; j++) begin
      line = region_line(j % 8, 8'h80 + j / 8, 12'h200);
      env.write_byte(2 * ((j + 3) % 8) + 1, line, 32 + j % 32, 8'($urandom));
      void'(env.send(2 * ((j + 3) % 8) + 1, OP_RELEASE, line, 0));
    end
    wait_quiet("merge setup");

    start_case("workload_merge_rates");
    for (int j = 0; j < 128; j++) begin
      reader[j]  = (j % 2 == 0) ? 2 * ((j + 5) % 8) : 2 * ((j + 6) % 8) + 1;
      reading[j] = 0;
    end
    next_index = '{0, 1};
    stop       = 0;
    fork
      begin
        while (!stop) begin
          outstanding = 0;
          for (int j = 0; j < 128; j++) begin
            if (reading[j] && !env.txn_busy.exists(reader[j] * 256 + reader_txn[j])) reading[j] = 0;
            if (reading[j]) outstanding++;
          end
          for (lane = 0; lane < 2; lane++) begin
            for (int tries = 0; tries < 64 && env.lane_queue[lane].size() < 2; tries++) begin
              int j;
              j                = next_index[lane];
              next_index[lane] = (next_index[lane] + 2) % 128;
              if (!reading[j]) begin
                line          = region_line(j % 8, 8'h80 + j / 8, 12'h200);
                reader_txn[j] = env.send(reader[j], OP_READ, line, 0);
                reading[j]    = 1;
              end
            end
          end
          @(core_step);
        end
      end
      begin
        cycles(RATE_WARMUP);
        pull_window  = 0;
        reply_window = 0;
        cycles(MERGE_WINDOW);
        pulls   = pull_window;
        replies = reply_window;
        stop    = 1;
      end
    join
    $display("FIGURE pull_rate %0.3f", real'(pulls) / MERGE_WINDOW);
    $display("FIGURE reply_rate %0.3f", real'(replies) / MERGE_WINDOW);
    end_case();
    check_counters("after the merge window");
    $display("workload: %0d merges, %0d RETRY", env.model.kind_count[K_MERGE], env.model.retry_count);
  endtask

  // =================================================================
  // Latency of current acquires without other traffic
  // =================================================================

  task automatic test_latency();
    logic [37:0] line;
    start_case("acquire_latency_setup");
    for (int l2 = 0; l2 < NUM_L2; l2++) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        void'(env.send(l2, OP_RELEASE, region_line(bank, 8'h10 + l2, 12'h300), 0));
      end
    end
    wait_quiet("latency setup");

    start_case("acquire_latency");
    env.model.measure_latency = 1;
    env.model.latency_max     = 0;
    env.model.latency_samples = 0;
    for (int i = 0; i < 64; i++) begin
      line = region_line((i / 16 + i) % 8, 8'h10 + i % 16, 12'h300);
      request(i % 16, OP_ACQUIRE, line);
      wait_quiet("latency");
      cycles($urandom % 5);
    end
    env.model.measure_latency = 0;
    $display("FIGURE acquire_latency_cycles %0d", env.model.latency_max);
    if (env.model.latency_samples != 64) begin
      check_log::fail($sformatf("%0d of 64 acquires were answered current", env.model.latency_samples));
    end
    if (env.model.latency_max > LATENCY_LIMIT) begin
      check_log::fail($sformatf("current acquire answered after %0d cycles, limit %0d", env.model.latency_max,
                                LATENCY_LIMIT));
    end
    one_bank_response_rate();
  endtask

  // =================================================================
  // Response rate of one bank alone
  // =================================================================

  // One bank holds two credits per response port over a loop of three
  // cycles, so alone it sends two messages in every three cycles to one port
  // (design specification, section 3.7). An owner recall of eight owners that
  // all use one port is such a run of messages, with every ready high and no
  // other traffic. Each message must then leave at most three cycles after
  // the one two places before it, which needs a credit to count in the cycle
  // that it returns.
  localparam int RECALL_OWNERS = 8;

  task automatic one_bank_response_rate();
    logic [37:0] line;
    int          requester;
    int          span;
    int          span_max;
    start_case("one_bank_response_rate");
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int port = 0; port < 2; port++) begin
        line      = region_line(b, 8'h38 + port, 24'h8B00);
        requester = 1 - port;
        for (int n = 0; n < RECALL_OWNERS; n++) void'(env.send(2 * n + port, OP_RELEASE, line, 0));
        wait_quiet("recall owners setup");
        request_wait(requester, OP_ACQUIRE, line);
        recall_ticks[port].delete();
        record_recalls = 1;
        request_wait(requester, OP_RELEASE, line);
        record_recalls = 0;
        span_max = 0;
        for (int i = 0; i + 2 < recall_ticks[port].size(); i++) begin
          span = int'(recall_ticks[port][i + 2] - recall_ticks[port][i]);
          if (span > span_max) span_max = span;
        end
        $display("bank %0d port %0d: %0d RECALLs in %0d cycles, at most %0d cycles between a message and the second after it",
                 b, port, recall_ticks[port].size(),
                 (recall_ticks[port].size() > 0) ? int'(recall_ticks[port][$] - recall_ticks[port][0]) + 1 : 0,
                 span_max);
        if (recall_ticks[port].size() != RECALL_OWNERS) begin
          check_log::fail($sformatf("bank %0d: %0d RECALLs on response port %0d, expected %0d", b,
                                    recall_ticks[port].size(), port, RECALL_OWNERS));
        end else if (span_max > 3) begin
          check_log::fail($sformatf("bank %0d alone: a RECALL on response port %0d left %0d cycles after the second before it, expected at most 3",
                                    b, port, span_max));
        end
      end
    end
    end_case();
  endtask

  // =================================================================
  // Random races on few regions, with backpressure
  // =================================================================

  task automatic random_request(int region_tags, int line_count, bit writes_overlap);
    int          l2;
    int          lane;
    int          op;
    int          pick;
    int          seen;
    logic [37:0] line;
    for (int attempt = 0; attempt < 2; attempt++) begin
      l2   = $urandom % NUM_L2;
      lane = l2 % 2;
      if (env.busy_count[l2] >= 3 || env.lane_queue[lane].size() >= 3) continue;
      line = make_line($urandom % 8, 8'h50 + ($urandom % 2), 24'h7000 + ($urandom % region_tags),
                       $urandom % line_count);
      if (env.lane_set_load(1 - lane, set_key_of(line)) != 0) continue;
      pick = $urandom % 100;
      op   = (pick < 30) ? OP_ACQUIRE : (pick < 62) ? OP_RELEASE : (pick < 92) ? OP_READ : OP_CLEAN;
      if (op == OP_RELEASE && env.may_write(l2, line)) begin
        for (int n = 0; n < 1 + $urandom % 4; n++) begin
          env.write_byte(l2, line, writes_overlap ? ($urandom % 64) : (($urandom % 4) * 16 + l2), 8'($urandom));
        end
      end
      seen = (($urandom % 100) < 85) ? env.seen_of(l2, line) : ($urandom % 8);
      void'(env.send(l2, op, line, seen));
    end
  endtask

  task automatic test_races();
    int total;
    int sent_before;
    total = 5000;
    void'($value$plusargs("requests=%d", total));
    start_case("races_contention_backpressure");
    env.answer_delay_max   = 12;
    env.interleave_answers = 1;
    env.swap_beats         = 1;
    pull_gap_percent       = 25;
    rsp_ready_percent      = 75;
    reply_ready_percent    = 70;
    sent_before            = env.model.request_sequence;
    while (env.model.request_sequence - sent_before < total) begin
      random_request(6, 4, seed % 2);
      if (($urandom % 400) == 0) begin
        rsp_hold[$urandom % 2] = 1;
      end
      if (($urandom % 500) == 0) begin
        reply_hold = 1;
      end
      if (($urandom % 40) == 0) begin
        rsp_hold   = '{0, 0};
        reply_hold = 0;
      end
      @(core_step);
    end
    rsp_hold   = '{0, 0};
    reply_hold = 0;
    end_case();
    $display("races: %0d requests, %0d RETRY, kinds acquire %0d/%0d/%0d read %0d/%0d/%0d clean %0d/%0d",
             env.model.resolved_count, env.model.retry_count, env.model.kind_count[K_ACQ_MISS],
             env.model.kind_count[K_ACQ_CURRENT], env.model.kind_count[K_ACQ_STALE],
             env.model.kind_count[K_READ_MEMORY], env.model.kind_count[K_FORWARD], env.model.kind_count[K_MERGE],
             env.model.kind_count[K_CLEAN_MISS], env.model.kind_count[K_CLEAN]);
    $display("races: release allocate %0d evict %0d sole %0d owner recall %0d concurrent %0d",
             env.model.kind_count[K_ALLOCATE], env.model.kind_count[K_EVICT], env.model.kind_count[K_SOLE],
             env.model.kind_count[K_OWNER_RECALL], env.model.kind_count[K_CONCURRENT]);
    env.answer_delay_max   = 0;
    env.interleave_answers = 0;
    env.swap_beats         = 0;
    pull_gap_percent       = 0;
    rsp_ready_percent      = 100;
    reply_ready_percent    = 100;
  endtask

  // =================================================================
  // In-flight table, merges and replies
  // =================================================================

  int last_txn;

  task automatic wait_answered(int l2, int limit = 2000);
    for (int n = 0; n < limit && env.txn_busy.exists(l2 * 256 + last_txn); n++) @(core_step);
    if (env.txn_busy.exists(l2 * 256 + last_txn)) begin
      check_log::fail($sformatf("L2 %0d still waits for an answer to txn %h", l2, last_txn));
    end
  endtask

  task automatic wait_resolved(int limit = 2000);
    int open;
    for (int n = 0; n < limit; n++) begin
      open = env.lane_queue[0].size() + env.lane_queue[1].size() + env.offer_valid[0] + env.offer_valid[1];
      for (int b = 0; b < NUM_BANKS; b++) open += env.model.pending[b][0].size() + env.model.pending[b][1].size();
      if (open == 0) return;
      @(core_step);
    end
    check_log::fail("requests still unexplained");
  endtask

  task automatic test_inflight();
    logic [37:0] regions [NUM_ENTRIES + 1];
    logic [37:0] line;
    logic [37:0] other;
    int          retries;
    int          accepted;
    int          stalled;
    int          stalled_max;

    // Owner recalls fill bank 2's table, the table answers RETRY, and requests still drain
    start_case("inflight_table_full_of_recalls");
    for (int i = 0; i <= NUM_ENTRIES; i++) begin
      regions[i] = region_line(2, 8'h60 + i, 24'h8000);
      void'(env.send((i % 8) * 2, OP_RELEASE, regions[i], 0));
    end
    wait_quiet("recall setup");
    for (int i = 0; i <= NUM_ENTRIES; i++) request((i % 8) * 2 + 1, OP_ACQUIRE, regions[i]);
    wait_quiet("recall setup");
    env.hold_recall_done = 1;
    for (int i = 0; i < NUM_ENTRIES; i++) request((i % 8) * 2 + 1, OP_RELEASE, regions[i]);
    wait_resolved();
    cycles(40);
    retries = env.retry_total;
    env.resend_retry = 0;
    request(1, OP_RELEASE, regions[NUM_ENTRIES]);
    wait_answered(1);
    if (env.retry_total != retries + 1) check_log::fail("release needing an entry was not answered RETRY with the table full");
    accepted    = env.request_total;
    stalled_max = 0;
    stalled     = 0;
    for (int n = 0; n < 400; n++) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (env.lane_queue[lane].size() < 2) begin
          other = region_line(($urandom % 2) ? 2 : $urandom % 8, 8'hC0 + $urandom % 32, 24'h8800 + lane);
          void'(env.send(lane + 2 * ($urandom % 8), OP_ACQUIRE, other, 0));
        end
      end
      @(core_step);
      if ((req0_valid && !req0_ready) || (req1_valid && !req1_ready)) stalled++;
      else stalled = 0;
      if (stalled > stalled_max) stalled_max = stalled;
    end
    if (stalled_max > 64) begin
      check_log::fail($sformatf("request port stalled %0d cycles while the table waited for recall done", stalled_max));
    end
    $display("full table: %0d requests accepted in 400 cycles, longest stall %0d", env.request_total - accepted,
             stalled_max);
    pull_stall_max       = 0;
    env.hold_recall_done = 0;
    for (int n = 0; n < 200; n++) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (env.lane_queue[lane].size() < 2) begin
          other = region_line(2, 8'hC0 + $urandom % 32, 24'h8800 + lane);
          void'(env.send(lane + 2 * ($urandom % 8), OP_ACQUIRE, other, 0));
        end
      end
      @(core_step);
    end
    if (pull_stall_max > 16) begin
      check_log::fail($sformatf("recall done waited %0d cycles at the pull port behind requests", pull_stall_max));
    end
    end_case();
    env.resend_retry = 1;
    request(1, OP_RELEASE, regions[NUM_ENTRIES]);
    end_case();

    // Two merges in flight for one L2, in two banks, replies held and then released
    start_case("two_merges_for_one_l2");
    line  = region_line(1, 8'h70, 24'h8100);
    other = region_line(6, 8'h71, 24'h8101);
    make_owners(line, 2, 5, 3, 40);
    make_owners(other, 6, 9, 35, 7);
    reply_hold = 1;
    request(4, OP_READ, line);
    request(4, OP_READ, other);
    cycles(150);
    reply_hold = 0;
    end_case();
    reply_ready_percent = 50;
    for (int n = 0; n < 6; n++) begin
      request(4, OP_READ, line);
      request(4, OP_READ, other);
      request(8, OP_READ, other);
      cycles(3);
    end
    end_case();
    reply_ready_percent = 100;

    // Requests to a region whose merged reply is held wait with RETRY
    start_case("forward_waits_for_merged_reply");
    line = region_line(3, 8'h72, 24'h8200);
    make_owners(line, 2, 5, 1, 33);
    env.resend_retry = 0;
    reply_hold       = 1;
    request(8, OP_READ, line);
    cycles(100);
    retries = env.retry_total;
    request(10, OP_READ, line);
    wait_answered(10);
    request(12, OP_ACQUIRE, line);
    wait_answered(12);
    request(2, OP_RELEASE, line);
    wait_answered(2);
    wait_resolved();
    request(5, OP_CLEAN, line);
    wait_answered(5);
    if (env.retry_total != retries + 4) begin
      check_log::fail($sformatf("%0d RETRY while the merged reply was held, expected 4", env.retry_total - retries));
    end
    reply_hold = 0;
    end_case();
    env.resend_retry = 1;
    request(10, OP_READ, line);
    end_case();

    // Eviction when every way of the set is held by a merge
    start_case("eviction_with_every_way_held");
    for (int i = 0; i < 4; i++) make_owners(region_line(4, 8'h73, 24'h8300 + i), 2, 5, i, 32 + i);
    env.resend_retry = 0;
    reply_hold       = 1;
    for (int i = 0; i < 4; i++) request(8, OP_READ, region_line(4, 8'h73, 24'h8300 + i));
    wait_resolved();
    cycles(60);
    retries = env.retry_total;
    request(3, OP_RELEASE, region_line(4, 8'h73, 24'h8304));
    wait_answered(3);
    if (env.retry_total != retries + 1) check_log::fail("release with every victim held was not answered RETRY");
    reply_hold = 0;
    end_case();
    env.resend_retry = 1;
    request(3, OP_RELEASE, region_line(4, 8'h73, 24'h8304));
    end_case();
    if (!env.model.victim_valid) check_log::fail("no eviction was seen");

    for (int round = 0; round < FILL_ROUNDS; round++) fill_every_table(round);
    for (int pass = 0; pass < REUSE_PASSES; pass++) merge_line_reuse(pass);
    acquire_behind_replay();
    flood_each_bank();
    response_rotation();
  endtask

  // =================================================================
  // Acquires that meet the replay of a recalled release
  // =================================================================

  // An owner recall ends with its release performed as a replay, which
  // writes the region's word. An acquire of the region sent a given number
  // of cycles after the last recall done must see that word, or RETRY while
  // the entry still holds the region. Every bank runs each delay at once,
  // with four acquires from L2s of both lanes.
  localparam int REPLAY_DELAYS = 24;

  function automatic int replay_owner(int bank, int delay);
    return (2 * bank + delay) % 16;
  endfunction

  task automatic acquire_behind_replay();
    logic [37:0] line;
    int          owner;
    start_case("acquire_behind_replay");
    env.resend_retry = 0;
    for (int delay = 0; delay < REPLAY_DELAYS; delay++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        void'(env.send(replay_owner(b, delay), OP_RELEASE, make_line(b, 8'h80 + delay, 24'h8900, b), 0));
      end
      wait_quiet("replay setup");
      for (int b = 0; b < NUM_BANKS; b++) begin
        owner = replay_owner(b, delay);
        line  = make_line(b, 8'h80 + delay, 24'h8900, b);
        void'(env.send((owner + 5) % 16, OP_ACQUIRE, line, 0));
        void'(env.send((owner + 6) % 16, OP_ACQUIRE, line, 0));
      end
      wait_quiet("replay setup");
      env.hold_recall_done = 1;
      for (int b = 0; b < NUM_BANKS; b++) begin
        owner = (replay_owner(b, delay) + 5) % 16;
        line  = make_line(b, 8'h80 + delay, 24'h8900, b);
        void'(env.send(owner, OP_RELEASE, line, env.seen_of(owner, line)));
      end
      wait_resolved();
      env.hold_recall_done = 0;
      cycles(delay);
      for (int k = 0; k < 4; k++) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          owner = (replay_owner(b, delay) + 6 + k) % 16;
          line  = make_line(b, 8'h80 + delay, 24'h8900, b);
          void'(env.send(owner, OP_ACQUIRE, line, env.seen_of(owner, line)));
        end
      end
      wait_quiet("acquire behind replay");
    end
    env.resend_retry = 1;
    end_case();
  endtask

  // =================================================================
  // Every in-flight entry of every bank
  // =================================================================

  // Each round fills all entries of every bank from one lane, so that the
  // entries are taken in order. Slot kinds rotate between rounds: a merge, an
  // owner recall acknowledged with flag_a 0 and one acknowledged with flag_a 1.
  localparam int FILL_ROUNDS = 3;

  function automatic logic [37:0] fill_line(int round, int bank, int slot);
    return make_line(bank, 8'h20 + slot, 24'h8400 + round, (slot * 7 + round * 13 + bank) % 64);
  endfunction

  function automatic int fill_kind(int round, int slot);
    return (slot == NUM_ENTRIES) ? 2 : (slot + round) % 3;
  endfunction

  function automatic int fill_requester(int round, int bank, int slot);
    return 2 * ((bank + slot) % 8) + (bank + round) % 2;
  endfunction

  // The merge entry that the first PULL named for a line
  function automatic entry_record fill_entry(logic [37:0] line);
    foreach (env.model.entries[k]) begin
      if (env.model.entries[k].kind == K_MERGE && env.model.entries[k].origin.msg.line == line &&
          !env.model.entries[k].released) return env.model.entries[k];
    end
    check_log::fail($sformatf("no merge in flight for line %h", line));
    return null;
  endfunction

  task automatic fill_every_table(int round);
    entry_record merges [NUM_BANKS];
    logic [63:0] split;
    logic [37:0] line;
    int          requester;
    int          first;
    int          second;
    int          kind;
    int          retries;

    // Merge slots get two owners that split the line's bytes at random. Recall
    // slots get one owner at version 2 with a count of 2, and their requester
    // adopts version 1 (flag_a 0 at its release) or version 2 (flag_a 1).
    start_case($sformatf("inflight_every_table_setup_%0d", round));
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int i = 0; i <= NUM_ENTRIES; i++) begin
        requester = fill_requester(round, b, i);
        line      = fill_line(round, b, i);
        if (fill_kind(round, i) == 0) begin
          void'(env.send((requester + 3) % 16, OP_ACQUIRE, line, 0));
          void'(env.send((requester + 5) % 16, OP_ACQUIRE, line, 0));
        end
      end
    end
    wait_quiet("every table setup");
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int i = 0; i <= NUM_ENTRIES; i++) begin
        requester = fill_requester(round, b, i);
        first     = (requester + 3) % 16;
        second    = (requester + 5) % 16;
        line      = fill_line(round, b, i);
        if (fill_kind(round, i) == 0) begin
          split = {$urandom, $urandom};
          for (int k = 0; k < 64; k++) env.write_byte(split[k] ? first : second, line, k, 8'($urandom));
        end
        void'(env.send(first, OP_RELEASE, line, 0));
      end
    end
    wait_quiet("every table setup");
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int i = 0; i <= NUM_ENTRIES; i++) begin
        if (fill_kind(round, i) == 1) void'(env.send(fill_requester(round, b, i), OP_ACQUIRE, fill_line(round, b, i), 0));
      end
    end
    wait_quiet("every table setup");
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int i = 0; i <= NUM_ENTRIES; i++) begin
        requester = fill_requester(round, b, i);
        first     = (requester + 3) % 16;
        second    = (requester + 5) % 16;
        line      = fill_line(round, b, i);
        if (fill_kind(round, i) == 0) void'(env.send(second, OP_RELEASE, line, 0));
        else void'(env.send(first, OP_RELEASE, line, env.seen_of(first, line)));
      end
    end
    wait_quiet("every table setup");
    for (int b = 0; b < NUM_BANKS; b++) begin
      for (int i = 0; i <= NUM_ENTRIES; i++) begin
        if (fill_kind(round, i) == 2) void'(env.send(fill_requester(round, b, i), OP_ACQUIRE, fill_line(round, b, i), 0));
      end
    end
    wait_quiet("every table setup");

    // Fill every table while all answers are held
    start_case($sformatf("inflight_every_table_%0d", round));
    env.hold_recall_done  = 1;
    env.hold_pull_answers = 1;
    env.resend_retry      = 0;
    for (int i = 0; i < NUM_ENTRIES; i++) begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        requester = fill_requester(round, b, i);
        line      = fill_line(round, b, i);
        kind      = fill_kind(round, i);
        if (kind == 0) void'(env.send(requester, OP_READ, line, 0));
        else void'(env.send(requester, OP_RELEASE, line, env.seen_of(requester, line)));
      end
    end
    wait_resolved();
    cycles(40);

    // A release that needs an entry, and an acquire of a held region
    retries = env.retry_total;
    for (int b = 0; b < NUM_BANKS; b++) begin
      requester = fill_requester(round, b, NUM_ENTRIES);
      line      = fill_line(round, b, NUM_ENTRIES);
      void'(env.send(requester, OP_RELEASE, line, env.seen_of(requester, line)));
      requester = fill_requester(round, b, 19) ^ 1;
      line      = fill_line(round, b, 19);
      void'(env.send(requester, OP_ACQUIRE, line, env.seen_of(requester, line)));
    end
    wait_resolved();
    if (env.retry_total != retries + 2 * NUM_BANKS) begin
      check_log::fail($sformatf("%0d RETRY with every table full, expected %0d", env.retry_total - retries,
                                2 * NUM_BANKS));
    end

    // Merges of one slot at a time in every bank, their beats in random
    // order. A merged region stays held until beat 1 of its reply is accepted,
    // also once the reply has started.
    env.interleave_answers = 1;
    env.swap_beats         = 1;
    env.answer_delay_max   = 3;
    for (int i = 0; i < NUM_ENTRIES; i++) begin
      if (fill_kind(round, i) != 0) continue;
      reply_hold = 1;
      for (int b = 0; b < NUM_BANKS; b++) begin
        merges[b] = fill_entry(fill_line(round, b, i));
        if (merges[b] != null) env.answer_open[8'(merges[b].number) | 8'(b << 5)] = 1;
      end
      cycles(40);
      retries = env.retry_total;
      for (int b = 0; b < NUM_BANKS; b++) begin
        requester = fill_requester(round, b, i) ^ 1;
        line      = fill_line(round, b, i);
        void'(env.send(requester, OP_ACQUIRE, line, env.seen_of(requester, line)));
      end
      wait_resolved();
      if (env.retry_total != retries + NUM_BANKS) begin
        check_log::fail($sformatf("%0d RETRY for regions whose merged replies are held, expected %0d",
                                  env.retry_total - retries, NUM_BANKS));
      end
      reply_hold = 0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (merges[b] != null) begin
          for (int n = 0; n < 400 && !merges[b].released; n++) @(core_step);
          if (!merges[b].released) check_log::fail($sformatf("merge of bank %0d not finished", b));
        end
      end
      env.answer_open = '{default: 0};
    end

    // Recalls answered in random order
    env.interleave_answers = 1;
    env.answer_delay_max   = 6;
    env.hold_recall_done   = 0;
    env.hold_pull_answers  = 0;
    end_case();
    env.interleave_answers = 0;
    env.swap_beats         = 0;
    env.answer_delay_max   = 0;
    env.resend_retry       = 1;
    for (int b = 0; b < NUM_BANKS; b++) begin
      requester = fill_requester(round, b, NUM_ENTRIES);
      line      = fill_line(round, b, NUM_ENTRIES);
      void'(env.send(requester, OP_RELEASE, line, env.seen_of(requester, line)));
    end
    end_case();
  endtask

  // =================================================================
  // Every merge line of bank 0 used again
  // =================================================================

  // Each pass fills all 24 entries of bank 0 with merges, so that every merge
  // line is used once per pass. The first pass supplies bytes in both halves
  // of each line, the second only in beat 1 and the third only in beat 0. A
  // half that no owner wrote in this merge must be sent with an empty mask,
  // whatever the line held before.
  localparam int REUSE_PASSES = 3;
  localparam int REUSE_FIRST  = 3;
  localparam int REUSE_SECOND = 6;

  function automatic logic [37:0] reuse_line(int pass, int slot);
    return make_line(0, 8'hE0 + slot, 24'h8A00 + pass, (slot * 5 + pass) % 64);
  endfunction

  function automatic int reuse_reader(int slot);
    return (slot % 2 == 0) ? 8 : 11;
  endfunction

  task automatic merge_line_reuse(int pass);
    entry_record held [NUM_ENTRIES];
    logic [63:0] split;
    logic [37:0] line;
    int          first_byte;
    int          last_byte;
    int          number;
    start_case($sformatf("merge_line_reuse_setup_%0d", pass));
    for (int i = 0; i < NUM_ENTRIES; i++) begin
      void'(env.send(REUSE_FIRST, OP_ACQUIRE, reuse_line(pass, i), 0));
      void'(env.send(REUSE_SECOND, OP_ACQUIRE, reuse_line(pass, i), 0));
    end
    wait_quiet("merge line reuse setup");
    first_byte = (pass == 1) ? 32 : 0;
    last_byte  = (pass == 2) ? 31 : 63;
    for (int i = 0; i < NUM_ENTRIES; i++) begin
      line  = reuse_line(pass, i);
      split = {$urandom, $urandom};
      for (int k = first_byte; k <= last_byte; k++) begin
        env.write_byte(split[k] ? REUSE_FIRST : REUSE_SECOND, line, k, 8'($urandom));
      end
      void'(env.send(REUSE_FIRST, OP_RELEASE, line, 0));
      void'(env.send(REUSE_SECOND, OP_RELEASE, line, 0));
    end
    wait_quiet("merge line reuse setup");

    // Every read takes an entry while the owners' answers are held
    start_case($sformatf("merge_line_reuse_%0d", pass));
    env.hold_pull_answers = 1;
    for (int i = 0; i < NUM_ENTRIES; i++) void'(env.send(reuse_reader(i), OP_READ, reuse_line(pass, i), 0));
    wait_resolved();
    cycles(20);
    held = '{default: null};
    for (int i = 0; i < NUM_ENTRIES; i++) begin
      line = reuse_line(pass, i);
      foreach (env.model.entries[k]) begin
        if (env.model.entries[k].kind == K_MERGE && env.model.entries[k].bank == 0 &&
            env.model.entries[k].origin.msg.line == line && !env.model.entries[k].released) begin
          number = env.model.entries[k].number;
          if (number >= 0 && number < NUM_ENTRIES) held[number] = env.model.entries[k];
        end
      end
    end
    for (int n = 0; n < NUM_ENTRIES; n++) begin
      if (held[n] == null) check_log::fail($sformatf("merge line reuse pass %0d: entry %0d of bank 0 holds no merge", pass, n));
    end
    if (pass == 0) reply_done_per_entry(held);
    env.hold_pull_answers = 0;
    env.answer_open       = '{default: 0};
    end_case();
  endtask

  // A merge entry is freed only by the reply done that names it (design
  // specification, section 3.5). Entries n and n + 16 differ only in bit 4 of
  // the tag. The reply of entry n is taken at the port while the reply of
  // entry n + 16 has started behind it, and the region of entry n + 16 must
  // still be answered RETRY.
  task automatic reply_done_per_entry(entry_record held [NUM_ENTRIES]);
    entry_record pair [2];
    entry_record waiting;
    int          beats;
    int          retries;
    int          requester;
    int          waited;
    env.resend_retry = 0;
    reply_hold       = 1;
    for (int n = 0; n < NUM_ENTRIES - 16; n++) begin
      pair[0] = held[n];
      pair[1] = held[n + 16];
      if (pair[0] == null || pair[1] == null) continue;
      env.answer_open[8'(n)] = 1;
      cycles(30);
      env.answer_open[8'(n + 16)] = 1;
      cycles(40);

      // Let exactly one line through the reply port
      beats      = env.reply_total;
      reply_hold = 0;
      for (waited = 0; waited < 200 && env.reply_total < beats + 2; waited++) @(core_step);
      reply_hold = 1;
      if (env.reply_total != beats + 2) begin
        check_log::fail($sformatf("entries %0d and %0d: %0d reply beats with the port open, expected 2", n, n + 16,
                                  env.reply_total - beats));
      end
      waiting = pair[0].released ? pair[1] : pair[0];
      if (pair[0].released == pair[1].released) begin
        check_log::fail($sformatf("entries %0d and %0d: one merged reply expected at the port, %0d finished", n,
                                  n + 16, int'(pair[0].released) + int'(pair[1].released)));
      end
      cycles(20);
      retries   = env.retry_total;
      requester = (int'(waiting.origin.msg.src) + 4) % 16;
      request(requester, OP_ACQUIRE, waiting.origin.msg.line);
      wait_answered(requester);
      if (env.retry_total != retries + 1) begin
        check_log::fail($sformatf("entry %0d: acquire of its region performed after the reply done of entry %0d, RETRY expected",
                                  waiting.number, pair[0].released ? pair[0].number : pair[1].number));
      end
      reply_hold = 0;
      for (waited = 0; waited < 400 && !waiting.released; waited++) @(core_step);
      if (!waiting.released) check_log::fail($sformatf("merge of entry %0d not finished", waiting.number));
      reply_hold = 1;
    end
    reply_hold       = 0;
    env.resend_retry = 1;
  endtask

  // =================================================================
  // Back-pressure and response arbitration
  // =================================================================

  // Both response ports held while one bank gets far more requests than it
  // and the hub can hold, so every credit of that bank is used
  task automatic flood_each_bank();
    start_case("flood_each_bank");
    for (int b = 0; b < NUM_BANKS; b++) begin
      rsp_hold = '{1, 1};
      for (int n = 0; n < 40; n++) begin
        void'(env.send(n % 16, OP_ACQUIRE, make_line(b, 8'h40 + n, 24'h8600 + b, n % 64), 0));
      end
      cycles(150);
      rsp_hold = '{0, 0};
      wait_quiet("flood of one bank");
    end
    end_case();
  endtask

  // With both response ports held, every bank fills its queues for both
  // ports. Once the ports open, each takes the banks in turn (interface
  // specification, section 5), so while every bank still has messages to
  // send, consecutive messages come from consecutive banks.
  localparam int ROTATION_REQUESTS = 10;

  task automatic response_rotation();
    int remaining [NUM_BANKS];
    int bank;
    int previous;
    int checked;
    bit saturated;
    start_case("response_rotation");
    rsp_hold = '{1, 1};
    for (int n = 0; n < ROTATION_REQUESTS * NUM_BANKS; n++) begin
      for (int lane = 0; lane < 2; lane++) begin
        void'(env.send(2 * (n % 8) + lane, OP_ACQUIRE, make_line(n % 8, 8'h48 + n / 8, 24'h8700 + lane, 0), 0));
      end
    end
    cycles(250);
    port_banks[0].delete();
    port_banks[1].delete();
    record_banks = 1;
    rsp_hold     = '{0, 0};
    wait_quiet("response rotation");
    record_banks = 0;
    for (int port = 0; port < 2; port++) begin
      for (int b = 0; b < NUM_BANKS; b++) remaining[b] = ROTATION_REQUESTS;
      checked  = 0;
      previous = -1;
      foreach (port_banks[port][k]) begin
        bank      = port_banks[port][k];
        saturated = 1;
        for (int b = 0; b < NUM_BANKS; b++) begin
          if (remaining[b] < 3) saturated = 0;
        end
        if (saturated && previous >= 0) begin
          checked++;
          if (bank != (previous + 1) % NUM_BANKS) begin
            check_log::fail($sformatf("response port %0d: message %0d from bank %0d after bank %0d while every bank waits",
                                      port, k, bank, previous));
          end
        end
        remaining[bank]--;
        previous = bank;
      end
      $display("response rotation: port %0d, %0d messages, %0d checked", port, port_banks[port].size(), checked);
      if (checked < 4 * NUM_BANKS) begin
        check_log::fail($sformatf("response port %0d: only %0d messages in turn checked", port, checked));
      end
    end
  endtask

  // =================================================================
  // Registers, error responses and ECC
  // =================================================================

  function automatic logic [31:0] inject_word(int bank, int bit_a, int bit_b, bit double_error);
    logic [31:0] word;
    word        = '0;
    word[2:0]   = bank[2:0];
    word[13:8]  = bit_a[5:0];
    word[21:16] = bit_b[5:0];
    word[24]    = double_error;
    return word;
  endfunction

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [2:0] size,
                              input string what);
    logic [31:0] value;
    bit          error;
    bit          aborted;
    ahb_access(write, address, 32'h0000_0105, size, value, error, aborted);
    if (!error) check_log::fail($sformatf("%s: %s of %h size %0d was not answered ERROR", what,
                                          write ? "write" : "read", address, size));
  endtask

  // Transfers back to back: each address phase overlaps the previous data phase
  task automatic ahb_pipeline(input bit writes [$], input logic [11:0] addresses [$],
                              input logic [31:0] values [$], output logic [31:0] results [$]);
    int count;
    count = writes.size();
    results.delete();
    @(negedge fabric_clk);
    while (ahb_hreadyout !== 1'b1) @(negedge fabric_clk);
    ahb_hsel   = 1;
    ahb_htrans = 2'b10;
    ahb_haddr  = addresses[0];
    ahb_hwrite = writes[0];
    ahb_hsize  = 3'd2;
    for (int i = 0; i < count; i++) begin
      @(negedge fabric_clk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        check_log::fail($sformatf("back-to-back transfer %0d to %h: not a zero-wait OKAY", i, addresses[i]));
      end
      results.push_back(ahb_hrdata);
      ahb_hwdata = values[i];
      if (i + 1 < count) begin
        ahb_haddr  = addresses[i + 1];
        ahb_hwrite = writes[i + 1];
      end else begin
        ahb_idle();
      end
    end
    @(negedge fabric_clk);
  endtask

  // One corrected error in the named bank: injection, a write of a new region and one read of its set
  task automatic ecc_single_error(int bank, int tag, int bit_a);
    logic [37:0] line;
    line = region_line(bank, 8'h90 + tag % 64, 24'h9000 + tag);
    reg_write(ADDR_ECC_INJECT, inject_word(bank, bit_a, (bit_a + 9) % 64, 0));
    snapshot_settle();
    request_wait(2, OP_RELEASE, line);
    request_wait(4, OP_ACQUIRE, line);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] count_before;
    logic [31:0] unused;
    int          accepted_injections;
    bit          error;
    bit          aborted;
    bit          writes [$];
    logic [11:0] addresses [$];
    logic [31:0] values [$];
    logic [31:0] results [$];
    logic [37:0] line;
    longint      accept_tick;
    real         accepted_at;
    real         stale_until;

    start_case("register_reset_values");
    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(ADDR_PLL_DIV, PLL_DIV_RESET, "PLL_DIV reset");
    reg_expect(ADDR_STATUS, 32'h3, "STATUS with lock and core ready");
    reg_expect(ADDR_ECC_CORRECTED, 0, "ECC_CORRECTED reset");
    reg_expect(ADDR_ECC_FATAL, 0, "ECC_FATAL reset");
    check_counters("after power on");

    start_case("register_pll_div_write");
    reg_write(ADDR_PLL_DIV, 32'h0000_0108);
    reg_expect(ADDR_PLL_DIV, 32'h0000_0108, "PLL_DIV written");
    reg_write(ADDR_PLL_DIV, 32'h0000_037F);
    reg_expect(ADDR_PLL_DIV, 32'h0000_037F, "PLL_DIV written");
    reg_write(ADDR_PLL_DIV, PLL_DIV_RESET);
    reg_expect(ADDR_PLL_DIV, PLL_DIV_RESET, "PLL_DIV restored");

    start_case("register_read_only_writes");
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'h0);
    reg_write(ADDR_REQ_COUNT, 32'h1234_5678);
    reg_write(ADDR_ECC_CORRECTED, 32'h55);
    reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
    reg_expect(ADDR_STATUS, 32'h3, "STATUS after a write");
    reg_expect(ADDR_ECC_CORRECTED, 0, "ECC_CORRECTED after a write");
    check_counters("after writes to counters");

    start_case("register_error_responses");
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      expect_error(1, ADDR_PLL_DIV, size[2:0], "size");
      expect_error(0, ADDR_PLL_DIV, size[2:0], "size");
    end
    expect_error(1, 12'h005, 3'd2, "unaligned");
    expect_error(0, 12'h006, 3'd2, "unaligned");
    expect_error(1, 12'h007, 3'd2, "unaligned");
    expect_error(1, 12'h01C, 3'd2, "unmapped");
    expect_error(0, 12'h01C, 3'd2, "unmapped");
    expect_error(0, 12'h034, 3'd2, "unmapped");
    expect_error(1, 12'h040, 3'd2, "unmapped");
    expect_error(0, 12'h800, 3'd2, "unmapped");
    expect_error(0, 12'hFFC, 3'd2, "unmapped");
    reg_expect(ADDR_PLL_DIV, PLL_DIV_RESET, "PLL_DIV after refused writes");

    start_case("register_idle_busy_and_unselected");
    ahb_access(1, ADDR_PLL_DIV, 32'h0000_0110, 3'd2, unused, error, aborted, 2'b00, 1);
    if (error) check_log::fail("IDLE transfer answered ERROR");
    ahb_access(1, ADDR_PLL_DIV, 32'h0000_0111, 3'd2, unused, error, aborted, 2'b01, 1);
    if (error) check_log::fail("BUSY transfer answered ERROR");
    ahb_access(1, ADDR_PLL_DIV, 32'h0000_0112, 3'd2, unused, error, aborted, 2'b10, 0);
    ahb_access(1, 12'h01C, 32'h0000_0112, 3'd2, unused, error, aborted, 2'b10, 0);
    if (error) check_log::fail("unselected transfer answered ERROR");
    reg_expect(ADDR_PLL_DIV, PLL_DIV_RESET, "PLL_DIV after IDLE, BUSY and unselected writes");
    ahb_access(1, ADDR_PLL_DIV, 32'h0000_0113, 3'd2, unused, error, aborted, 2'b11, 1);
    reg_expect(ADDR_PLL_DIV, 32'h0000_0113, "PLL_DIV after a SEQ write");

    start_case("register_back_to_back");
    writes    = '{1, 0, 0, 1, 0, 0};
    addresses = '{ADDR_PLL_DIV, ADDR_PLL_DIV, ADDR_ID, ADDR_PLL_DIV, ADDR_PLL_DIV, ADDR_STATUS};
    values    = '{32'h0000_020A, 0, 0, PLL_DIV_RESET, 0, 0};
    ahb_pipeline(writes, addresses, values, results);
    if (results.size() != 6) check_log::fail("back-to-back transfers incomplete");
    else begin
      check_log::expect_equal("PLL_DIV read right after its write", results[1], 32'h0000_020A);
      check_log::expect_equal("ID read back to back", results[2], ID_VALUE);
      check_log::expect_equal("PLL_DIV read right after its write", results[4], PLL_DIV_RESET);
      check_log::expect_equal("STATUS read back to back", results[5], 32'h3);
    end

    start_case("ecc_single_error_counted");
    ecc_single_error(3, 1, 5);
    snapshot_settle();
    reg_expect(ADDR_ECC_CORRECTED, 1, "one injected single error");
    reg_expect(ADDR_ECC_FATAL, 0, "one injected single error");

    start_case("ecc_injection_names_its_bank");
    reg_write(ADDR_ECC_INJECT, inject_word(1, 12, 30, 0));
    snapshot_settle();
    request_wait(2, OP_RELEASE, region_line(0, 8'hA0, 24'h9100));
    request_wait(4, OP_ACQUIRE, region_line(0, 8'hA0, 24'h9100));
    snapshot_settle();
    reg_expect(ADDR_ECC_CORRECTED, 1, "injection for bank 1 before a write in bank 1");
    request_wait(2, OP_RELEASE, region_line(1, 8'hA1, 24'h9101));
    request_wait(4, OP_ACQUIRE, region_line(1, 8'hA1, 24'h9101));
    snapshot_settle();
    reg_expect(ADDR_ECC_CORRECTED, 2, "injection for bank 1 after a write in bank 1");

    start_case("ecc_one_injection_per_write");
    request_wait(2, OP_RELEASE, region_line(1, 8'hA2, 24'h9102));
    request_wait(4, OP_ACQUIRE, region_line(1, 8'hA2, 24'h9102));
    snapshot_settle();
    reg_expect(ADDR_ECC_CORRECTED, 2, "second write after one injection");

    // Six injections for six banks, one write each, on consecutive cycles
    start_case("ecc_injections_back_to_back");
    reg_read(ADDR_ECC_CORRECTED, count_before);
    accepted_injections = 0;
    for (int n = 0; n < 6; n++) begin
      ahb_access(1, ADDR_ECC_INJECT, inject_word((n + 2) % 8, n + 3, 0, 0), 3'd2, value, error, aborted);
      if (n == 0 && error) check_log::fail("first injection answered ERROR");
      if (n == 1 && !error) check_log::fail("injection written while the previous one crosses was not answered ERROR");
      if (!error) accepted_injections++;
    end
    snapshot_settle();
    for (int n = 0; n < 6; n++) begin
      request_wait(2, OP_RELEASE, region_line((n + 2) % 8, 8'hA4 + n, 24'h9104));
      request_wait(4, OP_ACQUIRE, region_line((n + 2) % 8, 8'hA4 + n, 24'h9104));
    end
    snapshot_settle();
    reg_expect(ADDR_ECC_CORRECTED, count_before + accepted_injections, "injections written back to back, ERROR ones dropped");

    start_case("ecc_clear");
    reg_read(ADDR_ECC_CORRECTED, count_before);
    reg_write(ADDR_ECC_CLEAR, 32'h0000_0000);
    snapshot_settle();
    reg_expect(ADDR_ECC_CORRECTED, count_before, "ECC_CLEAR with bit 0 low");
    reg_read(ADDR_ECC_CLEAR, value);
    reg_read(ADDR_ECC_INJECT, value);
    reg_write(ADDR_ECC_CLEAR, 32'h0000_0001);
    snapshot_settle();
    reg_expect(ADDR_ECC_CORRECTED, 0, "ECC_CLEAR");

    start_case("ecc_double_error_is_fatal");
    line = region_line(5, 8'hA3, 24'h9103);
    reg_write(ADDR_ECC_INJECT, inject_word(5, 7, 40, 1));
    snapshot_settle();
    request_wait(2, OP_RELEASE, line);
    env.model.remove_region(region_of(line));
    request_wait(4, OP_ACQUIRE, line);
    snapshot_settle();
    reg_expect(ADDR_ECC_FATAL, 1, "one injected double error");
    reg_expect(ADDR_ECC_CORRECTED, 0, "one injected double error");
    reg_write(ADDR_ECC_CLEAR, 32'h0000_0001);
    snapshot_settle();
    reg_expect(ADDR_ECC_FATAL, 0, "ECC_CLEAR of the fatal count");

    start_case("ecc_core_reset_after_fatal");
    core_reset_pulse();
    wait_core_ready("reset after a fatal error");
    snapshot_settle();
    reg_expect(ADDR_STATUS, 32'h3, "STATUS after the core reset");
    check_counters("after the core reset");
    request_wait(4, OP_ACQUIRE, line);

    start_case("snapshot_age");
    for (int n = 0; n < 6; n++) begin
      repeat ($urandom % 50) @(posedge fabric_clk);
      snapshot_settle();
      count_before      = 32'(env.request_total);
      accepted_at = 0;
      stale_until = 0;
      fork
        begin
          request(2 * ($urandom % 8), OP_ACQUIRE, region_line($urandom % 8, 8'hB0, 24'h9200));
          while (env.request_total == int'(count_before)) @(core_step);
          accepted_at = $realtime;
        end
        begin
          for (int k = 0; k < 200; k++) begin
            reg_read(ADDR_REQ_COUNT, value);
            if (value == count_before + 1) break;
            if (value != count_before) check_log::fail($sformatf("REQ_COUNT reads %0d between %0d and %0d", value, count_before,
                                                          count_before + 1));
            stale_until = $realtime;
          end
        end
      join
      if (accepted_at > 0 && stale_until - accepted_at > (SNAPSHOT_AGE + 3) * fabric_period_ns) begin
        check_log::fail($sformatf("REQ_COUNT still old %0.1f ns after the request", stale_until - accepted_at));
      end
    end
    wait_quiet("snapshot age");
    check_counters("snapshot age");

    start_case("event_counters_with_merges_and_retries");
    line = region_line(7, 8'hB1, 24'h9300);
    make_owners(line, 2, 5, 1, 50);
    for (int n = 0; n < 8; n++) begin
      request(8 + 2 * (n % 4), OP_READ, line);
    end
    end_case();
    check_counters("merges and retries");
  endtask

  // =================================================================
  // Single-bit errors at every position of every way of every bank
  // =================================================================

  function automatic logic [37:0] sweep_line(int bank, int way);
    return make_line(bank, 8'hF0, 24'hC000 + way, 0);
  endfunction

  function automatic int sweep_owner(int bank, int way);
    return 2 * way + bank % 2;
  endfunction

  // The owner's release writes the injected word, a second L2 of its lane
  // reads it back, and the owner's next release writes it clean again. Each
  // of the two lookups after the injected write counts one corrected error.
  task automatic sweep_probe(int bank, int way, ref int probe_txn [NUM_BANKS]);
    int          owner;
    logic [37:0] line;
    owner = sweep_owner(bank, way);
    line  = sweep_line(bank, way);
    void'(env.send(owner, OP_RELEASE, line, env.seen_of(owner, line)));
    void'(env.send(owner + 8, OP_ACQUIRE, line, env.seen_of(owner + 8, line)));
    probe_txn[bank] = env.send(owner, OP_RELEASE, line, env.seen_of(owner, line));
  endtask

  task automatic test_ecc_sweep();
    logic [31:0] unused;
    bit          error;
    bit          aborted;
    int          probe_txn [NUM_BANKS];
    int          probe_owner [NUM_BANKS];
    int          probes;
    int          last_bank;
    int          last_way;
    int          refused;

    start_case("ecc_sweep_setup");
    for (int b = 0; b < NUM_BANKS; b++) begin
      probe_txn[b]   = -1;
      probe_owner[b] = 0;
      for (int w = 0; w < 4; w++) void'(env.send(sweep_owner(b, w), OP_RELEASE, sweep_line(b, w), 0));
    end
    wait_quiet("sweep setup");

    // Injections rotate over the banks. Once a write to ECC_INJECT is taken
    // without ERROR, the one before it has been acknowledged by the core and
    // is in effect in its bank (interface specification, section 6), so that
    // bank's probe can start.
    start_case("ecc_every_position_way_and_bank");
    probes    = 0;
    refused   = 0;
    last_bank = -1;
    last_way  = 0;
    for (int position = 0; position < 64; position++) begin
      for (int way = 0; way < 4; way++) begin
        for (int b = 0; b < NUM_BANKS; b++) begin
          while (probe_txn[b] >= 0 && env.txn_busy.exists(probe_owner[b] * 256 + probe_txn[b])) @(core_step);
          do begin
            ahb_access(1, ADDR_ECC_INJECT, inject_word(b, position, 0, 0), 3'd2, unused, error, aborted);
            if (error) refused++;
          end while (error);
          if (last_bank >= 0) begin
            sweep_probe(last_bank, last_way, probe_txn);
            probe_owner[last_bank] = sweep_owner(last_bank, last_way);
            probes++;
          end
          last_bank = b;
          last_way  = way;
        end
      end
    end
    snapshot_settle();
    sweep_probe(last_bank, last_way, probe_txn);
    probes++;
    wait_quiet("sweep");
    snapshot_settle();
    $display("ecc sweep: %0d probes, %0d injection writes refused", probes, refused);
    reg_expect(ADDR_ECC_CORRECTED, 32'(2 * probes), "two corrected lookups for every injected word");
    reg_expect(ADDR_ECC_FATAL, 0, "single-bit injections");
  endtask

  // =================================================================
  // Owner recall by a releaser that already owns the region
  // =================================================================

  // L2 A writes X = 1 and releases, B releases concurrently, E acquires
  // after A's release, and A releases again. A keeps X = 1 dirty through
  // its own owner recall of B, so E's empty release must recall A, and D's
  // read after E writes X = 2 must return 2.
  localparam int RECALL_A = 4;
  localparam int RECALL_B = 7;
  localparam int RECALL_E = 2;
  localparam int RECALL_D = 9;
  localparam int BYTE_X   = 10;
  localparam int BYTE_Y   = 40;

  function automatic void expect_case_message(int dest, int code, int l2, int txn, logic [37:0] line,
                                              int version, logic [15:0] owners, bit flag_a, bit flag_b);
    case_expect_t e;
    e.msg         = '0;
    e.msg.dest    = dest[3:0];
    e.msg.code    = code[3:0];
    e.msg.req     = l2[3:0];
    e.msg.txn     = txn[7:0];
    e.msg.line    = line;
    e.msg.version = version[11:0];
    e.msg.owners  = owners;
    e.msg.flag_a  = flag_a;
    e.msg.flag_b  = flag_b;
    e.victim      = 0;
    case_expects.push_back(e);
  endfunction

  // The seen of each step is the one that the L2 rules give
  function automatic int case_request(int l2, int op, logic [37:0] line, int seen);
    request_t r;
    int       txn;
    if (seen != env.seen_of(l2, line)) begin
      check_log::fail($sformatf("L2 %0d holds version %0d, the case sends seen %0d", l2, env.seen_of(l2, line), seen));
    end
    txn    = env.free_txn(l2);
    r      = '0;
    r.src  = l2[3:0];
    r.op   = op[1:0];
    r.line = line;
    r.seen = seen[11:0];
    r.txn  = txn[7:0];
    case_requests.push_back(r);
    return txn;
  endfunction

  // Each step waits for its transactions, not for the scoreboard, so that a
  // wrong outcome still reaches the read at the end
  task automatic run_recall_step();
    int waited;
    step_log.delete();
    step_replies.delete();
    record_step = 1;
    foreach (case_requests[i]) begin
      void'(env.send(int'(case_requests[i].src), int'(case_requests[i].op), case_requests[i].line,
                     int'(case_requests[i].seen), int'(case_requests[i].txn)));
    end
    for (waited = 0; waited < 4000; waited++) begin
      @(core_step);
      if (env.busy_total() == 0 && env.answer_queue.size() == 0 && env.lane_queue[0].size() == 0 &&
          env.lane_queue[1].size() == 0 && !env.offer_valid[0] && !env.offer_valid[1] &&
          core_tick - last_activity > 12) break;
    end
    if (waited == 4000) check_log::fail($sformatf("%0d transactions still open after 4000 cycles", env.busy_total()));
    record_step = 0;
    compare_case_step();
    case_requests.delete();
    case_expects.delete();
    case_replies.delete();
  endtask

  task automatic test_recall_count();
    logic [37:0] line;
    logic [15:0] owner_a;
    logic [15:0] owner_b;
    logic [15:0] owner_e;
    logic [7:0]  value_y;
    logic [7:0]  value;
    longint      key;
    int          txn;
    line    = region_line(5, 8'h33, 24'hD100);
    owner_a = 16'd1 << RECALL_A;
    owner_b = 16'd1 << RECALL_B;
    owner_e = 16'd1 << RECALL_E;
    value_y = 8'h5C;
    start_case("recall_count");

    // 1. Both writers acquire a region not in the directory
    txn = case_request(RECALL_A, OP_ACQUIRE, line, 0);
    expect_case_message(RECALL_A, ACQ_STALE, RECALL_A, txn, line, 0, '0, 1, 0);
    run_recall_step();
    txn = case_request(RECALL_B, OP_ACQUIRE, line, 0);
    expect_case_message(RECALL_B, ACQ_STALE, RECALL_B, txn, line, 0, '0, 1, 0);
    run_recall_step();

    // 2. A writes X = 1 and allocates version 1
    env.write_byte(RECALL_A, line, BYTE_X, 8'h01);
    txn = case_request(RECALL_A, OP_RELEASE, line, 0);
    expect_case_message(RECALL_A, REL_ACK, RECALL_A, txn, line, 1, owner_a, 1, 0);
    run_recall_step();

    // 3. B writes Y and releases concurrently
    env.write_byte(RECALL_B, line, BYTE_Y, value_y);
    txn = case_request(RECALL_B, OP_RELEASE, line, 0);
    expect_case_message(RECALL_B, REL_ACK, RECALL_B, txn, line, 2, owner_a | owner_b, 0, 0);
    run_recall_step();

    // 4. E adopts version 2, after A's release of X = 1
    txn = case_request(RECALL_E, OP_ACQUIRE, line, 0);
    expect_case_message(RECALL_E, ACQ_STALE, RECALL_E, txn, line, 2, owner_a | owner_b, 0, 0);
    run_recall_step();

    // 5. A releases with seen 1 > V - C = 0: B is recalled, A stays owner, C goes on to 3
    txn = case_request(RECALL_A, OP_RELEASE, line, 1);
    expect_case_message(RECALL_B, RECALL, 0, 0, line, 0, '0, 0, 0);
    expect_case_message(RECALL_A, REL_ACK, RECALL_A, txn, line, 3, owner_a, 0, 1);
    run_recall_step();

    // 6. E's empty release with seen 2 > V - C = 0 recalls A, which writes back X = 1
    txn = case_request(RECALL_E, OP_RELEASE, line, 2);
    expect_case_message(RECALL_A, RECALL, 0, 0, line, 0, '0, 0, 0);
    expect_case_message(RECALL_E, REL_ACK, RECALL_E, txn, line, 4, owner_e, 0, 1);
    run_recall_step();

    // 7. E writes X = 2 and releases as the sole owner
    env.write_byte(RECALL_E, line, BYTE_X, 8'h02);
    txn = case_request(RECALL_E, OP_RELEASE, line, 2);
    expect_case_message(RECALL_E, REL_ACK, RECALL_E, txn, line, 5, owner_e, 0, 0);
    run_recall_step();

    // 8. D acquires and reads: forwarded from E alone
    txn = case_request(RECALL_D, OP_ACQUIRE, line, 0);
    expect_case_message(RECALL_D, ACQ_STALE, RECALL_D, txn, line, 5, owner_e, 0, 0);
    run_recall_step();
    txn = case_request(RECALL_D, OP_READ, line, 5);
    expect_case_message(RECALL_E, FORWARD, RECALL_D, txn, line, 0, '0, 0, 0);
    run_recall_step();

    key = longint'(line) * 16 + RECALL_D;
    if (!env.read_data.exists(key)) begin
      check_log::fail($sformatf("L2 %0d has no read result for line %h", RECALL_D, line));
    end else begin
      value = env.read_data[key][BYTE_X*8 +: 8];
      $display("recall count: L2 %0d reads X = %0d and Y = %h", RECALL_D, value, env.read_data[key][BYTE_Y*8 +: 8]);
      if (value != 8'h02) begin
        check_log::fail($sformatf("L2 %0d read X (byte %0d of line %h) as %0d, expected 2, written after X = 1",
                                  RECALL_D, BYTE_X, line, value));
      end
      if (env.read_data[key][BYTE_Y*8 +: 8] != value_y) begin
        check_log::fail($sformatf("L2 %0d read Y (byte %0d) as %h, expected %h", RECALL_D, BYTE_Y,
                                  env.read_data[key][BYTE_Y*8 +: 8], value_y));
      end
    end
    env.model.report_open(check_log::case_name);
  endtask

  // =================================================================
  // Both lanes against the last credit of one bank
  // =================================================================

  // Port 0's eight L2s keep two acquires each outstanding in one bank, which
  // answers at most two messages in three cycles on response port 0, so its
  // request queue stays full. A request of port 1 for that bank is sent at
  // the latest at the bank's second returned credit, then waits behind at
  // most eight queued requests that drain at two in three cycles, and is
  // answered on the idle port 1 within 8 cycles: about 30 cycles in all.
  localparam int FLOOD_BANK   = 3;
  localparam int FLOOD_CYCLES = 1500;
  localparam int TURN_BOUND   = 64;
  localparam int FLAG_LIMIT   = 3000;
  localparam int SPIN_BOUND   = 200;

  bit          flood_on;
  logic [37:0] flag_line;

  localparam int TURN_PAIRS   = 8;
  localparam int HOLD_SLACK   = 10;

  function automatic logic [37:0] flood_line(int l2, int slot);
    return region_line(FLOOD_BANK, 8'h10 + 2 * l2 + slot, 24'hD200);
  endfunction

  // Each answer is followed at once by the same acquire. With spin set, the
  // first slot acquires the flag, and an L2 stops once it has seen the flag.
  task automatic flood_thread(bit spin, bit both_ports = 0);
    int          txn [NUM_L2][2];
    logic [37:0] line;
    foreach (txn[l2, slot]) txn[l2][slot] = -1;
    while (flood_on) begin
      for (int l2 = 0; l2 < NUM_L2; l2 += both_ports ? 1 : 2) begin
        for (int slot = 0; slot < 2; slot++) begin
          if (txn[l2][slot] >= 0 && env.txn_busy.exists(l2 * 256 + txn[l2][slot])) continue;
          if (spin && env.seen_of(l2, flag_line) != 0) continue;
          line              = (spin && slot == 0) ? flag_line : flood_line(l2, slot);
          txn[l2][slot] = env.send(l2, OP_ACQUIRE, line, env.seen_of(l2, line));
        end
      end
      @(core_step);
    end
  endtask

  function automatic logic [37:0] contest_line(int index);
    return region_line(FLOOD_BANK, 8'h80 + index, 24'hD800);
  endfunction

  function automatic bit port1_takes(int l2, int op, logic [37:0] line, int txn);
    request_t r;
    r = request_t'(req1_data);
    return req1_valid && req1_ready && int'(r.src) == l2 && int'(r.op) == op && r.line == line && int'(r.txn) == txn;
  endfunction

  task automatic test_lane_turns();
    logic [37:0] target;
    int          target_txn;
    longint      accepted_tick;
    longint      answered_tick;
    longint      seen_tick;
    int          accepted;
    int          stall;
    int          stall_max;
    int          flood_held;
    int          spinners;
    bit          sent;
    int          taken [2];
    int          pair_txn [2];
    int          lane_one_first;
    logic [37:0] pair_line;
    int          filled;
    int          contested;
    int          owner;
    int          sends;
    int          contest_txn [200];

    // After a core reset the turn of every bank is lane 0. Port 0 fills the
    // bank with releases of new regions, its responses held, until it stalls
    // with two releases waiting, and port 1 then releases the region of the
    // second. Port 0 wins the first contest and port 1 the second, so port
    // 1's release allocates. Port 1's acknowledgement is held until port
    // 0's has been taken, so the scoreboard sees them in the other order.
    start_case("lane_turns_first_contests");
    rsp_hold = '{1, 1};
    filled   = 0;
    sends    = 0;
    for (int n = 0; n < 200 && !(req0_valid && !req0_ready); n++) begin
      if (env.lane_queue[0].size() == 0 && !env.offer_valid[0]) begin
        contest_txn[sends] = env.send(2 * (sends % 8), OP_RELEASE, contest_line(sends), 0);
        sends++;
      end
      @(core_step);
      if (req0_valid && req0_ready) filled++;
    end
    contested  = filled - 1;
    owner      = 2 * (contested % 8);
    target_txn = env.send(1, OP_RELEASE, contest_line(contested), 0);
    cycles(8);
    rsp_hold[0] = 0;
    for (int n = 0; n < 2000 && env.txn_busy.exists(owner * 256 + contest_txn[contested]); n++) @(core_step);
    cycles(HOLD_SLACK);
    rsp_hold[1] = 0;
    wait_quiet("first contests");
    $display("lane turns: port 0 stalled after %0d releases, port 1's release of the region of the last one adopted version %0d, port 0's %0d",
             filled, env.seen_of(1, contest_line(contested)), env.seen_of(owner, contest_line(contested)));
    if (filled < 8) check_log::fail($sformatf("port 0 stalled after %0d releases, before the bank's credits were used", filled));
    if (env.seen_of(1, contest_line(contested)) != 1 || env.seen_of(owner, contest_line(contested)) != 0) begin
      check_log::fail($sformatf("second contest for bank %0d after the core reset won by port 0: its release of line %h was performed before port 1's",
                                FLOOD_BANK, contest_line(contested)));
    end
    end_case();

    // Port 1 sends to the other banks every cycle, with one acquire for the flooded bank
    start_case("lane_turns_flood");
    target     = region_line(FLOOD_BANK, 8'h40, 24'hD300);
    flood_on   = 1;
    fork
      flood_thread(0);
    join_none
    cycles(200);
    sent          = 0;
    target_txn    = -1;
    accepted_tick = -1;
    answered_tick = -1;
    accepted      = 0;
    stall         = 0;
    stall_max     = 0;
    flood_held    = 0;
    for (int n = 0; n < FLOOD_CYCLES; n++) begin
      if (env.lane_queue[1].size() < 2) begin
        if (!sent && n >= 100) begin
          target_txn = env.send(1, OP_ACQUIRE, target, 0);
          sent       = 1;
        end else begin
          void'(env.send(1 + 2 * (n % 8), OP_ACQUIRE,
                         region_line((FLOOD_BANK + 1 + n % 7) % NUM_BANKS, 8'h40 + n % 16, 24'hD300), 0));
        end
      end
      @(core_step);
      if (req1_valid && req1_ready) accepted++;
      if (req1_valid && !req1_ready) stall++;
      else stall = 0;
      if (stall > stall_max) stall_max = stall;
      if (req0_valid && !req0_ready) flood_held++;
      if (sent && accepted_tick < 0 && port1_takes(1, OP_ACQUIRE, target, target_txn)) accepted_tick = core_tick;
      if (accepted_tick >= 0 && answered_tick < 0 && !env.txn_busy.exists(256 + target_txn)) answered_tick = core_tick;
    end
    flood_on = 0;
    $display("lane turns: port 0 held in %0d of %0d cycles, port 1 took %0d requests, longest port 1 stall %0d, bank %0d request of port 1 answered after %0d cycles",
             flood_held, FLOOD_CYCLES, accepted, stall_max, FLOOD_BANK,
             (answered_tick >= 0) ? int'(answered_tick - accepted_tick) : -1);
    if (flood_held < FLOOD_CYCLES / 4) begin
      check_log::fail($sformatf("port 0 held back in only %0d of %0d cycles, so bank %0d was not flooded", flood_held,
                                FLOOD_CYCLES, FLOOD_BANK));
    end
    if (accepted_tick < 0) begin
      check_log::fail($sformatf("port 1 never took its request for bank %0d", FLOOD_BANK));
    end else if (answered_tick < 0 || answered_tick - accepted_tick > TURN_BOUND) begin
      check_log::fail($sformatf("port 1's ACQUIRE of bank %0d not answered within %0d cycles while port 0 floods it (%0s)",
                                FLOOD_BANK, TURN_BOUND, (answered_tick < 0) ? "still waiting" :
                                $sformatf("%0d cycles", answered_tick - accepted_tick)));
    end
    if (stall_max > TURN_BOUND) begin
      check_log::fail($sformatf("port 1 held req1_ready low for %0d cycles while port 0 floods bank %0d", stall_max,
                                FLOOD_BANK));
    end
    if (accepted < FLOOD_CYCLES / 2) begin
      check_log::fail($sformatf("port 1 took %0d requests in %0d cycles while port 0 floods bank %0d", accepted,
                                FLOOD_CYCLES, FLOOD_BANK));
    end
    end_case();

    // Port 0's L2s spin on a flag that only port 1's RELEASE sets
    start_case("lane_turns_flag_release");
    flag_line = region_line(FLOOD_BANK, 8'h50, 24'hD400);
    flood_on  = 1;
    fork
      flood_thread(1);
    join_none
    flood_held = 0;
    for (int n = 0; n < 200; n++) begin
      @(core_step);
      if (req0_valid && !req0_ready) flood_held++;
    end
    if (flood_held < 50) begin
      check_log::fail($sformatf("port 0 held back in only %0d of 200 cycles before the flag's RELEASE", flood_held));
    end
    target_txn    = env.send(1, OP_RELEASE, flag_line, 0);
    accepted_tick = -1;
    answered_tick = -1;
    seen_tick     = -1;
    for (int n = 0; n < FLAG_LIMIT && seen_tick < 0; n++) begin
      @(core_step);
      if (req0_valid && !req0_ready) flood_held++;
      if (accepted_tick < 0 && port1_takes(1, OP_RELEASE, flag_line, target_txn)) accepted_tick = core_tick;
      if (accepted_tick >= 0 && answered_tick < 0 && !env.txn_busy.exists(256 + target_txn)) answered_tick = core_tick;
      spinners = 0;
      for (int l2 = 0; l2 < NUM_L2; l2 += 2) begin
        if (env.seen_of(l2, flag_line) == 0) spinners++;
      end
      if (spinners == 0) seen_tick = core_tick;
    end
    flood_on = 0;
    $display("lane turns: flag RELEASE taken at cycle %0d, acknowledged at %0d, every spinning L2 saw the flag at %0d, port 0 held in %0d cycles from 200 before it",
             accepted_tick, answered_tick, seen_tick, flood_held);
    if (accepted_tick < 0) begin
      check_log::fail("port 1 never took the RELEASE of the flag");
    end else if (answered_tick < 0) begin
      check_log::fail($sformatf("RELEASE of the flag on port 1 not performed %0d cycles after it was taken, while port 0's L2s spin on it",
                                FLAG_LIMIT));
    end else if (answered_tick - accepted_tick > TURN_BOUND) begin
      check_log::fail($sformatf("RELEASE of the flag acknowledged %0d cycles after it was taken, bound %0d",
                                answered_tick - accepted_tick, TURN_BOUND));
    end
    if (answered_tick >= 0 && (seen_tick < 0 || seen_tick - answered_tick > SPIN_BOUND)) begin
      check_log::fail($sformatf("port 0's L2s still spin %0d cycles after the flag was released", SPIN_BOUND));
    end
    end_case();

    // Both ports flood the bank, so that nearly every credit is contested.
    // The lanes share the credits, and of two releases of one new region,
    // one from each port, the first performed allocates and adopts version 1.
    start_case("lane_turns_both_ports");
    flood_on = 1;
    fork
      flood_thread(0, 1);
    join_none
    cycles(200);
    taken          = '{0, 0};
    lane_one_first = 0;
    for (int k = 0; k < TURN_PAIRS; k++) begin
      pair_line   = region_line(FLOOD_BANK, 8'h60 + k, 24'hD700);
      pair_txn[0] = env.send(0, OP_RELEASE, pair_line, 0);
      pair_txn[1] = env.send(1, OP_RELEASE, pair_line, 0);
      for (int n = 0; n < 100; n++) begin
        @(core_step);
        if (req0_valid && req0_ready) taken[0]++;
        if (req1_valid && req1_ready) taken[1]++;
      end
      if (env.txn_busy.exists(pair_txn[0]) || env.txn_busy.exists(256 + pair_txn[1])) begin
        check_log::fail($sformatf("releases of line %h from both ports not both acknowledged within 100 cycles",
                                  pair_line));
      end
      if (env.seen_of(1, pair_line) == 1) lane_one_first++;
    end
    flood_on = 0;
    $display("lane turns: both ports flood bank %0d, port 0 took %0d and port 1 %0d requests, port 1's release went first in %0d of %0d pairs",
             FLOOD_BANK, taken[0], taken[1], lane_one_first, TURN_PAIRS);
    if (taken[1] * 10 < (taken[0] + taken[1]) * 4 || taken[0] * 10 < (taken[0] + taken[1]) * 4) begin
      check_log::fail($sformatf("ports took %0d and %0d requests while both flood bank %0d, expected shares of 40%% to 60%%",
                                taken[0], taken[1], FLOOD_BANK));
    end
    if (lane_one_first == 0) begin
      check_log::fail($sformatf("port 0's release went first in all %0d pairs, so port 1 never won a contest", TURN_PAIRS));
    end
    end_case();
  endtask

  // =================================================================
  // Pull port during a burst of one bank's owner answers
  // =================================================================

  // Twelve merges of one bank, four owners each with bytes in both beats,
  // so their 96 answer beats all go to that bank
  localparam int BURST_BANK   = 6;
  localparam int BURST_MERGES = 12;
  localparam int BURST_OWNERS = 4;
  localparam int BURST_BEATS  = BURST_MERGES * BURST_OWNERS * 2;

  function automatic int burst_owner(int merge, int k);
    return (merge * 3 + k * 4) % NUM_L2;
  endfunction

  function automatic int burst_reader(int merge);
    return (merge * 3 + 2) % NUM_L2;
  endfunction

  function automatic logic [37:0] burst_line(int merge);
    return make_line(BURST_BANK, 8'h60 + merge, 24'hD500, merge % 64);
  endfunction

  task automatic test_pull_rate();
    int first_total;
    int offered;
    int refused;
    int waited;

    start_case("pull_rate_setup");
    for (int m = 0; m < BURST_MERGES; m++) begin
      for (int k = 0; k < BURST_OWNERS; k++) void'(env.send(burst_owner(m, k), OP_ACQUIRE, burst_line(m), 0));
    end
    wait_quiet("pull rate setup");
    for (int k = 0; k < BURST_OWNERS; k++) begin
      for (int m = 0; m < BURST_MERGES; m++) begin
        env.write_byte(burst_owner(m, k), burst_line(m), k * 8 + m % 8, 8'($urandom));
        env.write_byte(burst_owner(m, k), burst_line(m), 32 + k * 8 + m % 8, 8'($urandom));
        void'(env.send(burst_owner(m, k), OP_RELEASE, burst_line(m), 0));
      end
      wait_quiet("pull rate setup");
    end

    // Every answer is held until all PULLs are out, then offered back to back
    start_case("pull_rate_burst");
    env.hold_pull_answers = 1;
    for (int m = 0; m < BURST_MERGES; m++) void'(env.send(burst_reader(m), OP_READ, burst_line(m), 0));
    for (waited = 0; waited < 2000 && env.answer_queue.size() < BURST_MERGES * BURST_OWNERS; waited++) @(core_step);
    if (env.answer_queue.size() != BURST_MERGES * BURST_OWNERS) begin
      check_log::fail($sformatf("%0d owner answers owed, expected %0d", env.answer_queue.size(),
                                BURST_MERGES * BURST_OWNERS));
    end
    cycles(8);
    first_total           = env.pull_total;
    offered               = 0;
    refused               = 0;
    env.hold_pull_answers = 0;
    for (waited = 0; waited < 4 * BURST_BEATS && env.pull_total < first_total + BURST_BEATS; waited++) begin
      @(core_step);
      if (pull_valid) offered++;
      if (pull_valid && !pull_ready) refused++;
    end
    $display("pull rate: %0d beats of bank %0d accepted in %0d cycles with an answer waiting, pull_ready low in %0d",
             env.pull_total - first_total, BURST_BANK, offered, refused);
    if (env.pull_total - first_total != BURST_BEATS) begin
      check_log::fail($sformatf("%0d of %0d answer beats accepted", env.pull_total - first_total, BURST_BEATS));
    end
    if (refused != 0 || offered != BURST_BEATS) begin
      check_log::fail($sformatf("pull_ready low in %0d of %0d cycles while an answer of bank %0d waited, expected one beat every cycle",
                                refused, offered, BURST_BANK));
    end
    end_case();
  endtask

  // =================================================================
  // ECC reports of lookups that find four words in error
  // =================================================================

  // Four regions fill the ways of one set, then each is released again
  // after an injection, so its word is written with the error. Those four
  // releases see 0, 1, 2 and 3 words in error, and every acquire after them
  // sees all four, so ECC_ACQUIRES acquires count 4 * ECC_ACQUIRES + 6.
  localparam int ECC_BANK     = 4;
  localparam int ECC_ACQUIRES = 300;
  localparam int ECC_EXPECTED = 4 * ECC_ACQUIRES + 6;

  function automatic logic [37:0] ecc_way_line(int set_index, int way);
    return region_line(ECC_BANK, set_index, 24'hD600 + way);
  endfunction

  task automatic ecc_four_words(int set_index, bit double_error);
    logic [37:0] line;
    int          l2;
    for (int way = 0; way < NUM_WAYS; way++) request_wait(2, OP_RELEASE, ecc_way_line(set_index, way));
    for (int way = 0; way < NUM_WAYS; way++) begin
      reg_write(ADDR_ECC_INJECT, inject_word(ECC_BANK, 3 + 7 * way, 40 + way, double_error));
      snapshot_settle();
      request_wait(2, OP_RELEASE, ecc_way_line(set_index, way));

      // A word with a fatal error is a free way, so its region is no longer tracked
      if (double_error) env.model.remove_region(region_of(ecc_way_line(set_index, way)));
    end

    // Acquires from both request ports at full rate
    for (int n = 0; n < ECC_ACQUIRES; n++) begin
      l2   = 3 + n % 13;
      line = ecc_way_line(set_index, n % NUM_WAYS);
      void'(env.send(l2, OP_ACQUIRE, line, env.seen_of(l2, line)));
    end
    wait_quiet("ecc acquires");
    snapshot_settle();
  endtask

  task automatic test_ecc_count();
    start_case("ecc_count_single");
    ecc_four_words(8'h77, 0);
    reg_expect(ADDR_ECC_CORRECTED, ECC_EXPECTED, "single errors in four ways, 300 acquires");
    reg_expect(ADDR_ECC_FATAL, 0, "single errors in four ways, 300 acquires");
    end_case();

    start_case("ecc_count_double");
    ecc_four_words(8'h78, 1);
    reg_expect(ADDR_ECC_FATAL, ECC_EXPECTED, "double errors in four ways, 300 acquires");
    reg_expect(ADDR_ECC_CORRECTED, ECC_EXPECTED, "double errors in another set");
    end_case();
  endtask

  // =================================================================
  // Reset tests
  // =================================================================

  bit traffic_on;

  // Moderate random traffic while a reset test runs; it waits while the core clock is stopped
  task automatic traffic_thread();
    while (traffic_on) begin
      if (core_rst_n === 1'b1 && (($urandom % 3) == 0)) random_request(6, 4, 0);
      @(core_step);
    end
  endtask

  task automatic traffic_stop();
    traffic_on = 0;
    cycles(2);
  endtask

  // After a core reset the directory is empty: acquires miss and reads go to memory
  task automatic check_directory_empty();
    logic [37:0] line;
    for (int i = 0; i < 8; i++) begin
      line = make_line(i, 8'h50 + i % 2, 24'h7000 + i % 6, 0);
      void'(env.send(2 * (i % 8), OP_ACQUIRE, line, 0));
      void'(env.send(2 * (i % 8), OP_READ, line, 0));
    end
    wait_quiet("directory empty after core reset");
    if (env.model.kind_count[K_ACQ_MISS] == 0) check_log::fail("no acquire missed after the core reset");
  endtask

  // Sweep every set of one bank once and return the ECC errors counted
  task automatic sweep_bank(int bank, output int errors);
    logic [31:0] corrected;
    logic [31:0] fatal;
    for (int set_index = 0; set_index < 256; set_index++) begin
      void'(env.send(2 * (set_index % 8), OP_ACQUIRE, make_line(bank, set_index, 24'h1F_F000, 0), 0));
      if (env.lane_queue[0].size() > 8) @(core_step);
    end
    wait_quiet("sweep");
    snapshot_settle();
    reg_read(ADDR_ECC_CORRECTED, corrected);
    reg_read(ADDR_ECC_FATAL, fatal);
    errors = int'(corrected + fatal);
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    bit          error;
    bit          aborted;
    int          errors;
    real         offset;
    int          checked_in_reset;

    start_case("core_reset_mid_traffic");
    traffic_on = 1;
    fork
      traffic_thread();
    join_none
    for (int round = 0; round < 3; round++) begin
      rsp_ready_percent   = 80;
      reply_ready_percent = 80;
      cycles(300 + $urandom % 200);
      #($urandom % 1000 / 1000.0);
      core_reset_start();
      void'(env.send(0, OP_ACQUIRE, make_line(1, 8'h50, 24'h7001, 0), 0));
      void'(env.send(1, OP_ACQUIRE, make_line(2, 8'h51, 24'h7002, 0), 0));
      await_first_ready = 1;
      #(CORE_RESET_NS - 0.001);
      core_reset_end();
      wait_core_ready("core reset mid-traffic");
    end
    traffic_stop();
    rsp_ready_percent   = 100;
    reply_ready_percent = 100;
    end_case();
    check_directory_empty();
    check_counters("after core resets in mid-traffic");

    // AHB reads run on while the core is in reset
    start_case("core_reset_during_ahb_reads");
    for (int k = 0; k < 6; k++) begin
      checked_in_reset = 0;
      fork
        begin
          for (int n = 0; n < 90; n++) begin
            ahb_access(0, (n % 3 == 0) ? ADDR_STATUS : (n % 3 == 1) ? ADDR_REQ_COUNT : ADDR_ID, '0, 3'd2, value,
                       error, aborted);
            if (error || aborted) check_log::fail($sformatf("AHB read %0d failed during a core reset", n));
            if (n % 3 == 2 && value !== ID_VALUE) check_log::fail($sformatf("ID reads %h during a core reset", value));
            if (core_in_reset && $realtime - core_reset_time > 20 * fabric_period_ns) begin
              checked_in_reset++;
              if (n % 3 == 0 && value[1:0] !== 2'b00) begin
                check_log::fail($sformatf("STATUS reads %h with the core in reset", value));
              end
              if (n % 3 == 1 && value !== 0) begin
                check_log::fail($sformatf("REQ_COUNT reads %0d with the core in reset", value));
              end
            end
          end
        end
        begin
          repeat (20 + k) @(posedge fabric_clk);
          #(0.3 * k);
          core_reset_pulse();
        end
      join
      wait_core_ready("core reset during AHB reads");
      if (checked_in_reset == 0) check_log::fail("no AHB read completed during the core reset");
      snapshot_settle();
      reg_expect(ADDR_STATUS, 32'h3, "STATUS after the core reset");
    end
    check_counters("after core resets during AHB reads");

    // With test_mode = 1 ref_clk clocks the core and no lock is awaited.
    // test_mode is static, so it changes only while both resets are held.
    start_case("core_reset_in_test_mode");
    core_reset_start();
    ahb_hresetn = 1'b0;
    #(CORE_RESET_NS);
    test_mode = 1'b1;
    #(CORE_RESET_NS);
    @(negedge ref_clk);
    #1.3;
    core_reset_end();
    ahb_hresetn = 1'b1;
    wait_core_ready("core reset in test mode");
    traffic_on = 1;
    fork
      traffic_thread();
    join_none
    cycles(200);
    traffic_stop();
    end_case();
    core_reset_start();
    ahb_hresetn = 1'b0;
    #(CORE_RESET_NS);
    test_mode = 1'b0;
    #(CORE_RESET_NS);
    core_reset_end();
    @(posedge fabric_clk);
    #0.1;
    ahb_hresetn = 1'b1;
    wait_core_ready("core reset back in functional mode");
    check_core_period(10.0 / 9.0, "after test mode");
    reg_expect(ADDR_PLL_DIV, PLL_DIV_RESET, "PLL_DIV after test mode");

    // Step the core reset through the ECC_INJECT crossing
    start_case("core_reset_through_inject_crossing");
    for (int step = 0; step < 14; step++) begin
      offset = 0.5 * step * fabric_period_ns;
      fork
        reg_write(ADDR_ECC_INJECT, inject_word(4, step % 64, 0, 0));
        begin
          @(ahb_address_event);
          #(offset);
          core_reset_pulse();
        end
      join
      wait_core_ready("core reset through the injection crossing");
      sweep_bank(4, errors);
      request_wait(2, OP_RELEASE, make_line(4, 8'hE0, 24'hA000 + step, 0));
      request_wait(4, OP_ACQUIRE, make_line(4, 8'hE0, 24'hA000 + step, 0));
      snapshot_settle();
      reg_read(ADDR_ECC_CORRECTED, value);
      $display("core reset %0.1f ns after ECC_INJECT: %0d errors in the sweep, %0d corrected in all", offset, errors,
               value);
      if (errors > 1 || value > 1) begin
        check_log::fail($sformatf("core reset %0.1f ns after one ECC_INJECT: %0d errors counted", offset,
                                  (errors > int'(value)) ? errors : value));
      end
    end
    check_counters("after the injection crossing steps");
  endtask

  // HRESETn may assert at any time and is deasserted in step with fabric_clk
  task automatic fabric_reset_after_address(int k, real delay);
    @(ahb_address_event);
    repeat (k) @(posedge fabric_clk);
    #(delay);
    ahb_hresetn = 1'b0;
    repeat (FABRIC_RESET_CYCLES + ((delay > 0.1) ? 1 : 0)) @(posedge fabric_clk);
    #0.1;
    ahb_hresetn = 1'b1;
  endtask

  task automatic test_fabric_reset();
    logic [31:0] value;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] unused;
    bit          error;
    bit          aborted;
    int          tag;
    int          k;
    real         delay;

    // The first transfer after the fabric reset is taken
    start_case("fabric_reset_first_transfer");
    fork
      fabric_reset_pulse();
      begin
        @(posedge ahb_hresetn);
        reg_write(ADDR_PLL_DIV, 32'h0000_010B);
      end
    join
    reg_expect(ADDR_PLL_DIV, 32'h0000_010B, "write in the first cycle after the fabric reset");
    fork
      fabric_reset_pulse();
      begin
        @(posedge ahb_hresetn);
        reg_expect(ADDR_ID, ID_VALUE, "read in the first cycle after the fabric reset");
      end
    join
    reg_expect(ADDR_PLL_DIV, PLL_DIV_RESET, "PLL_DIV after the fabric reset");

    start_case("fabric_reset_refuses_transfers");
    fork
      fabric_reset_pulse(6);
      begin
        @(negedge ahb_hresetn);
        ahb_access(1, ADDR_PLL_DIV, 32'h0000_010C, 3'd2, unused, error, aborted);
      end
    join
    reg_expect(ADDR_PLL_DIV, PLL_DIV_RESET, "write presented during the fabric reset");

    // The PLL runs on through divider writes and fabric resets
    start_case("pll_div_write_and_fabric_reset_while_locked");
    check_core_period(10.0 / 9.0, "power on");
    reg_write(ADDR_PLL_DIV, 32'h0000_0008);
    check_core_period(10.0 / 9.0, "PLL_DIV written while locked");
    traffic_on = 1;
    fork
      traffic_thread();
    join_none
    for (int n = 0; n < 4; n++) begin
      repeat (100 + $urandom % 200) @(posedge fabric_clk);
      fabric_reset_pulse();
    end
    check_core_period(10.0 / 9.0, "fabric resets while locked");
    reg_expect(ADDR_PLL_DIV, PLL_DIV_RESET, "PLL_DIV after fabric resets");
    traffic_stop();
    end_case();
    check_counters("after fabric resets in mid-traffic");
    reg_write(ADDR_PLL_DIV, 32'h0000_0008);
    core_reset_pulse();
    wait_core_ready("core reset with PLL_DIV 8");
    check_core_period(10.0 / 8.0, "PLL_DIV 8 taken at the core reset");
    reg_expect(ADDR_STATUS, 32'h3, "STATUS at 800 MHz");
    traffic_on = 1;
    fork
      traffic_thread();
    join_none
    cycles(400);
    traffic_stop();
    end_case();
    reg_write(ADDR_PLL_DIV, PLL_DIV_RESET);
    core_reset_pulse();
    wait_core_ready("core reset with PLL_DIV 9");
    check_core_period(10.0 / 9.0, "PLL_DIV 9 taken at the core reset");

    // Step the fabric reset through the ECC_CLEAR crossing
    start_case("fabric_reset_through_clear_crossing");
    tag = 0;
    for (int step = 0; step < 32; step++) begin
      k     = step / 4;
      delay = 0.1 + 0.5 * (step % 4);
      ecc_single_error(6, tag++, step);
      snapshot_settle();
      reg_read(ADDR_ECC_CORRECTED, count_before);
      if (count_before == 0) check_log::fail("no corrected error to clear");
      fork
        ahb_access(1, ADDR_ECC_CLEAR, 32'h1, 3'd2, unused, error, aborted);
        fabric_reset_after_address(k, delay);
      join
      snapshot_settle();
      reg_read(ADDR_ECC_CORRECTED, count_after);
      $display("fabric reset %0.1f ns after edge %0d of ECC_CLEAR: %0d corrected before, %0d after", delay, k,
               count_before, count_after);
      if (count_after != 0 && (k >= 2 || count_after != count_before)) begin
        check_log::fail($sformatf("fabric reset %0.1f ns after edge %0d of ECC_CLEAR: count %0d, was %0d", delay, k,
                                  count_after, count_before));
      end
      ecc_single_error(6, tag++, step + 20);
      snapshot_settle();
      reg_read(ADDR_ECC_CORRECTED, value);
      if (value != count_after + 1) begin
        check_log::fail($sformatf("after a fabric reset %0d cycles into ECC_CLEAR: count %0d, expected %0d", k, value,
                                  count_after + 1));
      end
      repeat (100) @(posedge fabric_clk);
      reg_expect(ADDR_ECC_CORRECTED, value, "no late clear");
    end

    // Step the fabric reset through the ECC_INJECT crossing
    start_case("fabric_reset_through_inject_crossing");
    for (int step = 0; step < 32; step++) begin
      k     = step / 4;
      delay = 0.1 + 0.5 * (step % 4);
      snapshot_settle();
      reg_read(ADDR_ECC_CORRECTED, count_before);
      fork
        ahb_access(1, ADDR_ECC_INJECT, inject_word(6, step % 64, 0, 0), 3'd2, unused, error, aborted);
        fabric_reset_after_address(k, delay);
      join
      snapshot_settle();
      request_wait(2, OP_RELEASE, make_line(6, 8'h20 + step, 24'hB000, 0));
      request_wait(4, OP_ACQUIRE, make_line(6, 8'h20 + step, 24'hB000, 0));
      snapshot_settle();
      reg_read(ADDR_ECC_CORRECTED, count_after);
      $display("fabric reset %0.1f ns after edge %0d of ECC_INJECT: %0d injections", delay, k,
               count_after - count_before);
      if (count_after - count_before > 1 || (k >= 2 && count_after - count_before != 1)) begin
        check_log::fail($sformatf("fabric reset %0.1f ns after edge %0d of one ECC_INJECT: %0d injections", delay, k,
                                  count_after - count_before));
      end
      request_wait(2, OP_RELEASE, make_line(6, 8'h60 + step, 24'hB100, 0));
      request_wait(4, OP_ACQUIRE, make_line(6, 8'h60 + step, 24'hB100, 0));
      snapshot_settle();
      reg_expect(ADDR_ECC_CORRECTED, count_after, "no second injection");
    end

    // Step the fabric reset through every phase of the snapshot refresh
    start_case("fabric_reset_through_snapshot_refresh");
    for (int k = 0; k < 45; k++) begin
      request(2 * (k % 8), OP_ACQUIRE, make_line(k % 8, 8'hD2, 24'hB200, 0));
      wait_quiet("snapshot step");
      repeat (k) @(posedge fabric_clk);
      fabric_reset_pulse();
      snapshot_settle();
      reg_expect(ADDR_REQ_COUNT, 32'(env.request_total), "REQ_COUNT after a fabric reset");
    end
  endtask

  task automatic test_both_resets();
    real offsets [6] = '{0.0, 1.0, 37.0, -37.0, 95.0, -3.0};
    start_case("both_resets_in_mid_traffic");
    traffic_on = 1;
    fork
      traffic_thread();
    join_none
    foreach (offsets[i]) begin
      cycles(200 + $urandom % 300);
      fork
        begin
          if (offsets[i] < 0) #(-offsets[i]);
          core_reset_start();
          void'(env.send(0, OP_ACQUIRE, make_line(3, 8'h50, 24'h7003, 0), 0));
          #(CORE_RESET_NS - 0.001);
          core_reset_end();
        end
        begin
          if (offsets[i] > 0) #(offsets[i]);
          fabric_reset_pulse();
          reg_expect(ADDR_ID, ID_VALUE, "first transfer after both resets");
        end
      join
      wait_core_ready("both resets");
      reg_expect(ADDR_PLL_DIV, PLL_DIV_RESET, "PLL_DIV after both resets");
      reg_expect(ADDR_STATUS, 32'h3, "STATUS after both resets");
    end
    traffic_stop();
    end_case();
    check_core_period(10.0 / 9.0, "after both resets");
    check_directory_empty();
    check_counters("after both resets");
  endtask

endmodule
