module mcs_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import mcs_model_pkg::*;

  localparam int BEAT_HEAD = 0;
  localparam int BEAT_HEADER = 1;
  localparam int BEAT_DATA = 2;
  localparam int BEAT_OTHER = 3;

  logic        core_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic        fab_rst_n = 1'b1;
  logic        west_valid = 1'b0;
  logic [63:0] west_data = '0;
  logic        west_ready;
  logic        east_valid;
  logic [47:0] east_data;
  logic        north_valid = 1'b0;
  logic [31:0] north_data = '0;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [8:0]  scan_in = '0;
  logic [8:0]  scan_out;

  mcs_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .fab_clk     (fab_clk),
    .fab_rst_n   (fab_rst_n),
    .west_valid  (west_valid),
    .west_data   (west_data),
    .west_ready  (west_ready),
    .east_valid  (east_valid),
    .east_data   (east_data),
    .north_valid (north_valid),
    .north_data  (north_data),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  logic checking = 1'b0;
  int   monitor_violations;

  mcs_reset_monitor u_reset_monitor (
    .core_rst_n (core_rst_n),
    .west_ready (west_ready),
    .armed      (checking),
    .violations (monitor_violations)
  );

  mcs_model model;

  string  test_name = "workload";
  string  test_list = "workload";
  longint test_start_cycle = 0;
  realtime watchdog_at = 0;
  int     monitor_mark = 0;
  int     run_errors = 0;
  string  failed_tests = "";
  int     seed = 1;
  logic [31:0] random_state = 32'h9e3779b9;
  real    core_period = 1.111;
  real    fab_period = 1.25;
  longint cycle = 0;
  int     bench_errors = 0;
  bit     verbose = 1'b0;

  // west driver and queue manager
  logic [63:0] west_fifo[$];
  int          west_kind[$];
  bit          west_hold = 1'b0;
  bit          header_pending = 1'b0;
  longint      head_transfer_cycle[576];
  longint      granted_at[576];
  bit          qm_active[576];
  bit          qm_outstanding[576];
  longint      beats_pushed = 0;
  longint      beats_done = 0;
  int          qm_length_min[576];
  int          qm_length_max[576];
  int          qm_group[64];
  int          first_after_reset = -1;
  longint      class_unicast_bytes[8] = '{0, 0, 0, 0, 0, 0, 0, 0};
  longint      head_class_bytes[512];
  bit          starvation_watch = 1'b0;
  bit          starved[512];
  int          qm_delay[576];
  longint      announce_due[$];
  int          announce_queue[$];
  int          delayed_queue;

  // core reset tracking
  // core edges from the fall of core_rst_n until every unit reset is set. the synchronizer clears
  // at once and each unit's reset_stage register follows on the next edge
  localparam int UNIT_RESET_EDGES = 1;

  int      core_reset_edges = 0;
  bit      core_ready = 1'b0;
  realtime ready_time = 0;
  longint  release_cycle = 0;
  longint  ready_cycle = 0;
  bit      ready_checked = 1'b1;
  int      ready_latency = 0;

  // north driver
  logic [31:0] north_fifo[$];
  int          credit_targets[$];
  int          credit_index = 0;
  int          credit_bytes = 0;
  bit          credit_stream = 1'b0;
  int          fab_release_edges = 0;
  bit          ready_credit_pending = 1'b0;
  logic [31:0] ready_credit_word = '0;
  int          fab_probe_early = -1;
  int          fab_probe_third = -1;
  int          fab_probe_bytes = 0;
  longint      credits_sent = 0;
  longint      credit_sampled_at = NEVER;

  typedef struct {
    realtime at;
    int      cls;
    int      destination;
    longint  amount;
  } credit_record_t;

  credit_record_t init_credits[$];
  credit_record_t recent_credits[$];

  // run control

  function automatic void bench_fail(string message);
    bench_errors++;
    if (bench_errors <= 20)
      $display("MISMATCH cycle %0d: %s", cycle, message);
  endfunction

  // each test's own result line, and the run's verdict last
  task automatic finish_test();
    int total = bench_errors + model.errors + monitor_violations - monitor_mark;
    $display("grants %0d unicast %0d multicast %0d copies %0d credits %0d cycles %0d",
             model.grants_total, model.unicast_total, model.multicast_total, model.copies_total,
             credits_sent, cycle - test_start_cycle);
    if (total == 0) begin
      $display("TEST %s PASS", test_name);
    end else begin
      $display("TEST %s FAIL %0d mismatches", test_name, total);
      failed_tests = (failed_tests == "") ? test_name : {failed_tests, ", ", test_name};
    end
    run_errors += total;
  endtask

  task automatic finish_run();
    if (run_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d mismatches in %s", run_errors, failed_tests);
    $finish;
  endtask

  // the bench's bookkeeping and stimulus as at time zero, and a fresh model
  function automatic void bench_init();
    model = new();
    model.verbose = verbose;
    random_state = 32'h9e3779b9 ^ (32'(seed) * 32'd2654435761);
    if (random_state == 0) random_state = 1;
    for (int q = 0; q < 576; q++) begin
      head_transfer_cycle[q] = NEVER;
      granted_at[q] = NEVER;
      qm_active[q] = 1'b0;
      qm_outstanding[q] = 1'b0;
      if (q < 512) begin
        head_class_bytes[q] = 0;
        starved[q] = 1'b0;
      end
      qm_length_min[q] = 1;
      qm_length_max[q] = 256;
      qm_delay[q] = 0;
    end
    for (int m = 0; m < 64; m++) qm_group[m] = 0;
    for (int c = 0; c < 8; c++) begin
      class_unicast_bytes[c] = 0;
      round_robin_last[c] = -1;
      for (int d = 0; d < 64; d++) round_robin_active[c][d] = 1'b0;
    end
    west_fifo.delete();
    west_kind.delete();
    beats_pushed = 0;
    beats_done = 0;
    first_after_reset = -1;
    starvation_watch = 1'b0;
    announce_due.delete();
    announce_queue.delete();
    north_fifo.delete();
    credit_targets.delete();
    credit_index = 0;
    credit_bytes = 0;
    credit_stream = 1'b0;
    ready_credit_pending = 1'b0;
    fab_probe_early = -1;
    fab_probe_third = -1;
    fab_probe_bytes = 0;
    credits_sent = 0;
    credit_sampled_at = NEVER;
    init_credits.delete();
    recent_credits.delete();
    order_tracking = 1'b0;
    order_states.delete();
    order_last_cycle = NEVER;
    ledger_running = 1'b0;
    for (int f = 0; f < 32; f++) ledger_on[f] = 1'b0;
    bench_errors = 0;
  endfunction

  initial begin
    real period_arg;
    real high;
    string tests[$];
    int from = 0;
    if ($value$plusargs("test=%s", test_list)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("period_ns=%f", period_arg)) core_period = period_arg;
    bench_init();

    // +test=a,b,c runs the tests in turn, each from a full reset (power_up)
    for (int i = 0; i <= test_list.len(); i++)
      if (i == test_list.len() || test_list[i] == ",") begin
        tests.push_back(test_list.substr(from, i - 1));
        from = i + 1;
      end
    test_name = tests[0];
    watchdog_at = watchdog_ns();

    high = $floor(core_period * 500.0) / 1000.0;
    fork
      forever begin
        #(core_period - high) core_clk = 1'b1;
        #(high) core_clk = 1'b0;
      end
      forever begin
        #(fab_period / 2.0) fab_clk = 1'b1;
        #(fab_period / 2.0) fab_clk = 1'b0;
      end
      // each test's own watchdog, from its start, looked at every 100 ns
      begin
        while ($realtime < watchdog_at) #100;
        $display("MISMATCH watchdog expired at %0t in test %s", $realtime, test_name);
        $display("TEST %s FAIL watchdog", test_name);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    foreach (tests[i]) run_test(tests[i]);
    finish_run();
  end

  // a later test of the run starts as the first: nothing more offered, then the bench and the model
  // as at time zero once the last beat offered has gone, and the test's own power_up
  task automatic run_test(string name);
    if (cycle > 0) begin
      checking = 1'b0;
      deactivate_all();
      west_fifo.delete();
      west_kind.delete();
      wait_cycles(2);
      bench_init();
      monitor_mark = monitor_violations;
    end
    test_name = name;
    test_start_cycle = cycle;
    watchdog_at = $realtime + watchdog_ns();
    case (test_name)
      "workload":   test_workload();
      "fanout":     test_fanout();
      "latency":    test_latency();
      "core_reset": test_core_reset();
      "fab_reset":  test_fab_reset();
      "config":     test_config();
      "shares":     test_shares();
      "debt":       test_debt();
      "copy_turns":     test_copy_turns();
      "quantum_shares": test_quantum_shares();
      "head_rhythm":    test_head_rhythm();
      "copy_debt":      test_copy_debt();
      "copy_headless":  test_copy_headless();
      "headless_bound": test_headless_bound();
      "credit_pair":    test_credit_pair();
      "short_reset":    test_short_reset();
      "reset_east":     test_reset_east();
      "tokens":     test_tokens();
      "refill":     test_refill();
      "rounds":     test_rounds();
      "sweep":      test_sweep();
      "reset_audit": test_reset_audit();
      "late_refresh": test_late_refresh();
      default:      bench_fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  endtask

  function automatic real watchdog_ns();
    case (test_name)
      "workload": return 40000.0;
      "fanout":   return 20000.0;
      "debt":     return 40000.0;
      "shares":   return 20000.0;
      "sweep":    return 20000.0;
      "copy_turns":     return 20000.0;
      "quantum_shares": return 40000.0;
      "head_rhythm":    return 20000.0;
      "copy_debt":      return 20000.0;
      "copy_headless":  return 30000.0;
      "headless_bound": return 80000.0;
      "credit_pair":    return 80000.0;
      "short_reset":    return 20000.0;
      "reset_east":     return 20000.0;
      "latency":  return 30000.0;
      "tokens":   return 40000.0;
      "refill":   return 40000.0;
      "rounds":   return 30000.0;
      "reset_audit": return 30000.0;
      "late_refresh": return 20000.0;
      default:    return 15000.0;
    endcase
  endfunction

  // core_clk edge: east, west, resets, then the next west beat

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    model.advance_time(cycle);

    if (checking) begin
      if (east_valid === 1'b1) begin
        if (!core_rst_n && core_reset_edges > 0)
          bench_fail("east_valid high while core reset holds");
        else
          east_grant(east_data);
      end else if (east_valid !== 1'b0) begin
        bench_fail("east_valid unknown after reset");
      end
      if (core_rst_n && west_ready !== 1'b0 && west_ready !== 1'b1)
        bench_fail("west_ready unknown after reset");
    end

    if (west_valid && west_ready === 1'b1) begin
      if (!core_rst_n)
        bench_fail("west beat accepted at a core_clk edge while core_rst_n is low");
      west_transfer(west_data);
    end

    if (!core_rst_n) begin
      core_reset_edges++;
      if (core_reset_edges == 1) core_reset_acted();
    end else if (core_reset_edges > 0) begin
      core_reset_edges = 0;
      release_cycle = cycle;
      model.release_core(cycle);
    end

    if (core_ready && !ready_checked) begin
      ready_checked = 1'b1;
      ready_cycle = cycle;
      ready_latency = int'(cycle - release_cycle);
      if (ready_latency < 64 || ready_latency > 96)
        bench_fail($sformatf("west_ready rose %0d cycles after core reset release, 64 to 96 expected", ready_latency));
    end

    if (ledger_running) ledger_step();
    while (announce_due.size() > 0 && announce_due[0] <= cycle) begin
      void'(announce_due.pop_front());
      delayed_queue = announce_queue.pop_front();
      if (qm_active[delayed_queue] && !qm_outstanding[delayed_queue]) announce(delayed_queue);
    end

    if (west_fifo.size() > 0 && !west_hold) begin
      west_valid <= 1'b1;
      west_data <= west_fifo[0];
    end else begin
      west_valid <= 1'b0;
      west_data <= {random_word(), random_word()};
    end

    model.end_of_cycle();
  end

  function automatic void east_grant(logic [47:0] word);
    int q = int'(word[47:38]);
    if (verbose) $display("%0d east queue %0d length %0d descriptor %06h number %0d", cycle, q, word[37:30] + 1, word[29:6], word[5:0]);
    model.grant(cycle, word);
    if (q >= 576) return;
    granted_at[q] = cycle;
    qm_outstanding[q] = 1'b0;
    if (q < 512) class_unicast_bytes[q / 64] += longint'(word[37:30]) + 1;
    if (order_tracking) order_grant(q);
    round_robin_grant(q);
    if (ledger_running && q >= 512) ledger_grant(q - 512, int'(word[37:30]) + 1);
    if (qm_active[q] && qm_delay[q] > 0) begin
      announce_due.push_back(cycle + qm_delay[q]);
      announce_queue.push_back(q);
    end else if (qm_active[q]) begin
      announce(q);
    end
  endfunction

  function automatic void west_transfer(logic [63:0] data);
    int kind = (west_kind.size() > 0) ? west_kind[0] : BEAT_OTHER;
    if (verbose) $display("%0d west %016h", cycle, data);
    model.west_beat(cycle, data);
    if (kind == BEAT_HEAD && int'(data[61:52]) < 576) begin
      head_transfer_cycle[int'(data[61:52])] = cycle;
      if (int'(data[61:52]) < 512)
        head_class_bytes[int'(data[61:52])] = class_unicast_bytes[int'(data[61:52]) / 64];
    end
    if (west_fifo.size() > 0) begin
      void'(west_fifo.pop_front());
      void'(west_kind.pop_front());
      beats_done++;
    end
  endfunction

  // first edge with core_rst_n low: heads are gone, so the queue manager announces its queues again
  function automatic void core_reset_acted();
    model.reset_core(cycle);
    beats_done += west_fifo.size();
    west_fifo.delete();
    west_kind.delete();
    for (int q = 0; q < 576; q++) qm_outstanding[q] = 1'b0;
    if (first_after_reset >= 0) begin
      announce(first_after_reset);
      first_after_reset = -1;
    end
    for (int q = 0; q < 576; q++)
      if (qm_active[q]) announce(q);
  endfunction

  always @(negedge core_rst_n) begin
    core_ready = 1'b0;
    ready_checked = 1'b0;
  end

  always @(posedge west_ready)
    if (core_rst_n === 1'b1 && !core_ready) begin
      core_ready = 1'b1;
      ready_time = $realtime;
      resolve_init_credits();
    end

  // credits that arrived during core reset or initialization are dropped, except that the last
  // few before west_ready rose may still have been in the crossing
  function automatic void resolve_init_credits();
    foreach (init_credits[i])
      if (ready_time - init_credits[i].at <= 8.0 * core_period)
        model.credit(cycle, init_credits[i].cls, init_credits[i].destination, init_credits[i].amount, CREDIT_MAYBE);
    init_credits.delete();
  endfunction

  // fab_clk edge: classify the credit sampled here, then drive the next one

  always @(posedge fab_clk) begin
    if (!fab_rst_n) fab_release_edges = 0;
    else if (fab_release_edges < 1000) fab_release_edges++;

    if (checking && north_valid) begin
      if (verbose) $display("%0d north %08h", cycle, north_data);
      north_credit(north_data);
    end

    drive_north();
  end

  function automatic void north_credit(logic [31:0] word);
    credit_record_t record;
    int status;
    record.at = $realtime;
    record.cls = int'(word[31:29]);
    record.destination = int'(word[28:23]);
    record.amount = longint'(word[22:0]);
    credits_sent++;
    if (!fab_rst_n || fab_release_edges <= 2) begin
      status = CREDIT_DROPPED;
    end else if (!core_rst_n || !core_ready) begin
      init_credits.push_back(record);
      return;
    end else begin
      status = CREDIT_APPLIED;
      credit_sampled_at = cycle;
      recent_credits.push_back(record);
      if (recent_credits.size() > 8) void'(recent_credits.pop_front());
    end
    model.credit(cycle, record.cls, record.destination, record.amount, status);
  endfunction

  // credits written shortly before the fabric reset may be emptied with the FIFO
  always @(negedge fab_rst_n)
    if (checking) begin
      foreach (recent_credits[i])
        model.credit_unsure(recent_credits[i].cls, recent_credits[i].destination, recent_credits[i].amount);
      recent_credits.delete();
    end

  function automatic logic [31:0] credit_word(int q, int amount);
    logic [2:0] cls = q[8:6];
    logic [5:0] destination = q[5:0];
    logic [22:0] bytes = amount;
    return {cls, destination, bytes};
  endfunction

  task automatic drive_north();
    if (fab_probe_early >= 0 && (!fab_rst_n || fab_release_edges == 1)) begin
      north_valid <= 1'b1;
      north_data <= credit_word(fab_probe_early, fab_probe_bytes);
    end else if (fab_probe_early >= 0 && fab_release_edges == 2) begin
      north_valid <= 1'b1;
      north_data <= credit_word(fab_probe_third, fab_probe_bytes);
      fab_probe_early = -1;
    end else if (ready_credit_pending && core_ready) begin
      north_valid <= 1'b1;
      north_data <= ready_credit_word;
      ready_credit_pending = 1'b0;
    end else if (north_fifo.size() > 0) begin
      north_valid <= 1'b1;
      north_data <= north_fifo.pop_front();
    end else if (credit_stream && credit_targets.size() > 0) begin
      if (credit_index >= credit_targets.size()) credit_index = 0;
      north_valid <= 1'b1;
      north_data <= credit_word(credit_targets[credit_index], credit_bytes);
      credit_index++;
    end else begin
      north_valid <= 1'b0;
      north_data <= random_word();
    end
  endtask

  // xorshift, so that +seed alone decides the stimulus
  function automatic logic [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  // beats

  function automatic void push_beat(logic [63:0] data, int kind);
    west_fifo.push_back(data);
    west_kind.push_back(kind);
    beats_pushed++;
  endfunction

  function automatic logic [63:0] head_word(int q, int length, int descriptor);
    logic [9:0] number = q;
    logic [7:0] length_m1 = length - 1;
    logic [23:0] field = descriptor;
    return {2'b00, number, length_m1, field, 20'h0};
  endfunction

  function automatic void config_write(int address, logic [63:0] data);
    logic [13:0] field = address;
    push_beat({2'b01, field, 48'h0}, BEAT_HEADER);
    push_beat(data, BEAT_DATA);
  endfunction

  function automatic void set_quantum(int q, int bytes);
    config_write(q, 64'(bytes));
  endfunction

  function automatic void set_group(int g, logic [63:0] bitmap);
    config_write('h400 + g, bitmap);
  endfunction

  function automatic void set_weight(int c, int value);
    config_write('h800 + c, 64'(value));
  endfunction

  function automatic void set_fanout(int f, int refill, int limit);
    logic [23:0] limit_field = limit;
    logic [15:0] refill_field = refill;
    config_write('h810 + f, {24'h0, limit_field, refill_field});
  endfunction

  function automatic void set_multicast_class(int m, int f);
    config_write('h840 + m, 64'(f));
  endfunction

  function automatic void global_control(int value);
    config_write('h880, 64'(value));
  endfunction

  function automatic void announce(int q);
    int length = qm_length_min[q];
    int descriptor = int'(random_word() & 32'hffffff);
    if (qm_length_max[q] > qm_length_min[q])
      length = qm_length_min[q] + random_below(qm_length_max[q] - qm_length_min[q] + 1);
    if (q >= 512)
      descriptor = (qm_group[q - 512] << 16) | (descriptor & 'hffff);
    qm_outstanding[q] = 1'b1;
    push_beat(head_word(q, length, descriptor), BEAT_HEAD);
  endfunction

  function automatic void activate(int q, int length_min, int length_max);
    qm_active[q] = 1'b1;
    qm_length_min[q] = length_min;
    qm_length_max[q] = length_max;
    if (!qm_outstanding[q]) announce(q);
  endfunction

  function automatic void deactivate_all();
    for (int q = 0; q < 576; q++) qm_active[q] = 1'b0;
  endfunction

  function automatic void send_credit(int q, int amount);
    north_fifo.push_back(credit_word(q, amount));
  endfunction

  function automatic int unicast(int destination, int cls);
    return cls * 64 + destination;
  endfunction

  function automatic logic [63:0] spread_group(int first, int count);
    logic [63:0] bitmap = '0;
    for (int i = 0; i < count; i++) bitmap[(first + 9 * i) % 64] = 1'b1;
    return bitmap;
  endfunction

  // waits

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // waits until every beat pushed so far has been taken, and every queued credit sent
  task automatic drain_west(int limit);
    longint target = beats_pushed;
    int waited = 0;
    while ((beats_done < target || north_fifo.size() > 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (beats_done < target)
      bench_fail($sformatf("west port left %0d beats untaken for %0d cycles", target - beats_done, limit));
  endtask

  // heads are announced while grants are disabled, so that the queue manager starts with every
  // head in the block and not with a backlog that one grant a cycle would never drain
  task automatic hold_grants();
    global_control(0);
    drain_west(400);
  endtask

  task automatic release_grants();
    drain_west(600);
    global_control(1);
    drain_west(100);
  endtask

  task automatic expect_grant(int q, int timeout, string what);
    longint earlier = model.grants_of[q];
    int waited = 0;
    while (model.grants_of[q] == earlier && waited < timeout) begin
      @(posedge core_clk);
      waited++;
    end
    if (model.grants_of[q] == earlier)
      bench_fail($sformatf("%s: queue %0d not granted within %0d cycles", what, q, timeout));
  endtask

  task automatic power_up();
    // the design's assertions are held off from time zero until every unit reset is set, and are
    // never held off again. a unit reset comes from a register without reset, which can read as
    // released at the first core edge while the unit still holds its power-up state
    if (cycle == 0) $assertoff;

    // both resets fall a quarter period in, before the first edge of either clock. held low from
    // time zero they would make no edge, and the synchronizers would keep their power-up state
    // until the first clock edge
    #(core_period * 0.25);
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;

    // arm the assertions between clock edges
    repeat (UNIT_RESET_EDGES) @(posedge core_clk);
    #(core_period * 0.1);
    $asserton;

    repeat (10 - UNIT_RESET_EDGES) @(posedge core_clk);
    #(core_period * 0.4);
    core_rst_n = 1'b1;
    #(fab_period * 0.3);
    fab_rst_n = 1'b1;
    checking = 1'b1;
    wait_ready(300);
  endtask

  task automatic wait_ready(int limit);
    int waited = 0;
    while (!core_ready && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!core_ready) bench_fail($sformatf("west_ready did not rise within %0d cycles of reset", limit));
    @(posedge core_clk);
  endtask

  function automatic void plenty_of_tokens();
    for (int f = 0; f < 32; f++) set_fanout(f, 'hffff, 'h200000);
  endfunction

  function automatic void print_figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  function automatic longint percent(longint part, longint whole);
    if (whole <= 0) return 0;
    return (200 * part + whole) / (2 * whole);
  endfunction

  // sustained workload

  // every multicast queue that the queue manager keeps busy must be served in a phase
  task automatic measure(string phase, int length, inout longint grants, inout longint cycles);
    longint start_grants = model.grants_total;
    longint start[64];
    for (int m = 0; m < 64; m++) start[m] = model.grants_of[512 + m];
    wait_cycles(length);
    grants += model.grants_total - start_grants;
    cycles += length;
    $display("phase %s: %0d grants in %0d cycles", phase, model.grants_total - start_grants, length);
    for (int m = 0; m < 64; m++)
      if (qm_active[512 + m] && model.grants_of[512 + m] == start[m])
        bench_fail($sformatf("phase %s: multicast queue %0d not granted in %0d cycles", phase, m, length));
  endtask

  // a busy unicast queue with credit and no multicast debt is eligible again within one round
  // of its class once its head is in the block, and no busy queue spends more than its quantum
  // plus 255 bytes in a round, nor a queue no longer kept busy more than its last cell. So once
  // its class has spent three times the sum of those since the queue's head arrived, the queue
  // has been passed over for two whole rounds.
  task automatic watch_starvation();
    while (starvation_watch) begin
      longint round_bytes[8] = '{0, 0, 0, 0, 0, 0, 0, 0};
      for (int q = 0; q < 512; q++)
        if (qm_active[q])
          round_bytes[q / 64] += model.quantum[q] + 255;
        else if (model.head_valid[q] || cycle - granted_at[q] < 5000)
          round_bytes[q / 64] += 256;
      for (int q = 0; q < 512; q++)
        if (qm_active[q] && !starved[q] && model.head_valid[q] && model.copy_bytes_lower[q] == 0
            && model.credit_lower[q] > 0
            && class_unicast_bytes[q / 64] - head_class_bytes[q] > 3 * round_bytes[q / 64]) begin
          starved[q] = 1'b1;
          bench_fail($sformatf("queue %0d passed over for two rounds: class %0d spent %0d bytes since its head arrived at cycle %0d",
                               q, q / 64, class_unicast_bytes[q / 64] - head_class_bytes[q], head_transfer_cycle[q]));
        end
      wait_cycles(50);
    end
  endtask

  task automatic test_workload();
    longint grants = 0;
    longint cycles = 0;
    power_up();
    plenty_of_tokens();
    for (int g = 0; g < 8; g++) set_group(g, spread_group(g, 4));
    hold_grants();

    // mixed unicast and multicast over every lane
    for (int c = 0; c < 8; c++)
      for (int k = 0; k < 16; k++) begin
        int q = unicast((4 * k + c) % 64, c);
        activate(q, 1, 256);
        credit_targets.push_back(q);
      end
    for (int c = 0; c < 8; c++) begin
      qm_group[c * 8 + 1] = c;
      activate(512 + c * 8 + 1, 1, 256);
    end
    release_grants();
    credit_bytes = 4096;
    credit_stream = 1'b1;
    wait_cycles(700);
    starvation_watch = 1'b1;
    fork
      watch_starvation();
    join_none
    measure("mixed", 2500, grants, cycles);

    // unicast on lane 0 only, credits spread over every unicast queue
    deactivate_all();
    credit_targets.delete();
    for (int q = 0; q < 512; q++) credit_targets.push_back(q);
    for (int c = 0; c < 8; c++)
      for (int d = 0; d < 64; d += 8) activate(unicast(d, c), 1, 256);
    wait_cycles(400);
    measure("lane0_spread_credits", 2500, grants, cycles);

    // unicast on lane 0 only, credits for the lane 0 queues alone
    credit_targets.delete();
    for (int c = 0; c < 8; c++)
      for (int d = 0; d < 64; d += 8) credit_targets.push_back(unicast(d, c));
    wait_cycles(300);
    measure("lane0_own_credits", 2500, grants, cycles);
    starvation_watch = 1'b0;

    print_figure("grant_rate_pct", percent(grants, cycles));
    print_figure("cycles", cycles);
  endtask

  // full-fanout multicast, then group-table writes under saturated multicast

  task automatic test_fanout();
    longint start_grants[8];
    longint start_copies;
    longint start_cycle;
    int probes[$];
    power_up();
    plenty_of_tokens();
    set_group(0, '1);
    hold_grants();
    for (int m = 0; m < 8; m++) begin
      qm_group[m] = 0;
      activate(512 + m, 128, 128);
    end
    release_grants();
    for (int d = 0; d < 64; d++) credit_targets.push_back(unicast(d, 0));

    // a credit of 256 bytes every fab_clk cycle brings each class 0 queue 3.6 bytes a cycle,
    // while the copies charge it 16, so every balance is in debt and every credit fails its
    // credit test when it arrives
    credit_bytes = 256;
    credit_stream = 1'b1;
    wait_cycles(700);

    start_copies = model.copies_total;
    start_cycle = cycle;
    for (int m = 0; m < 8; m++) start_grants[m] = model.grants_of[512 + m];
    wait_cycles(2000);
    begin
      longint copies = percent(model.copies_total - start_copies, cycle - start_cycle);
      int in_debt = 0;
      print_figure("copies_per_cycle_x100", copies);
      for (int d = 0; d < 64; d++)
        if (model.credit_settled_upper(unicast(d, 0)) < 0) in_debt++;
      $display("class 0 queues in credit debt at the end of the fanout window: %0d of 64", in_debt);
      if (in_debt < 64)
        bench_fail($sformatf("only %0d of 64 class 0 queues in credit debt in the fanout window", in_debt));
      if (copies < 800)
        bench_fail($sformatf("%0d copies per 100 cycles with credits at the full north rate on balances in debt, 800 expected",
                             copies));
    end
    for (int m = 0; m < 8; m++)
      if (model.grants_of[512 + m] == start_grants[m])
        bench_fail($sformatf("multicast queue %0d not granted in the fanout window", m));

    // group-table writes while multicast saturates the lanes. Group 1 always holds every
    // destination but 48 to 55 and group 2 only destination 62 or 63, and multicast queues
    // alternate between them, so a grant that read the table in the cycle of a write would
    // charge one copy where it should charge 56, or the reverse. Class 1 probes on destinations
    // 0 to 15 see the charges through their credit balances.
    deactivate_all();
    set_group(1, ~(64'hff << 48));
    set_group(2, 64'h1 << 63);
    credit_stream = 1'b0;
    credit_targets.delete();
    for (int d = 0; d < 16; d++) begin
      probes.push_back(unicast(d, 1));
      set_quantum(unicast(d, 1), 4095);
    end
    drain_west(400);
    foreach (probes[i]) begin
      credit_targets.push_back(probes[i]);
      activate(probes[i], 256, 256);
    end
    for (int m = 8; m < 16; m++) begin
      qm_group[m] = 1 + (m % 2);
      activate(512 + m, 128, 128);
    end
    credit_bytes = 512;
    credit_stream = 1'b1;
    for (int round = 0; round < 40; round++) begin
      wait_cycles(37 + round % 11);
      if (round % 2 == 0)
        set_group(1, ~(64'hff << 48));
      else
        set_group(2, 64'h1 << (62 + round % 4 / 2));
    end
    wait_cycles(100);
    $display("probe grants during the group writes: %0d", probe_grants(probes));

    // With multicast and credits stopped the probes spend what they hold. A copy counts in a
    // balance only once its class has provably advanced 18 times after it and after the last
    // grant or credit of its queue. Class 1 queues outside the groups, on a quantum of 64 and
    // with 256-byte cells, prove four advances with each grant.
    for (int m = 8; m < 16; m++) qm_active[512 + m] = 1'b0;
    credit_stream = 1'b0;
    for (int d = 48; d < 56; d++) begin
      set_quantum(unicast(d, 1), 64);
      send_credit(unicast(d, 1), 500000);
    end
    drain_west(100);
    for (int d = 48; d < 56; d++) activate(unicast(d, 1), 256, 256);
    begin
      longint landed_at = -1;
      for (int step = 0; step < 120 && landed_at < 0; step++) begin
        longint pending = 0;
        wait_cycles(10);
        foreach (probes[i]) pending += model.copy_pending_upper[probes[i]];
        if (pending == 0) landed_at = cycle;
      end
      wait_cycles(400);
      $display("probe grants after the drain: %0d, every copy known to have landed at cycle %0d",
               probe_grants(probes), landed_at);
      if (landed_at < 0)
        bench_fail("copies on the probes not known to have landed 1,200 cycles after the group writes");
    end
    expect_spent(probes, "after the group writes");

    // Every balance is now known exactly. A credit that brings each probe to 0 must give no
    // grant, which a copy charged too few would, and one more byte must give exactly one,
    // which a copy charged too many would not.
    foreach (probes[i]) begin
      int q = probes[i];
      if (model.credit_lower[q] != model.credit_upper[q])
        bench_fail($sformatf("probe %0d: credit balance %0d to %0d after the drain, not known exactly",
                             q, model.credit_lower[q], model.credit_upper[q]));
      else if (model.credit_upper[q] < 0)
        send_credit(q, int'(-model.credit_upper[q]));
    end
    begin
      longint earlier = probe_grants(probes);
      wait_cycles(400);
      if (probe_grants(probes) != earlier)
        bench_fail($sformatf("%0d probe grants on balances of exactly 0", probe_grants(probes) - earlier));
      foreach (probes[i]) send_credit(probes[i], 1);
      wait_cycles(400);
      $display("probe grants on a last credit of one byte each: %0d", probe_grants(probes) - earlier);
      if (probe_grants(probes) - earlier != probes.size())
        bench_fail($sformatf("%0d probe grants on a last credit of one byte each, %0d expected",
                             probe_grants(probes) - earlier, probes.size()));
    end
    expect_spent(probes, "after a credit of one byte");
    if (verbose)
      foreach (probes[i])
        $display("probe %0d: credit %0d to %0d, deficit %0d to %0d, head %b", probes[i],
                 model.credit_lower[probes[i]], model.credit_upper[probes[i]],
                 model.deficit_lower[probes[i]], model.deficit_upper[probes[i]], model.head_valid[probes[i]]);
  endtask

  // after a quiet spell, a queue with a head and credit surely left must have been granted
  function automatic void expect_spent(int queues[$], string what);
    foreach (queues[i]) begin
      int q = queues[i];
      if (model.head_valid[q] && model.credit_lower[q] > 0 && cycle - granted_at[q] > 300)
        bench_fail($sformatf("%s: queue %0d holds at least %0d bytes of credit and a head, but was not granted for %0d cycles",
                             what, q, model.credit_lower[q], cycle - granted_at[q]));
    end
  endfunction

  function automatic longint probe_grants(int probes[$]);
    longint total = 0;
    foreach (probes[i]) total += model.grants_of[probes[i]];
    return total;
  endfunction

  // uncontended head updates

  task automatic test_latency();
    int queues[$];
    int worst = 0;
    power_up();
    set_fanout(20, 'hffff, 'h200000);
    set_group(5, spread_group(1, 3));
    qm_group[20] = 5;
    qm_group[52] = 5;
    for (int c = 0; c < 8; c++) queues.push_back(unicast((9 * c) % 64, c));
    queues.push_back(512 + 20);
    queues.push_back(512 + 52);
    foreach (queues[i]) begin
      qm_length_min[queues[i]] = 16;
      qm_length_max[queues[i]] = 16;
      if (queues[i] < 512) send_credit(queues[i], 100000);
    end
    drain_west(200);
    wait_cycles(300);

    // first grants need a round advance, so they are not timed
    foreach (queues[i]) announce(queues[i]);
    foreach (queues[i]) expect_grant(queues[i], 600, "first grant");
    wait_cycles(40);

    for (int round = 0; round < 3; round++)
      foreach (queues[i]) begin
        int latency;
        announce(queues[i]);
        expect_grant(queues[i], 100, "uncontended grant");
        latency = int'(granted_at[queues[i]] - head_transfer_cycle[queues[i]]);
        if (latency != 6)
          bench_fail($sformatf("queue %0d granted %0d cycles after its head update, 6 expected", queues[i], latency));
        if (latency > worst) worst = latency;
        wait_cycles(30);
      end
    print_figure("head_to_grant_cycles", worst);

    // every unicast queue, one of each class at a time, is granted on round advances that its
    // own waiting head asks for. The head waits without credit until a credit of one cell comes.
    // The first cell may spend a quantum left by earlier advances, the second needs an advance.
    for (int d = 0; d < 64; d++)
      for (int turn = 0; turn < 2; turn++) begin
        longint earlier[8];
        int waited = 0;
        bit pending = 1'b1;
        for (int c = 0; c < 8; c++) begin
          int q = unicast(d, c);
          earlier[c] = model.grants_of[q];
          qm_length_min[q] = 256;
          qm_length_max[q] = 256;
          announce(q);
        end
        drain_west(100);
        wait_cycles(8);
        for (int c = 0; c < 8; c++) send_credit(unicast(d, c), 256);
        while (pending && waited < 300) begin
          @(posedge core_clk);
          waited++;
          pending = 1'b0;
          for (int c = 0; c < 8; c++)
            if (model.grants_of[unicast(d, c)] == earlier[c]) pending = 1'b1;
        end
        for (int c = 0; c < 8; c++)
          if (model.grants_of[unicast(d, c)] == earlier[c])
            bench_fail($sformatf("queue %0d with its head waiting not granted within 300 cycles of a credit for its cell %0d",
                                 unicast(d, c), turn + 1));
      end

    classes_alike(3, 4);
    classes_alike(2, 4);
  endtask

  // Two classes set up alike, each on a quantum of 64 bytes with two queues of 64-byte cells
  // (destinations 0 and 9) and one of 256-byte cells (destination 1), and nothing else in the
  // block. The two classes take turns in arbitration and their rounds follow the same rules, so
  // each queue must take a like share of what its twin in the other class takes, within a
  // factor of 1.25.
  task automatic classes_alike(int first, int second);
    int destinations[3] = '{0, 9, 1};
    int lengths[3] = '{64, 64, 256};
    int classes[2];
    longint earlier[2][3];
    classes[0] = first;
    classes[1] = second;
    foreach (classes[k])
      foreach (destinations[i]) begin
        set_quantum(unicast(destinations[i], classes[k]), 64);
        send_credit(unicast(destinations[i], classes[k]), 1000000);
      end
    drain_west(200);
    wait_cycles(50);
    foreach (classes[k])
      foreach (destinations[i]) activate(unicast(destinations[i], classes[k]), lengths[i], lengths[i]);
    wait_cycles(200);
    foreach (classes[k])
      foreach (destinations[i]) earlier[k][i] = model.grants_of[unicast(destinations[i], classes[k])];
    wait_cycles(3000);
    foreach (destinations[i]) begin
      longint got[2];
      foreach (classes[k]) got[k] = model.grants_of[unicast(destinations[i], classes[k])] - earlier[k][i];
      $display("destination %0d of classes %0d and %0d: %0d and %0d grants", destinations[i], first, second,
               got[0], got[1]);
      if (4 * got[0] > 5 * got[1] || 4 * got[1] > 5 * got[0])
        bench_fail($sformatf("destination %0d of classes %0d and %0d, set up alike, got %0d and %0d grants",
                             destinations[i], first, second, got[0], got[1]));
    end
    deactivate_all();
    wait_cycles(100);
  endtask

  // core reset alone, twice, in mid-traffic

  task automatic test_core_reset();
    longint multicast_mark;
    power_up();
    plenty_of_tokens();
    for (int g = 0; g < 4; g++) set_group(g, spread_group(g, 6));
    hold_grants();
    for (int c = 0; c < 8; c++)
      for (int k = 0; k < 8; k++) begin
        int q = unicast((8 * k + c + 1) % 64, c);
        activate(q, 1, 256);
        credit_targets.push_back(q);
      end
    for (int m = 0; m < 4; m++) begin
      qm_group[m * 9] = m;
      activate(512 + m * 9, 1, 256);
    end
    release_grants();
    credit_bytes = 2048;
    credit_stream = 1'b1;
    wait_cycles(600);

    for (int round = 0; round < 2; round++) begin
      int probe = unicast(2 + round, 6);
      int dropped = unicast(40 + round, 6);
      longint start_grants;
      qm_length_min[probe] = 256;
      qm_length_max[probe] = 256;
      qm_length_min[dropped] = 64;
      qm_length_max[dropped] = 64;
      first_after_reset = probe;

      // the last configuration write before the reset moves multicast queue 0 to a fanout class
      // without tokens, and the reset must give the queue its own class back
      set_fanout(30, 0, 0);
      set_multicast_class(0, 30);
      drain_west(200);

      // assert between edges, with beats offered
      @(posedge core_clk);
      #(core_period * (0.3 + 0.35 * round));
      if (!(west_valid && west_ready))
        $display("note: west_valid %b west_ready %b as core reset is asserted", west_valid, west_ready);
      core_rst_n = 1'b0;
      credit_stream = 1'b0;
      for (int i = 0; i < 6; i++) send_credit(dropped, 4096);
      repeat (7) @(posedge core_clk);
      #(core_period * (0.6 - 0.3 * round));
      core_rst_n = 1'b1;

      // the credit stream stops 40 cycles after release, well before the banks are ready
      wait_cycles(40);
      north_fifo.delete();
      ready_credit_word = credit_word(probe, 512);
      ready_credit_pending = 1'b1;
      wait_ready(200);
      multicast_mark = model.multicast_total;
      if (head_transfer_cycle[probe] != ready_cycle)
        bench_fail($sformatf("first beat after core reset transferred at cycle %0d, west_ready rose at %0d",
                             head_transfer_cycle[probe], ready_cycle));

      // the probe's credit of two cells came on the first fab_clk edge that could carry it
      start_grants = model.grants_of[probe];
      qm_active[probe] = 1'b1;
      expect_grant(probe, 300, "credit after core reset");
      expect_grant(probe, 300, "second cell on the credit after core reset");
      qm_active[probe] = 1'b0;
      announce(dropped);
      credit_stream = 1'b1;
      wait_cycles(500);
      if (model.grants_of[dropped] != 0)
        bench_fail("queue credited only during core reset was granted");
      send_credit(dropped, 64);
      expect_grant(dropped, 400, "credit after reset settles");

      // every fanout class leaves reset without tokens
      if (model.multicast_total != multicast_mark)
        bench_fail($sformatf("%0d multicast grants after core reset before any refill was written",
                             model.multicast_total - multicast_mark));
      set_fanout(0, 'hffff, 'h200000);
      expect_grant(512, 400, "multicast queue 0 in its own fanout class after core reset");
      wait_cycles(200);
    end
  endtask

  // fabric reset alone, twice, in mid-traffic with credits that each pay exactly one cell

  task automatic test_fab_reset();
    int free_queues[$];
    power_up();
    hold_grants();
    for (int k = 0; k < 32; k++) begin
      int q = unicast((2 * k + 1) % 64, k % 4);
      activate(q, 200, 200);
      credit_targets.push_back(q);
    end
    for (int k = 0; k < 8; k++) begin
      free_queues.push_back(unicast(8 * k + 4, 7));
      send_credit(unicast(8 * k + 4, 7), 1000000);
    end
    foreach (free_queues[i]) activate(free_queues[i], 1, 256);
    release_grants();
    credit_bytes = 200;
    credit_stream = 1'b1;
    wait_cycles(900);

    for (int round = 0; round < 2; round++) begin
      int early = unicast(40 + round, 5);
      int third = unicast(50 + round, 5);
      longint free_before;
      qm_length_min[early] = 100;
      qm_length_max[early] = 100;
      qm_length_min[third] = 100;
      qm_length_max[third] = 100;
      announce(early);
      announce(third);
      wait_cycles(20);

      @(posedge fab_clk);
      #(fab_period * (0.35 + 0.3 * round));
      fab_probe_early = early;
      fab_probe_third = third;
      fab_probe_bytes = 100;
      free_before = free_grants(free_queues);
      fab_rst_n = 1'b0;
      repeat (6) @(posedge fab_clk);
      #(fab_period * (0.6 - 0.3 * round));
      fab_rst_n = 1'b1;
      repeat (3) @(posedge fab_clk);
      if (free_grants(free_queues) == free_before)
        bench_fail("no grant while the fabric reset was asserted");

      expect_grant(third, 300, "credit on the third fab_clk edge after fabric reset");
      wait_cycles(400);
      if (model.grants_of[early] != 0)
        bench_fail("queue credited only on the first two fab_clk edges after fabric reset was granted");
    end

    // with the credits stopped every queue spends what it was given, so a credit applied twice
    // shows as a grant beyond the credits sent
    credit_stream = 1'b0;
    wait_cycles(600);
    expect_spent(credit_targets, "after the fabric resets");

    // pending sums with bit 14 or 15 set: one class 6 queue in each lane takes a single credit
    // of 16 or 32 KB plus a few cells and must spend it to the cell
    deactivate_all();
    wait_cycles(100);
    for (int d = 0; d < 8; d++) begin
      set_quantum(unicast(d, 6), 4095);
      activate(unicast(d, 6), 256, 256);
    end
    drain_west(200);
    wait_cycles(50);
    for (int d = 0; d < 8; d++) send_credit(unicast(d, 6), ((d % 2 == 0) ? 16384 : 32768) + 256 * (d + 1));
    wait_cycles(1800);
    for (int d = 0; d < 8; d++) begin
      longint expected = ((d % 2 == 0) ? 64 : 128) + d + 1;
      if (model.grants_of[unicast(d, 6)] != expected)
        bench_fail($sformatf("queue %0d granted %0d times on one credit of %0d bytes, %0d cells expected",
                             unicast(d, 6), model.grants_of[unicast(d, 6)], 256 * expected, expected));
    end
    deactivate_all();
    wait_cycles(100);

    // a balance credited past its top end saturates there and stays positive. The second credit,
    // taken in an update of its own, would take the balance 744 bytes past 2^23 - 1.
    begin
      int topped = unicast(24, 3);
      send_credit(topped, 'h7ffeff);
      drain_west(100);
      wait_cycles(40);
      send_credit(topped, 1000);
      drain_west(100);
      wait_cycles(40);
      activate(topped, 256, 256);
      expect_grant(topped, 300, "balance credited past its top end");
      qm_active[topped] = 1'b0;
    end

    pending_sums_busy_lane();
  endtask

  // Pending sums held in a busy lane. The lane 0 queues of destinations 16, 32, 48 and 56 of
  // every class keep lane 0 busy with the charges of 1-byte cells, while the destination 8
  // queue of each class, with credit and no head, takes two more credits whose amounts differ
  // from class to class. Their sums wait for a slot, since those queues pass their credit test.
  // Each total is one byte past a whole number of cells, and must be spent to the cell.
  task automatic pending_sums_busy_lane();
    int busy[$];
    longint earlier[8];
    for (int c = 0; c < 8; c++) begin
      set_quantum(unicast(8, c), 4095);
      send_credit(unicast(8, c), 211);
      for (int d = 16; d < 64; d += 16) busy.push_back(unicast(d, c));
      busy.push_back(unicast(56, c));
    end
    foreach (busy[i]) send_credit(busy[i], 100000);
    drain_west(200);
    wait_cycles(50);
    foreach (busy[i]) activate(busy[i], 1, 1);
    wait_cycles(200);
    for (int c = 0; c < 8; c++) send_credit(unicast(8, c), 512 * (c + 2) + 3);
    for (int c = 7; c >= 0; c--) send_credit(unicast(8, c), 512 * (c + 2) + 43);
    drain_west(100);
    wait_cycles(50);
    deactivate_all();
    wait_cycles(200);

    for (int c = 0; c < 8; c++) begin
      earlier[c] = model.grants_of[unicast(8, c)];
      activate(unicast(8, c), 256, 256);
    end
    wait_cycles(800);
    deactivate_all();
    for (int c = 0; c < 8; c++) begin
      longint expected = 4 * c + 10;
      longint got = model.grants_of[unicast(8, c)] - earlier[c];
      if (got != expected)
        bench_fail($sformatf("queue %0d granted %0d cells on credits held in a busy lane, %0d expected",
                             unicast(8, c), got, expected));
    end
  endtask

  function automatic longint free_grants_range(int first, int count);
    longint total = 0;
    for (int q = first; q < first + count; q++) total += model.audit_grants[q];
    return total;
  endfunction

  function automatic longint free_grants(int queues[$]);
    longint total = 0;
    foreach (queues[i]) total += model.grants_of[queues[i]];
    return total;
  endfunction

  // configuration writes during traffic

  task automatic test_config();
    int unicast_queues[$];
    longint walk_start[512];
    longint walk_bytes[512];
    longint mark;
    longint multicast_mark;
    int idle_queue = unicast(63, 2);
    power_up();
    plenty_of_tokens();
    for (int g = 0; g < 4; g++) set_group(g, spread_group(g * 3, 5));
    hold_grants();
    for (int c = 0; c < 4; c++)
      for (int k = 0; k < 16; k++) begin
        int q = unicast((4 * k + c) % 64, c);
        if (q == idle_queue) continue;
        unicast_queues.push_back(q);
        activate(q, 1, 256);
        credit_targets.push_back(q);
      end
    for (int m = 32; m < 36; m++) begin
      qm_group[m] = m % 4;
      activate(512 + m, 1, 256);
    end
    for (int m = 40; m < 42; m++) begin
      qm_group[m] = m % 4;
      activate(512 + m, 1, 256);
    end
    release_grants();
    credit_bytes = 4096;
    credit_stream = 1'b1;
    wait_cycles(600);

    // quanta and class weights
    for (int i = 0; i < 16; i++)
      set_quantum(unicast_queues[random_below(unicast_queues.size())], 64 + random_below(4001));
    wait_cycles(300);
    set_weight(0, 3);
    set_weight(1, 1);
    set_weight(2, 0);
    set_weight(4, 2);
    wait_cycles(300);
    set_weight(2, 5);
    wait_cycles(200);

    // group table
    for (int round = 0; round < 8; round++) begin
      set_group(round % 4, {random_word(), random_word()});
      wait_cycles(45);
    end

    // a multicast queue moved to an empty fanout class stops once a refill period has passed,
    // because the counter keeps its tokens until its next refill
    set_fanout(31, 0, 0);
    set_multicast_class(33, 31);
    drain_west(400);
    wait_cycles(300);
    mark = model.grants_of[512 + 33];
    wait_cycles(400);
    if (model.grants_of[512 + 33] != mark)
      bench_fail("multicast queue 33 granted from a fanout class without tokens");
    set_fanout(31, 'h4000, 'h8000);
    expect_grant(512 + 33, 700, "multicast after its fanout class was refilled");
    set_fanout(0, 1024, 2048);
    wait_cycles(200);

    // global control: recompute walk with grants enabled
    global_control(1);
    drain_west(400);
    multicast_mark = model.multicast_total;
    wait_cycles(60);
    if (model.multicast_total == multicast_mark)
      bench_fail("no multicast grant during the recompute walk");
    // after the walk every busy unicast queue that holds credit and no multicast debt must be
    // served within the rounds that its quantum needs to cover a 256-byte cell. In one round no
    // queue spends more than its quantum plus 255 bytes, so a class that has spent n + 1 times
    // the sum of those since the walk has completed n rounds.
    for (int q = 0; q < 512; q++) begin
      walk_start[q] = model.grants_of[q];
      walk_bytes[q] = model.bytes_of[q];
    end
    wait_cycles(1500);
    for (int c = 0; c < 4; c++) begin
      longint round_bytes = 0;
      longint spent = 0;
      foreach (unicast_queues[i])
        if (unicast_queues[i] / 64 == c) begin
          round_bytes += model.quantum[unicast_queues[i]] + 255;
          spent += model.bytes_of[unicast_queues[i]] - walk_bytes[unicast_queues[i]];
        end
      foreach (unicast_queues[i]) begin
        int q = unicast_queues[i];
        longint rounds = (256 + model.quantum[q] - 1) / model.quantum[q] + 1;
        if (q / 64 == c && model.grants_of[q] == walk_start[q] && model.copy_bytes_lower[q] == 0
            && model.credit_lower[q] > 0 && model.head_valid[q] && spent > (rounds + 1) * round_bytes)
          bench_fail($sformatf("queue %0d (quantum %0d) not granted after the recompute walk while class %0d spent %0d bytes, more than %0d rounds",
                               q, model.quantum[q], c, spent, rounds));
      end
    end

    // grants disabled and enabled again
    global_control(0);
    drain_west(400);
    wait_cycles(10);
    mark = model.grants_total;
    wait_cycles(150);
    if (model.grants_total != mark)
      bench_fail("grants while grant enable is clear");
    global_control(1);
    drain_west(400);
    mark = model.unicast_total;
    wait_cycles(300);
    if (model.unicast_total == mark)
      bench_fail("no unicast grant after grants were enabled again");

    // multicast queues 24 and 63 hold heads on an empty fanout class while head updates of
    // queues 600 and 1023, which share their low six bits, arrive; a taken update would replace
    // their heads
    set_fanout(30, 0, 0);
    set_multicast_class(24, 30);
    set_multicast_class(63, 30);
    qm_group[24] = 1;
    qm_group[63] = 2;
    drain_west(200);
    wait_cycles(300);
    announce(512 + 24);
    announce(512 + 63);
    drain_west(100);
    wait_cycles(20);

    // beats that must be ignored, and a data beat that looks like a head update
    push_beat({2'b10, 62'h0}, BEAT_OTHER);
    push_beat({2'b11, random_word(), 30'h0}, BEAT_OTHER);
    push_beat(head_word(600, 16, 'h123456), BEAT_HEAD);
    push_beat(head_word(1023, 16, 'h123456), BEAT_HEAD);
    send_credit(idle_queue, 100000);
    set_group(200, head_word(idle_queue, 16, 'h0000ab));
    config_write('h0300, head_word(idle_queue, 16, 'h0000cd));
    wait_cycles(400);
    if (model.grants_of[idle_queue] != 0)
      bench_fail("a configuration data beat was taken as a head update");
    mark = model.grants_of[512 + 24];
    multicast_mark = model.grants_of[512 + 63];
    set_fanout(30, 'hffff, 'h200000);
    wait_cycles(400);
    if (model.grants_of[512 + 24] == mark || model.grants_of[512 + 63] == multicast_mark)
      bench_fail("multicast queue 24 or 63 not granted after its fanout class was refilled");
  endtask

  // class shares against weights

  // every class is kept eligible, so the class served next follows from the weight counters
  // and the last class granted. The counters are not visible, so the tracker starts from every
  // possible state and keeps those that the grants seen so far allow.

  typedef struct {
    int counter[8];
    int last;
  } order_state_t;

  bit           order_tracking = 1'b0;
  int           order_weight[8];
  order_state_t order_states[$];
  longint       order_last_cycle = NEVER;
  int           round_robin_last[8];
  bit           round_robin_active[8][64];

  function automatic void order_restart();
    int combinations = 8;
    order_states.delete();
    for (int c = 0; c < 8; c++) combinations *= order_weight[c] + 1;
    for (int index = 0; index < combinations; index++) begin
      order_state_t state;
      int rest = index;
      for (int c = 0; c < 8; c++) begin
        state.counter[c] = rest % (order_weight[c] + 1);
        rest /= order_weight[c] + 1;
      end
      state.last = rest;
      order_states.push_back(state);
    end
  endfunction

  function automatic int order_pick(inout order_state_t state);
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 1; i <= 8; i++) begin
        int c = (state.last + i) % 8;
        if (state.counter[c] > 0) return c;
      end
      for (int c = 0; c < 8; c++) state.counter[c] = order_weight[c];
    end
    return (state.last + 1) % 8;
  endfunction

  function automatic void order_grant(int q);
    int c = (q < 512) ? q / 64 : (q - 512) / 8;
    order_state_t kept[$];
    if (cycle - order_last_cycle != 1) order_restart();
    order_last_cycle = cycle;
    foreach (order_states[i]) begin
      order_state_t state = order_states[i];
      if (order_pick(state) == c) begin
        if (state.counter[c] > 0) state.counter[c]--;
        state.last = c;
        kept.push_back(state);
      end
    end
    if (kept.size() == 0) begin
      bench_fail($sformatf("class %0d granted out of the weighted round-robin order", c));
      order_restart();
    end else begin
      order_states = kept;
    end

  endfunction

  function automatic void round_robin_grant(int q);
    int c = q / 64;
    if (q < 512) begin
      int d = q % 64;
      if (order_tracking && round_robin_last[c] >= 0) begin
        int expected = round_robin_last[c];
        for (int i = 1; i <= 64; i++)
          if (round_robin_active[c][(round_robin_last[c] + i) % 64]) begin
            expected = (round_robin_last[c] + i) % 64;
            break;
          end
        if (expected != d)
          bench_fail($sformatf("class %0d granted destination %0d, round robin after %0d gives %0d",
                               c, d, round_robin_last[c], expected));
      end
      round_robin_last[c] = d;
    end
  endfunction

  task automatic shares_window(int weights[8], int length);
    longint start[8];
    longint start_grants = model.grants_total;
    longint start_cycle = cycle;
    longint total;
    longint idle;
    int weight_sum = 0;
    foreach (weights[c]) weight_sum += weights[c];
    foreach (weights[c]) start[c] = model.class_grants[c];
    while (model.grants_total - start_grants < length) @(posedge core_clk);
    total = model.grants_total - start_grants;
    idle = (cycle - start_cycle) - total;
    if (idle > 0)
      $display("note: %0d cycles without a grant in the shares window", idle);
    foreach (weights[c]) begin
      longint got = model.class_grants[c] - start[c];
      real expected = real'(total) * weights[c] / weight_sum;
      real bound = 2.0 * weights[c] * (weight_sum - weights[c]) / weight_sum * (idle + 1);
      $display("class %0d weight %0d: %0d grants of %0d, %0.1f due, bound %0.2f",
               c, weights[c], got, total, expected, bound);
      if (weights[c] == 0 && got != 0)
        bench_fail($sformatf("class %0d of weight 0 served while other classes were eligible", c));
      if (real'(got) - expected > bound || expected - real'(got) > bound)
        bench_fail($sformatf("class %0d got %0d grants, %0.1f expected within %0.2f", c, got, expected, bound));
    end
  endtask

  int order_sets[4][8] = '{'{4, 4, 3, 3, 2, 2, 1, 1}, '{4, 3, 3, 2, 2, 1, 1, 1}, '{3, 1, 1, 1, 1, 1, 1, 1},
                           '{2, 1, 1, 1, 1, 1, 3, 1}};

  task automatic test_shares();
    int reset_weights[8] = '{1, 1, 1, 1, 1, 1, 1, 1};
    int first[8] = '{1, 3, 0, 2, 5, 1, 4, 2};
    int second[8] = '{4, 1, 0, 2, 1, 3, 2, 5};
    power_up();
    for (int q = 0; q < 512; q++) begin
      round_robin_active[q / 64][q % 64] = 1'b1;
      send_credit(q, 100000);
    end
    hold_grants();
    for (int q = 0; q < 512; q++) activate(q, 1, 1);
    release_grants();

    // 1-byte cells on the reset quantum of 256 bytes, so that no round advance falls inside a
    // window, and every queue of every class busy for the round-robin order
    wait_cycles(400);
    order_weight = reset_weights;
    order_last_cycle = NEVER;
    order_tracking = 1'b1;
    shares_window(reset_weights, 1000);
    order_tracking = 1'b0;
    for (int c = 0; c < 8; c++) set_weight(c, first[c]);
    drain_west(1000);
    wait_cycles(100);
    order_weight = first;
    order_last_cycle = NEVER;
    order_tracking = 1'b1;
    shares_window(first, 3000);
    order_tracking = 1'b0;
    for (int c = 0; c < 8; c++) set_weight(c, second[c]);
    drain_west(1000);
    wait_cycles(100);
    order_weight = second;
    order_last_cycle = NEVER;
    order_tracking = 1'b1;
    shares_window(second, 2100);
    order_tracking = 1'b0;

    // weights under which class 7 has used its counter while the last class granted is each of
    // classes 0 to 6 and only classes before that one still hold a count
    foreach (order_sets[i]) begin
      for (int c = 0; c < 8; c++) set_weight(c, order_sets[i][c]);
      drain_west(1000);
      wait_cycles(100);
      order_weight = order_sets[i];
      order_last_cycle = NEVER;
      order_tracking = 1'b1;
      shares_window(order_sets[i], 600);
      order_tracking = 1'b0;
    end

    // with every weight at 0 each cycle reloads, and the classes take turns in plain round robin
    for (int c = 0; c < 8; c++) set_weight(c, 0);
    drain_west(1000);
    wait_cycles(100);
    order_weight = '{0, 0, 0, 0, 0, 0, 0, 0};
    order_last_cycle = NEVER;
    order_tracking = 1'b1;
    turns_window(400);
    order_tracking = 1'b0;
  endtask

  task automatic turns_window(int length);
    longint start[8];
    longint start_grants = model.grants_total;
    longint start_cycle = cycle;
    longint idle;
    foreach (start[c]) start[c] = model.class_grants[c];
    while (model.grants_total - start_grants < length) @(posedge core_clk);
    idle = (cycle - start_cycle) - length;
    foreach (start[c]) begin
      longint got = model.class_grants[c] - start[c];
      $display("class %0d weight 0: %0d grants of %0d", c, got, length);
      if (got * 8 < length - 8 * (idle + 1) || got * 8 > length + 8 * (idle + 1))
        bench_fail($sformatf("class %0d got %0d of %0d grants with every weight at 0", c, got, length));
    end
  endtask

  // deficit rounds: an idle or credit-starved queue does not hold its class back, multicast debt
  // beyond a quantum, and charges in flight across round advances

  task automatic test_debt();
    longint class_medians[8];
    int starved = unicast(10, 3);
    int waiting = unicast(11, 3);
    int idle = unicast(12, 3);
    int references[$];
    int indebted = unicast(2, 5);
    int shortened = unicast(62, 7);
    logic [63:0] group = '0;
    power_up();

    // every deficit is 0 after core reset, so a class 7 queue cut to a quantum of one byte
    // before its class has any head needs an advance for its first 256-byte cell and 256 more
    // for its second, which the model's deficit bound checks
    set_quantum(shortened, 1);
    send_credit(shortened, 512);
    drain_west(100);
    wait_cycles(20);
    activate(shortened, 256, 256);
    expect_grant(shortened, 300, "class 7 queue on a quantum of one byte after core reset");
    qm_active[shortened] = 1'b0;

    qm_length_min[starved] = 64;
    qm_length_max[starved] = 64;
    qm_length_min[waiting] = 256;
    qm_length_max[waiting] = 256;
    qm_length_min[idle] = 64;
    qm_length_max[idle] = 64;
    send_credit(starved, 64);
    send_credit(waiting, 1000000);
    send_credit(idle, 1000000);
    drain_west(100);
    wait_cycles(100);
    announce(starved);
    announce(waiting);
    announce(idle);
    expect_grant(starved, 300, "class 3 first round");
    expect_grant(waiting, 300, "class 3 first round");
    expect_grant(idle, 300, "class 3 first round");
    wait_cycles(20);

    // the starved queue has deficit but no credit, the idle queue has deficit but no head
    announce(starved);
    for (int i = 0; i < 5; i++) begin
      announce(waiting);
      expect_grant(waiting, 400, "queue in debt behind a starved and an idle queue");
    end
    send_credit(starved, 64);
    expect_grant(starved, 400, "starved queue after its credit");

    // class 5: sixteen reference queues, one queue charged by two multicast queues each round
    set_fanout(8, 'hffff, 'h200000);
    set_fanout(9, 'hffff, 'h200000);
    group[2] = 1'b1;
    group[3] = 1'b1;
    group[4] = 1'b1;
    set_group(10, group);
    for (int d = 16; d < 32; d++) begin
      references.push_back(unicast(d, 5));
      send_credit(unicast(d, 5), 500000);
    end
    send_credit(indebted, 500000);
    hold_grants();
    foreach (references[i]) activate(references[i], 256, 256);
    activate(indebted, 256, 256);
    qm_group[40] = 10;
    qm_group[41] = 10;
    activate(512 + 40, 256, 256);
    activate(512 + 41, 256, 256);
    release_grants();
    wait_cycles(300);

    model.audit_start(5, references);
    wait_cycles(4000);
    model.audit_references(5);
    $display("class 5 audit: %0d rounds at most, indebted queue %0d unicast grants %0d copy bytes %0d, multicast %0d",
             model.audit_rounds(5), indebted, model.audit_grants[indebted],
             model.audit_copy_bytes[indebted],
             model.grants_of[512 + 40] + model.grants_of[512 + 41]);
    model.audit_stop(5);

    // classes 1 and 6 on small quanta, each under the round audit for more than 64 rounds
    deactivate_all();
    wait_cycles(200);
    small_quantum_audit(1);
    small_quantum_audit(6);

    // deep debt in every queue: eight queues of each class at a time, one in each lane, with a
    // quantum of 64 bytes and 256-byte cells, so that a queue needs about four advances after
    // each grant. Queues alike take like shares of their class. The shares are not exact,
    // because a word refreshed after more than three advances gets only three quanta, and a
    // lane refreshes its lowest words first, so each queue is held to within a factor of 1.5
    // and two cells of the class median. The classes are alike as well, so the medians of each
    // class, added over the steps, are held to within a factor of 1.25 of the middle class.
    deactivate_all();
    wait_cycles(300);
    for (int c = 0; c < 8; c++) class_medians[c] = 0;
    for (int step = 0; step < 8; step++) begin
      longint earlier[8][8];
      for (int c = 0; c < 8; c++)
        for (int k = 0; k < 8; k++) begin
          set_quantum(unicast(8 * step + k, c), 64);
          send_credit(unicast(8 * step + k, c), 1000000);
        end
      drain_west(400);
      for (int c = 0; c < 8; c++)
        for (int k = 0; k < 8; k++) activate(unicast(8 * step + k, c), 256, 256);
      wait_cycles(300);
      for (int c = 0; c < 8; c++)
        for (int k = 0; k < 8; k++) earlier[c][k] = model.grants_of[unicast(8 * step + k, c)];
      wait_cycles(1200);
      for (int c = 0; c < 8; c++) begin
        longint counts[$];
        longint median;
        string line = "";
        for (int k = 0; k < 8; k++) begin
          int q = unicast(8 * step + k, c);
          line = {line, $sformatf(" %0d", model.grants_of[q] - earlier[c][k])};
          if (model.copy_bytes_lower[q] == 0) counts.push_back(model.grants_of[q] - earlier[c][k]);
        end
        if (verbose) $display("class %0d destinations %0d to %0d in debt:%s", c, 8 * step, 8 * step + 7, line);
        if (counts.size() == 0) continue;
        counts.sort();
        median = counts[counts.size() / 2];
        class_medians[c] += median;
        for (int k = 0; k < 8; k++) begin
          int q = unicast(8 * step + k, c);
          longint got = model.grants_of[q] - earlier[c][k];
          if (model.copy_bytes_lower[q] != 0) continue;
          if (2 * got > 3 * median + 4 || 3 * got < 2 * median - 6)
            bench_fail($sformatf("queue %0d got %0d grants in a class of queues alike in debt, median %0d (grants%s)",
                                 q, got, median, line));
        end
      end
      deactivate_all();
      wait_cycles(200);
    end
    begin
      longint sorted[8] = class_medians;
      longint middle;
      sorted.sort();
      middle = sorted[4];
      $display("class medians added over the steps in debt: %0d %0d %0d %0d %0d %0d %0d %0d", class_medians[0],
               class_medians[1], class_medians[2], class_medians[3], class_medians[4], class_medians[5],
               class_medians[6], class_medians[7]);
      for (int c = 0; c < 8; c++)
        if (4 * class_medians[c] > 5 * middle || 5 * class_medians[c] < 4 * middle)
          bench_fail($sformatf("class %0d: medians in debt add up to %0d grants, %0d in the middle class",
                               c, class_medians[c], middle));
    end
  endtask

  // 16 reference queues of 64-byte cells on a quantum of 64 bytes, two in each lane, one queue in
  // each lane with 256-byte cells, which is in debt for three rounds after each grant and must
  // not be granted sooner, and one in each lane with 128-byte cells on a quantum of 128. The
  // quanta are written right after the global control write that holds grants, so that the
  // first of them reach the lanes during its recompute walk.
  task automatic small_quantum_audit(int c);
    int references[$];
    hold_grants();
    for (int d = 0; d < 64; d++) set_quantum(unicast(d, c), (d < 56) ? 64 : 128);
    for (int d = 0; d < 16; d++) begin
      references.push_back(unicast(d, c));
      send_credit(unicast(d, c), 500000);
    end
    for (int d = 48; d < 64; d++) send_credit(unicast(d, c), 500000);
    foreach (references[i]) activate(references[i], 64, 64);
    for (int d = 48; d < 56; d++) activate(unicast(d, c), 256, 256);
    for (int d = 56; d < 64; d++) activate(unicast(d, c), 128, 128);
    release_grants();
    wait_cycles(300);
    model.audit_start(c, references);
    wait_cycles(3000);
    model.audit_references(c);
    $display("class %0d audit: %0d rounds at most, queues in debt granted %0d times, on a quantum of 128 %0d times",
             c, model.audit_rounds(c), free_grants_range(unicast(48, c), 8), free_grants_range(unicast(56, c), 8));
    model.audit_stop(c);
    deactivate_all();
    wait_cycles(200);
    for (int d = 0; d < 64; d++) set_quantum(unicast(d, c), 256);
  endtask

  // every queue once: exact credit on each unicast queue beside neighbours without credit,
  // every multicast queue under fanout classes that ration it, then every unicast queue as a
  // round reference, with one queue of two cells' quantum and one of half a cell in each lane

  int sweep_double[4] = '{8, 17, 26, 35};
  int sweep_half[4] = '{20, 29, 38, 47};

  function automatic bit sweep_special(int d);
    foreach (sweep_double[i]) if (d == sweep_double[i] || d == sweep_half[i]) return 1'b1;
    return d == 63;
  endfunction

  task automatic test_sweep();
    int references[$];
    int paid[$];
    int unpaid[$];
    int queues[$];
    power_up();
    set_group(7, 64'h1 << 63);
    for (int f = 0; f < 32; f++) begin
      int refill = 'h100 + random_below('h400);
      set_fanout(f, refill, refill + random_below('h8000));
    end
    hold_grants();
    for (int q = 0; q < 512; q++)
      if (q % 64 != 63) begin
        if ((q + q / 64) % 2 == 0) begin
          paid.push_back(q);
          activate(q, 100, 100);
        end else begin
          unpaid.push_back(q);
          qm_length_min[q] = 100;
          qm_length_max[q] = 100;
          announce(q);
        end
      end
    for (int m = 0; m < 64; m++) begin
      qm_group[m] = 7;
      activate(512 + m, 1, 256);
    end
    release_grants();

    // credits reach queues whose credit test fails while the lanes carry charges, so every word
    // takes its credit in an update of its own with no walk to follow
    foreach (paid[i]) send_credit(paid[i], 200);
    drain_west(1000);
    wait_cycles(1800);

    // two 100-byte cells on 200 bytes of credit, none without credit, and multicast copies only
    // to destination 63
    foreach (paid[i])
      if (model.grants_of[paid[i]] != 2)
        bench_fail($sformatf("queue %0d granted %0d times on credit for 2 cells", paid[i], model.grants_of[paid[i]]));
    foreach (unpaid[i])
      if (model.grants_of[unpaid[i]] != 0)
        bench_fail($sformatf("queue %0d granted %0d times without credit", unpaid[i], model.grants_of[unpaid[i]]));
    for (int m = 0; m < 64; m++)
      if (model.grants_of[512 + m] == 0)
        bench_fail($sformatf("multicast queue %0d never granted", m));

    deactivate_all();
    for (int q = 0; q < 512; q++)
      if (q % 64 != 63) begin
        queues.push_back(q);
        send_credit(q, 100000);
        qm_length_min[q] = 256;
        qm_length_max[q] = 256;
      end
    for (int c = 0; c < 8; c++)
      foreach (sweep_double[i]) begin
        set_quantum(unicast(sweep_double[i], c), 512);
        set_quantum(unicast(sweep_half[i], c), 128);
      end
    hold_grants();
    foreach (queues[i]) activate(queues[i], 256, 256);
    release_grants();
    wait_cycles(1500);
    for (int c = 0; c < 8; c++) begin
      references.delete();
      foreach (queues[i])
        if (queues[i] / 64 == c && !sweep_special(queues[i] % 64)) references.push_back(queues[i]);
      model.audit_start(c, references);
    end
    wait_cycles(2500);
    for (int c = 0; c < 8; c++) begin
      longint most = 0;
      longint fewest = model.audit_rounds(c) - 1;
      model.audit_references(c);
      for (int d = 0; d < 63; d++)
        if (model.audit_reference[unicast(d, c)] && model.audit_grants[unicast(d, c)] > most)
          most = model.audit_grants[unicast(d, c)];
      $display("class %0d: %0d to %0d rounds", c, most - 1, fewest + 1);
      if (fewest < 2)
        bench_fail($sformatf("class %0d: a reference queue was granted only %0d times in the audit", c, fewest));

      // the advances number between most - 1 and fewest + 1
      foreach (sweep_double[i]) begin
        longint double = model.audit_grants[unicast(sweep_double[i], c)];
        longint half = model.audit_grants[unicast(sweep_half[i], c)];
        if (double < 2 * (most - 1) - 2 || double > 2 * (fewest + 1) + 2)
          bench_fail($sformatf("class %0d: queue of destination %0d with a 512-byte quantum granted %0d times in %0d to %0d rounds",
                               c, sweep_double[i], double, most - 1, fewest + 1));
        if (2 * half < (most - 1) - 3 || 2 * half > (fewest + 1) + 3)
          bench_fail($sformatf("class %0d: queue of destination %0d with a 128-byte quantum granted %0d times in %0d to %0d rounds",
                               c, sweep_half[i], half, most - 1, fewest + 1));
      end
      model.audit_stop(c);
    end
  endtask

  // multicast turns in a lane saturated by unicast charges

  task automatic test_copy_turns();
    int lane = 3;
    logic [63:0] lane_group = '0;
    longint start_grants;
    longint start_multicast;
    longint grants;
    longint multicast;
    power_up();
    for (int f = 0; f < 32; f++) set_fanout(f, 'hffff, 'h7fffff);
    for (int d = lane; d < 64; d += 8) lane_group[d] = 1'b1;
    set_group(7, lane_group);
    for (int c = 0; c < 8; c++)
      for (int d = lane; d < 64; d += 8) begin
        set_quantum(unicast(d, c), 4095);
        send_credit(unicast(d, c), 'h7fffff);
      end
    hold_grants();
    for (int c = 0; c < 8; c++)
      for (int d = lane; d < 64; d += 8) activate(unicast(d, c), 1, 1);
    for (int c = 0; c < 8; c++) begin
      qm_group[8 * c] = 7;
      activate(512 + 8 * c, 1, 1);
    end
    release_grants();
    wait_cycles(500);

    start_grants = model.grants_total;
    start_multicast = model.multicast_total;
    wait_cycles(4000);
    grants = model.grants_total - start_grants;
    multicast = model.multicast_total - start_multicast;
    $display("lane %0d saturated: %0d grants in 4000 cycles, %0d multicast", lane, grants, multicast);

    // Every class has weight 1, and its round robin over 72 candidates holds 9 busy ones, so its
    // multicast queue is due one grant in nine. The bound of 0.8 of that share leaves one turn in
    // five to a head or a token debit still on its way.
    if (90 * multicast < 8 * grants)
      bench_fail($sformatf("multicast took %0d of %0d grants with lane %0d saturated by unicast charges, at least 0.8/9 (%0d) expected",
                           multicast, grants, lane, (8 * grants + 89) / 90));
  endtask

  // byte shares against quanta in one class

  task automatic test_quantum_shares();
    int ratios[3] = '{2, 4, 8};
    real measured[3];
    bit outside = 1'b0;
    power_up();
    for (int d = 0; d < 32; d++) send_credit(unicast(d, 0), 'h7fffff);
    drain_west(200);
    wait_cycles(20);
    for (int phase = 0; phase < 3; phase++) begin
      longint earlier[32];
      longint others = 0;
      set_quantum(unicast(0, 0), 256 * ratios[phase]);
      drain_west(200);
      if (phase == 0)
        for (int d = 0; d < 32; d++) activate(unicast(d, 0), 256, 256);
      wait_cycles(500);
      for (int d = 0; d < 32; d++) earlier[d] = model.bytes_of[unicast(d, 0)];
      wait_cycles(6000);
      for (int d = 1; d < 32; d++) others += model.bytes_of[unicast(d, 0)] - earlier[d];
      measured[phase] = real'(model.bytes_of[unicast(0, 0)] - earlier[0]) * 31.0 / real'(others);
      $display("quantum %0d against 256: destination 0 took %0d bytes, %0.3f times the mean of the others",
               256 * ratios[phase], model.bytes_of[unicast(0, 0)] - earlier[0], measured[phase]);
      if (measured[phase] < 0.95 * ratios[phase] || measured[phase] > 1.05 * ratios[phase]) outside = 1'b1;
    end
    if (outside)
      bench_fail($sformatf("destination 0 on 2, 4 and 8 times the others' quantum took %0.2f, %0.2f and %0.2f times their mean bytes in 6000 cycles, each within 5%% expected",
                           measured[0], measured[1], measured[2]));
  endtask

  // head updates sent as soon as the grant is seen

  task automatic test_head_rhythm();
    int queues[2];
    int worst[2] = '{0, 0};
    int late[2] = '{0, 0};
    int timed[2] = '{0, 0};
    int paced[2] = '{0, 0};
    queues[0] = unicast(13, 4);
    queues[1] = 512 + 37;
    power_up();
    set_fanout(5, 'hffff, 'h7fffff);
    set_group(9, spread_group(2, 3));
    qm_group[37] = 9;
    set_quantum(queues[0], 4095);
    send_credit(queues[0], 'h7fffff);
    drain_west(200);
    wait_cycles(100);

    // sampled after every edge, so that a grant and the next head's transfer are told apart
    foreach (queues[i]) begin
      int q = queues[i];
      longint seen_grants;
      longint transfer = NEVER;
      activate(q, 1, 1);
      expect_grant(q, 600, "first grant");
      seen_grants = model.grants_of[q];
      for (int idle = 0; timed[i] < 90 && idle < 200; idle++) begin
        @(posedge core_clk);
        #(core_period * 0.1);
        if (head_transfer_cycle[q] != transfer) begin
          transfer = head_transfer_cycle[q];
          if (transfer == granted_at[q] + 1) paced[i]++;
        end
        if (model.grants_of[q] != seen_grants) begin
          int latency = int'(granted_at[q] - transfer);
          seen_grants = model.grants_of[q];
          timed[i]++;
          idle = 0;
          if (latency > 7) late[i]++;
          if (latency > worst[i]) worst[i] = latency;
        end
      end
      qm_active[q] = 1'b0;
      wait_cycles(50);
      $display("queue %0d: %0d heads timed, %0d sent in the cycle after the grant, %0d granted more than 7 cycles after their transfer, worst %0d",
               q, timed[i], paced[i], late[i], worst[i]);
      if (timed[i] < 90)
        bench_fail($sformatf("queue %0d: %0d of 90 heads granted, then none for 200 cycles", q, timed[i]));
      if (paced[i] < timed[i])
        bench_fail($sformatf("queue %0d: only %0d of %0d heads transferred in the cycle after their grant", q, paced[i], timed[i]));
    end
    if (late[0] + late[1] > 0)
      bench_fail($sformatf("heads sent in the cycle after their grant granted up to %0d cycles after transfer for unicast queue %0d (%0d of %0d heads) and %0d for multicast queue %0d (%0d of %0d), at most 7 expected",
                           worst[0], queues[0], late[0], timed[0], worst[1], queues[1] - 512, late[1], timed[1]));
  endtask

  // copy charges over a window, with every unicast balance in debt

  task automatic check_copy_rate(int window, string targets);
    longint start_copies = model.copies_total;
    longint start_cycle = cycle;
    longint copies;
    int in_debt = 0;
    wait_cycles(window);
    copies = percent(model.copies_total - start_copies, cycle - start_cycle);
    for (int q = 0; q < 512; q++)
      if (model.credit_settled_upper(q) < 0) in_debt++;
    $display("copy charges per 100 cycles: %0d, unicast balances in debt: %0d of 512", copies, in_debt);
    if (in_debt < 512)
      bench_fail($sformatf("only %0d of 512 unicast balances in debt in the window", in_debt));
    if (copies < 800)
      bench_fail($sformatf("%0d copy charges per 100 cycles with 1-byte credits %s at the full north rate on balances in debt, 800 expected",
                           copies, targets));
  endtask

  // full fanouts on balances in debt, with 1-byte credits to random queues at the full north rate

  task automatic test_copy_debt();
    power_up();
    plenty_of_tokens();
    for (int g = 0; g < 4; g++) set_group(g, '1);
    hold_grants();
    for (int k = 0; k < 16; k++) begin
      qm_group[4 * k] = k % 4;
      activate(512 + 4 * k, 1, 4);
    end
    release_grants();
    for (int i = 0; i < 4096; i++) credit_targets.push_back(random_below(512));
    credit_bytes = 1;
    credit_stream = 1'b1;
    wait_cycles(700);

    check_copy_rate(2000, "to random queues");
  endtask

  // full fanouts of class 0 on balances in debt, with 1-byte credits at the full north rate to
  // queues that have no head and that, outside class 0, no copy charges

  task automatic test_copy_headless();
    int     debtors[$];
    longint start[$];
    int     waited = 0;
    bit     pending = 1'b1;
    power_up();
    plenty_of_tokens();
    for (int g = 0; g < 4; g++) set_group(g, '1);
    drain_west(200);

    // every unicast word charged 1,024 bytes by four 256-byte full fanouts of its class
    for (int c = 0; c < 8; c++) begin
      int m = 8 * c;
      debtors.push_back(512 + m);
      start.push_back(model.grants_of[512 + m]);
      qm_group[m] = c % 4;
      activate(512 + m, 256, 256);
    end
    while (pending && waited < 4000) begin
      @(posedge core_clk);
      waited++;
      pending = 1'b0;

      // the third grant's head is the last
      foreach (debtors[i])
        if (model.grants_of[debtors[i]] - start[i] >= 3) qm_active[debtors[i]] = 1'b0;
      foreach (debtors[i])
        if (model.grants_of[debtors[i]] - start[i] < 4) pending = 1'b1;
    end
    foreach (debtors[i])
      if (model.grants_of[debtors[i]] - start[i] != 4)
        bench_fail($sformatf("multicast queue %0d granted %0d of four 256-byte cells", debtors[i] - 512,
                             model.grants_of[debtors[i]] - start[i]));
    wait_cycles(400);

    // class 0 copies alone, then credits for every class
    for (int m = 0; m < 8; m++) begin
      qm_group[m] = m % 4;
      activate(512 + m, 1, 4);
    end
    wait_cycles(1000);
    for (int i = 0; i < 4096; i++) credit_targets.push_back(random_below(512));
    credit_bytes = 1;
    credit_stream = 1'b1;

    check_copy_rate(8000, "to queues without heads");
  endtask

  // a credit that repays a debt while its queue has no head, in a lane kept busy by copies that
  // never charge the queue's word

  task automatic test_headless_bound();
    int          lane = 0;
    int          probe = unicast(40, 2);
    int          debtor = 512 + 16;
    int          busy[$] = '{512 + 48, 512 + 49, 512 + 50, 512 + 51};
    logic [63:0] busy_group = '0;
    int          debt = 16;
    int          worst_late = 0;
    int          worst_early = 0;
    bit          phase_met[64];
    int          phases = 0;
    longint      busy_start;
    longint      busy_copies = 0;
    longint      busy_cycles;
    bit          stuck = 1'b0;
    for (int d = lane; d < 64; d += 8)
      if (d != probe % 64) busy_group[d] = 1'b1;
    foreach (phase_met[r]) phase_met[r] = 1'b0;
    power_up();
    plenty_of_tokens();
    set_group(30, busy_group);
    set_group(31, 64'h1 << (probe % 64));
    qm_group[debtor - 512] = 31;
    qm_length_min[debtor] = debt;
    qm_length_max[debtor] = debt;
    foreach (busy[i]) qm_group[busy[i] - 512] = 30;

    // the probe's first grant takes a round advance and leaves it a deficit of 4,094 and a
    // balance of exactly 0, which the trials below keep
    set_quantum(probe, 4095);
    send_credit(probe, 1);
    qm_length_min[probe] = 1;
    qm_length_max[probe] = 1;
    drain_west(200);
    wait_cycles(40);
    announce(probe);
    expect_grant(probe, 600, "first grant");

    foreach (busy[i]) activate(busy[i], 1, 1);
    wait_cycles(300);
    busy_start = cycle;
    foreach (busy[i]) busy_copies -= model.grants_of[busy[i]];

    // 64 trials with the head after the credit has aged, its transfer in every phase of 64
    // cycles, then 16 with the head first
    for (int trial = 0; trial < 80 && !stuck; trial++) begin
      bit     head_first = trial >= 64;
      longint credit_at;
      longint due;
      longint earlier;
      int     waited = 0;

      // debt of one copy, landed before the credit comes
      announce(debtor);
      expect_grant(debtor, 400, "debt copy");
      wait_cycles(160);
      if (head_first) begin
        announce(probe);
        wait_cycles(4 + 9 * (trial - 64));
      end
      earlier = model.grants_of[probe];
      credit_at = credit_sampled_at;
      send_credit(probe, debt + 1);
      while (credit_sampled_at == credit_at && waited < 100) begin
        @(posedge core_clk);
        waited++;
      end
      credit_at = credit_sampled_at;

      // the head's beat goes out on the edge after the one that follows the announcement
      if (!head_first) begin
        due = credit_at + 300;
        due += ((trial - due) % 64 + 64) % 64;
        while (cycle < due - 2) @(posedge core_clk);
        #(core_period * 0.1);
        announce(probe);
      end

      waited = 0;
      while (model.grants_of[probe] == earlier && waited < 800) begin
        @(posedge core_clk);
        waited++;
      end
      if (model.grants_of[probe] == earlier) begin
        bench_fail($sformatf("Flow control: probe %0d not granted %0d cycles after its credit (trial %0d, head %s)",
                             probe, cycle - credit_at, trial, head_first ? "first" : "after the credit"));
        stuck = 1'b1;
      end else if (head_first) begin
        int latency = int'(granted_at[probe] - credit_at);
        if (latency > worst_early) worst_early = latency;
        if (latency > 300)
          bench_fail($sformatf("Flow control: probe %0d with its head waiting granted %0d cycles after its credit, at most 300 expected",
                               probe, latency));
      end else begin
        int latency = int'(granted_at[probe] - head_transfer_cycle[probe]);
        if (head_transfer_cycle[probe] - credit_at < 300)
          bench_fail($sformatf("probe %0d head transferred %0d cycles after its credit, 300 or more intended",
                               probe, head_transfer_cycle[probe] - credit_at));
        if (!phase_met[head_transfer_cycle[probe] % 64]) phases++;
        phase_met[head_transfer_cycle[probe] % 64] = 1'b1;
        if (latency > worst_late) worst_late = latency;
        if (latency > 80)
          bench_fail($sformatf("Flow control: probe %0d granted %0d cycles after a head transferred %0d cycles after its aged credit, at most 80 expected",
                               probe, latency, head_transfer_cycle[probe] - credit_at));
      end
      if (verbose)
        $display("trial %0d: credit at %0d, head at %0d, grant at %0d", trial, credit_at,
                 head_transfer_cycle[probe], granted_at[probe]);
    end

    foreach (busy[i]) busy_copies += model.grants_of[busy[i]];
    busy_copies *= 7;
    busy_cycles = cycle - busy_start;
    $display("head after an aged credit: worst %0d cycles from head to grant, head transfers in %0d of 64 phases",
             worst_late, phases);
    $display("head first: worst %0d cycles from credit to grant", worst_early);
    $display("lane %0d: %0d busy copies in %0d cycles", lane, busy_copies, busy_cycles);
    if (phases < 64 && !stuck)
      bench_fail($sformatf("probe heads transferred in only %0d of 64 phases", phases));
    if (100 * busy_copies < 95 * busy_cycles)
      bench_fail($sformatf("lane %0d took %0d busy copies in %0d cycles, not kept busy", lane, busy_copies, busy_cycles));
    deactivate_all();
  endtask

  // two full credits on consecutive fab_clk edges for a balance in deep debt

  task automatic test_credit_pair();
    int probe = unicast(33, 2);
    longint target = 8388507;
    int granted = 0;
    power_up();
    plenty_of_tokens();
    set_group(12, 64'h1 << 33);
    set_quantum(probe, 4095);
    drain_west(200);
    wait_cycles(20);

    // single copies to the probe, 256 bytes at a time, then the exact rest one cell at a time
    for (int m = 16; m < 24; m++) begin
      qm_group[m] = 12;
      activate(512 + m, 256, 256);
    end
    while (model.copy_bytes_lower[probe] < target - 8192) wait_cycles(10);
    for (int m = 16; m < 24; m++) qm_active[512 + m] = 1'b0;
    wait_cycles(100);
    while (model.copy_bytes_lower[probe] < target) begin
      int length = (target - model.copy_bytes_lower[probe] > 256) ? 256 : int'(target - model.copy_bytes_lower[probe]);
      qm_length_min[512 + 16] = length;
      qm_length_max[512 + 16] = length;
      announce(512 + 16);
      expect_grant(512 + 16, 100, "single copy to the probe");
    end
    if (model.copy_bytes_lower[probe] != target)
      bench_fail($sformatf("copies charged %0d bytes to queue %0d, %0d intended", model.copy_bytes_lower[probe], probe, target));
    wait_cycles(300);

    send_credit(probe, 'h7fffff);
    send_credit(probe, 'h7fffff);
    drain_west(100);
    wait_cycles(100);
    qm_length_min[probe] = 100;
    qm_length_max[probe] = 100;
    announce(probe);
    for (int waited = 0; waited < 2000 && model.grants_of[probe] == 0; waited++) @(posedge core_clk);
    if (model.grants_of[probe] == 1) begin
      granted++;
      qm_length_min[probe] = 1;
      qm_length_max[probe] = 1;
      announce(probe);
      for (int waited = 0; waited < 400 && model.grants_of[probe] == 1; waited++) @(posedge core_clk);
      if (model.grants_of[probe] == 2) granted++;
    end
    if (granted < 2)
      bench_fail($sformatf("%0d of 2 heads (100 bytes, then 1 byte) granted on a balance of -8388507 and credits of 8388607 on two consecutive fab_clk edges, 2 expected",
                           granted));
  endtask

  // core reset pulses that hold no core_clk edge, with a head update offered

  task automatic test_short_reset();
    int probe = unicast(5, 1);
    int offsets_ps[4] = '{60, 200, 330, 460};
    int ready_edges = 0;
    int first_ready = 0;
    int early_transfers = 0;
    int granted = 0;
    power_up();
    wait_cycles(50);
    foreach (offsets_ps[i]) begin
      longint rise_edge;
      bit ready_seen = 1'b0;

      // the beat is pushed between edges k - 1 and k, so it is first offered after edge k
      @(posedge core_clk);
      #(core_period * 0.5);
      qm_length_min[probe] = 1;
      qm_length_max[probe] = 1;
      announce(probe);
      @(posedge core_clk);
      #(offsets_ps[i] * 0.001);
      core_rst_n = 1'b0;
      #(0.3);
      core_rst_n = 1'b1;

      // no edge saw the reset, so the bench's own reset handling is done here, keeping the beat
      model.reset_core(cycle);
      release_cycle = cycle + 1;
      model.release_core(cycle + 1);
      rise_edge = cycle + 1;

      // west_ready is sampled between edges for the edge that follows
      for (int edge_count = 1; edge_count <= 70; edge_count++) begin
        if (west_ready !== 1'b0) begin
          ready_edges++;
          if (first_ready == 0) first_ready = edge_count;
        end
        @(posedge core_clk);
        #(core_period * 0.1);
        ready_checked = 1'b1;
        if (head_transfer_cycle[probe] == cycle) early_transfers++;
      end
      for (int waited = 0; waited < 60 && !ready_seen; waited++) begin
        @(posedge core_clk);
        #(core_period * 0.1);
        if (west_ready === 1'b1) ready_seen = 1'b1;
      end
      drain_west(100);
      send_credit(probe, 100);
      wait_cycles(300);
      if (model.grants_of[probe] > granted) granted++;
      $display("reset pulse %0d ps after an edge: head transferred %0d edges after the rise, %0d grants of the probe",
               offsets_ps[i], head_transfer_cycle[probe] - rise_edge + 1, model.grants_of[probe]);
      wait_cycles(20);
    end
    if (ready_edges > 0 || early_transfers > 0 || granted < 4)
      bench_fail($sformatf("core reset pulses without an edge: west_ready 1 at %0d of 280 edges before the 71st after the rise (first at edge %0d), %0d beats taken there, %0d of 4 offered heads granted",
                           ready_edges, first_ready, early_transfers, granted));
  endtask

  // east_valid at every core_clk edge while core_rst_n is low, from power-up on

  bit east_watch = 1'b0;
  int east_watch_edges = 0;
  int east_watch_valid = 0;
  int east_power_up_valid = 0;

  always @(posedge core_clk)
    if (east_watch && core_rst_n === 1'b0) begin
      east_watch_edges++;
      if (east_valid !== 1'b0) begin
        east_watch_valid++;
        if (!checking) east_power_up_valid++;
      end
    end

  task automatic test_reset_east();
    int busy = 0;
    east_watch = 1'b1;
    power_up();
    for (int c = 0; c < 8; c++)
      for (int k = 0; k < 8; k++) send_credit(unicast(8 * k + c, c), 'h7fffff);
    hold_grants();
    for (int c = 0; c < 8; c++)
      for (int k = 0; k < 8; k++) activate(unicast(8 * k + c, c), 1, 1);
    release_grants();
    wait_cycles(400);

    for (int round = 0; round < 2; round++) begin
      longint earlier = model.grants_total;
      wait_cycles(20);
      if (model.grants_total - earlier == 20) busy++;
      #(core_period * (0.3 + 0.4 * round));
      core_rst_n = 1'b0;
      repeat (6) @(posedge core_clk);
      #(core_period * 0.4);
      core_rst_n = 1'b1;
      wait_ready(200);
      for (int c = 0; c < 8; c++)
        for (int k = 0; k < 8; k++) send_credit(unicast(8 * k + c, c), 'h7fffff);
      drain_west(200);
      wait_cycles(400);
    end
    $display("edges with core_rst_n low: %0d, east_valid 1 at %0d of them, %0d at power-up; %0d of 2 resets fell in a grant every cycle",
             east_watch_edges, east_watch_valid, east_power_up_valid, busy);
    if (busy < 2)
      bench_fail($sformatf("only %0d of 2 core resets fell while a grant left every cycle", busy));
    if (east_watch_valid > 0)
      bench_fail($sformatf("east_valid 1 at %0d of %0d core_clk edges with core_rst_n low (%0d at power-up, %0d after resets in traffic), 0 expected",
                           east_watch_valid, east_watch_edges, east_power_up_valid, east_watch_valid - east_power_up_valid));
  endtask

  // fanout-class tokens and per-copy charges

  // a refill raises a counter by at most its refill, and by at most the limit plus the
  // overspend of the grants made in the eight cycles before a debit is seen
  task automatic token_window(int f, int length, int refill, int limit, int charge);
    longint start = model.token_charge[f];
    longint used;
    longint refills = length / 256 + 1;
    longint step = (refill < limit + 8 * charge) ? refill : limit + 8 * charge;
    longint least_step = (refill < limit) ? refill : limit;
    longint most = limit + refills * step + 8 * charge;
    longint least = (refills - 3) * least_step - limit - 8 * charge;
    wait_cycles(length);
    used = model.token_charge[f] - start;
    $display("fanout class %0d: %0d bytes charged in %0d cycles, %0d to %0d allowed", f, used, length, least, most);
    if (used > most)
      bench_fail($sformatf("fanout class %0d charged %0d bytes in %0d cycles, at most %0d allowed", f, used, length, most));
    if (used < least)
      bench_fail($sformatf("fanout class %0d charged only %0d bytes in %0d cycles with heads waiting", f, used, length));
  endtask

  task automatic test_tokens();
    int probes[$];
    logic [63:0] group = '0;
    power_up();
    for (int d = 20; d < 24; d++) group[d] = 1'b1;
    set_group(20, group);
    set_fanout(12, 'h9ff, 8192);
    qm_group[12] = 20;
    qm_group[44] = 20;
    for (int d = 20; d < 24; d++) begin
      probes.push_back(unicast(d, 1));
      probes.push_back(unicast(d, 5));
    end
    hold_grants();
    activate(512 + 12, 256, 256);
    activate(512 + 44, 256, 256);
    foreach (probes[i]) begin
      activate(probes[i], 64, 64);
      credit_targets.push_back(probes[i]);
    end
    release_grants();
    credit_bytes = 16;
    credit_stream = 1'b1;
    wait_cycles(600);
    token_window(12, 4096, 'h9ff, 8192, 1024);

    // a limit below the refill caps every period
    set_fanout(12, 'h75b5, 'h1a5a);
    wait_cycles(300);
    token_window(12, 3072, 'h75b5, 'h1a5a, 1024);
    $display("probe grants: %0d", probe_grants(probes));

    // refill bits 5 to 15 of every fanout class alone: multicast queue m of fanout class m sends
    // 1-byte cells to one destination, and with a refill of 32 bytes or more its counter stays
    // positive, so it must be granted in every refill period. Before each phase the queues stop
    // and a limit of 0 with the largest refill brings every counter to exactly 0.
    deactivate_all();
    credit_stream = 1'b0;
    set_group(21, 64'h1 << 63);
    for (int m = 0; m < 32; m++) begin
      qm_group[m] = 21;
      qm_length_min[512 + m] = 1;
      qm_length_max[512 + m] = 1;
    end
    wait_cycles(600);
    for (int phase = 0; phase < 11; phase++) begin
      longint earlier[32];
      empty_token_counters();
      for (int f = 0; f < 32; f++) begin
        int refill = 1 << (5 + (f + phase) % 11);
        set_fanout(f, refill, refill);
      end
      drain_west(300);
      for (int m = 0; m < 32; m++) activate(512 + m, 1, 1);
      wait_cycles(300);
      for (int m = 0; m < 32; m++) earlier[m] = model.grants_of[512 + m];
      wait_cycles(520);
      for (int m = 0; m < 32; m++)
        if (model.grants_of[512 + m] == earlier[m])
          bench_fail($sformatf("multicast queue %0d not granted in 520 cycles with a refill of %0d in its fanout class",
                               m, 1 << (5 + (m + phase) % 11)));
      deactivate_all();
      wait_cycles(100);
    end

    // sixteen multicast queues of fanout class 5 with 1-byte cells spend at most 256 bytes a
    // refill period. With a refill of 300 the counter gains more than that every period, so it
    // never runs out, and the queues must keep the rate that they reach with unlimited tokens.
    // The allowance of a tenth covers the arbitration, which differs between the windows.
    set_fanout(5, 'hffff, 'h200000);
    for (int m = 0; m < 16; m++) begin
      set_multicast_class(m, 5);
      qm_group[m] = 21;
      qm_length_min[512 + m] = 1;
      qm_length_max[512 + m] = 1;
    end
    drain_west(300);
    for (int m = 0; m < 16; m++) activate(512 + m, 1, 1);
    wait_cycles(300);
    begin
      longint unlimited;
      longint rationed;
      sustained_grants(2048, unlimited);
      set_fanout(5, 300, 600);
      drain_west(300);
      wait_cycles(600);
      sustained_grants(2048, rationed);
      $display("fanout class 5: %0d grants in 2048 cycles with unlimited tokens, %0d with a refill of 300",
               unlimited, rationed);
      if (10 * rationed < 9 * unlimited)
        bench_fail($sformatf("fanout class 5 with a refill of 300 bytes a period, above what its queues can spend, got %0d grants in 2048 cycles against %0d with unlimited tokens",
                             rationed, unlimited));
    end
    deactivate_all();
    wait_cycles(100);
  endtask

  function automatic longint multicast_grants(int first, int count);
    longint total = 0;
    for (int m = first; m < first + count; m++) total += model.grants_of[512 + m];
    return total;
  endfunction

  task automatic sustained_grants(int length, output longint grants);
    longint start = multicast_grants(0, 16);
    wait_cycles(length);
    grants = multicast_grants(0, 16) - start;
  endtask

  task automatic empty_token_counters();
    for (int f = 0; f < 32; f++) set_fanout(f, 'hffff, 0);
    drain_west(300);
    wait_cycles(270);
  endtask

  // exact refills: every fanout class under test has one multicast queue, one copy a grant and
  // a head announced again only 12 cycles after its grant, so every debit is seen before the
  // next grant and the counter follows the specification exactly. The refill phase of a class
  // is not visible, so the ledger keeps one counter for each phase and drops the phases that a
  // grant contradicts: a grant on a counter at or below 0, or no grant within refill_patience
  // cycles of a counter above 0 with the head waiting. A class with no phase left has lost or
  // gained a refill.

  typedef struct {
    int     phase;
    longint count;
    longint debit;
    longint debit_at;
    longint positive_since;
  } ledger_entry_t;

  localparam int refill_patience = 32;

  bit            ledger_running = 1'b0;
  bit            ledger_on[32];
  bit            ledger_failed[32];
  int            ledger_refill[32];
  longint        ledger_limit[32];
  int            ledger_length[32];
  longint        ledger_start[32];
  longint        ledger_grants[32];
  longint        ledger_origin;
  ledger_entry_t ledger[32][$];

  function automatic longint ledger_cap(longint count, int f);
    longint sum = count + ledger_refill[f];
    return (sum < ledger_limit[f]) ? sum : ledger_limit[f];
  endfunction

  // the class's counter is 0 and its configuration was written at written; refills within 16
  // cycles of that may use the old setting (which keeps the counter at 0) or the new one
  function automatic void ledger_begin(int f, int refill, longint limit, int length, longint written);
    ledger_on[f] = 1'b1;
    ledger_failed[f] = 1'b0;
    ledger_refill[f] = refill;
    ledger_limit[f] = limit;
    ledger_length[f] = length;
    ledger_start[f] = cycle;
    ledger_grants[f] = 0;
    ledger[f].delete();
    for (int p = 0; p < REFILL_PERIOD; p++) begin
      ledger_entry_t entry;
      longint count = 0;
      bit unsure = 1'b0;
      for (longint x = written + 1; x <= cycle; x++)
        if ((x - ledger_origin) % REFILL_PERIOD == p) begin
          if (x - written < 16) unsure = 1'b1;
          else count = ledger_cap(count, f);
        end
      entry.phase = p;
      entry.count = count;
      entry.debit = 0;
      entry.debit_at = NEVER;
      entry.positive_since = NEVER;
      ledger[f].push_back(entry);
      if (unsure) begin
        entry.count = ledger_cap(count, f);
        ledger[f].push_back(entry);
      end
    end
  endfunction

  function automatic void ledger_fail(int f, string why);
    if (ledger_failed[f]) return;
    ledger_failed[f] = 1'b1;
    bench_fail($sformatf("fanout class %0d with refill %0d, limit %0d and %0d-byte cells: %s after %0d grants in %0d cycles",
                         f, ledger_refill[f], ledger_limit[f], ledger_length[f], why, ledger_grants[f],
                         cycle - ledger_start[f]));
  endfunction

  // a debit reaches the counter about eight cycles after its grant appears on the east port; a
  // refill close to that edge is taken both before and after the debit
  function automatic void ledger_step();
    for (int f = 0; f < 32; f++) begin
      ledger_entry_t kept[$];
      int q = 512 + ledger_queue(f);
      if (!ledger_on[f]) continue;
      foreach (ledger[f][i]) begin
        ledger_entry_t entry = ledger[f][i];
        bit alive = 1'b1;
        if (entry.debit != 0 && cycle - entry.debit_at > 10) begin
          entry.count -= entry.debit;
          entry.debit = 0;
        end
        if ((cycle - ledger_origin) % REFILL_PERIOD == entry.phase) begin
          if (entry.debit != 0 && cycle - entry.debit_at >= 6) begin
            ledger_entry_t early = entry;
            early.count = ledger_cap(early.count - early.debit, f);
            early.debit = 0;
            kept.push_back(early);
          end
          entry.count = ledger_cap(entry.count, f);
        end
        if (entry.count - entry.debit > 0) begin
          if (entry.positive_since == NEVER) entry.positive_since = cycle;
        end else begin
          entry.positive_since = NEVER;
        end
        if (model.head_valid[q] && entry.positive_since != NEVER) begin
          longint due = head_transfer_cycle[q] + 6;
          if (entry.positive_since > due) due = entry.positive_since;
          if (cycle - due > refill_patience) alive = 1'b0;
        end
        if (alive) kept.push_back(entry);
      end
      ledger[f] = kept;
      if (kept.size() == 0) ledger_fail(f, "no refill phase explains a queue left waiting");
    end
  endfunction

  function automatic void ledger_grant(int m, int length);
    int f = model.fanout_class_of[m];
    ledger_entry_t kept[$];
    if (!ledger_on[f] || m != ledger_queue(f)) return;
    ledger_grants[f]++;
    foreach (ledger[f][i]) begin
      ledger_entry_t entry = ledger[f][i];
      if (entry.count - entry.debit > 0) begin
        entry.count -= entry.debit;
        entry.debit = length;
        entry.debit_at = cycle;
        entry.positive_since = NEVER;
        kept.push_back(entry);
      end
    end
    ledger[f] = kept;
    if (kept.size() == 0) ledger_fail(f, "no refill phase allows a grant");
  endfunction

  function automatic int ledger_queue(int f);
    return f;
  endfunction

  task automatic ledger_phase(string name, int refills[32], longint limits[32], int lengths[32], int periods);
    longint written[32];
    empty_token_counters();
    for (int f = 0; f < 32; f++) set_fanout(f, refills[f], limits[f]);
    drain_west(300);
    for (int f = 0; f < 32; f++) written[f] = model.fanout_config_time[f];
    for (int f = 0; f < 32; f++) ledger_begin(f, refills[f], limits[f], lengths[f], written[f]);
    ledger_running = 1'b1;
    for (int m = 0; m < 32; m++) begin
      qm_delay[512 + m] = 12;
      activate(512 + m, lengths[m], lengths[m]);
    end
    wait_cycles(periods * REFILL_PERIOD);
    deactivate_all();
    wait_cycles(40);
    ledger_running = 1'b0;

    // heads still waiting are granted on ample tokens, so that none outlives the phase
    plenty_of_tokens();
    drain_west(300);
    wait_cycles(300);
    for (int f = 0; f < 32; f++) begin
      if (verbose || ledger_failed[f])
        $display("%s: fanout class %0d refill %0d limit %0d length %0d: %0d grants, %0d phases left",
                 name, f, refills[f], limits[f], lengths[f], ledger_grants[f], ledger[f].size());
      ledger_on[f] = 1'b0;
    end
    for (int m = 0; m < 32; m++) qm_delay[512 + m] = 0;
  endtask

  task automatic test_refill();
    int refills[32];
    longint limits[32];
    int lengths[32];
    int small_refill[16] = '{1, 2, 8, 8, 31, 31, 31, 31, 1, 17, 3, 5, 16, 24, 30, 7};
    int small_length[16] = '{1, 1, 1, 4, 8, 16, 31, 32, 3, 5, 2, 9, 1, 7, 31, 256};
    int large_refill[16] = '{32, 33, 63, 100, 255, 256, 257, 512, 1000, 1023, 4095, 65535, 65535, 40000, 300, 4097};
    int large_length[16] = '{8, 16, 64, 50, 64, 128, 256, 256, 256, 200, 256, 256, 1, 255, 100, 256};
    power_up();
    set_group(21, 64'h1 << 63);
    for (int m = 0; m < 32; m++) qm_group[m] = 21;
    ledger_origin = release_cycle;
    drain_west(300);

    // refills below and above 32 bytes with a limit that never binds
    for (int f = 0; f < 32; f++) begin
      refills[f] = (f < 16) ? small_refill[f] : large_refill[f - 16];
      lengths[f] = (f < 16) ? small_length[f] : large_length[f - 16];
      limits[f] = 'h7fffff;
    end
    ledger_phase("unlimited", refills, limits, lengths, 10);

    // limits that cap the counter, limits of 0 and refills of 0
    for (int f = 0; f < 32; f++) begin
      refills[f] = small_refill[f % 16] + 40 * (f / 16);
      lengths[f] = 1 + f % 7;
      limits[f] = 1 + (f % 5) * 3;
    end
    limits[3] = 0;
    refills[4] = 0;
    limits[20] = 'h400000;
    refills[21] = 65535;
    limits[21] = 2;
    ledger_phase("limited", refills, limits, lengths, 8);

    // a refill that falls due while its class is debited: sixteen multicast queues of fanout
    // class 5 with 1-byte cells spend at most 256 bytes a period against a refill of 300, so
    // from an empty counter the class never runs out and must keep the rate that it reaches
    // with unlimited tokens
    set_fanout(5, 'hffff, 'h200000);
    for (int m = 0; m < 16; m++) begin
      set_multicast_class(m, 5);
      qm_length_min[512 + m] = 1;
      qm_length_max[512 + m] = 1;
    end
    drain_west(300);
    for (int m = 0; m < 16; m++) activate(512 + m, 1, 1);
    wait_cycles(300);
    begin
      longint unlimited;
      longint rationed;
      sustained_grants(2048, unlimited);
      deactivate_all();
      empty_token_counters();
      set_fanout(5, 300, 600);
      drain_west(300);
      for (int m = 0; m < 16; m++) activate(512 + m, 1, 1);
      wait_cycles(600);
      sustained_grants(2048, rationed);
      $display("fanout class 5 from empty: %0d grants in 2048 cycles with unlimited tokens, %0d with a refill of 300",
               unlimited, rationed);
      if (20 * rationed < 19 * unlimited)
        bench_fail($sformatf("fanout class 5 with a refill of 300 bytes a period and at most 256 spent got %0d grants in 2048 cycles against %0d with unlimited tokens",
                             rationed, unlimited));
    end
    deactivate_all();
    wait_cycles(100);
  endtask

  // round wrap: every word of lane 0 in deep debt while every class advances. The 64 lane 0
  // queues take 256-byte cells on a quantum of 64 bytes, so every waiting queue is in debt for
  // three rounds after its grant and the classes advance in quick succession, while the lane's
  // charges leave few slots for refreshes. For the first 1,500 cycles a multicast queue of each
  // class also copies to the eight lane 0 queues of its class, which drives them deeper and takes
  // more of the lane. The queues of a class are alike, multicast debt included, so each must take
  // a like share of its class (see Readings); a word that falls 64 rounds behind and loses its
  // catch-up falls short of its class.
  task automatic test_rounds();
    int queues[$];
    longint earlier[512];
    longint class_counts[$];
    longint class_got[8];
    longint class_median;
    logic [63:0] lane_group = '0;
    power_up();
    plenty_of_tokens();
    for (int d = 0; d < 64; d += 8) lane_group[d] = 1'b1;
    set_group(30, lane_group);
    for (int c = 0; c < 8; c++)
      for (int d = 0; d < 64; d += 8) begin
        queues.push_back(unicast(d, c));
        set_quantum(unicast(d, c), 64);
        send_credit(unicast(d, c), 4000000);
      end
    hold_grants();
    foreach (queues[i]) activate(queues[i], 256, 256);
    for (int c = 0; c < 8; c++) begin
      qm_group[8 * c] = 30;
      activate(512 + 8 * c, 256, 256);
    end
    release_grants();
    wait_cycles(1500);
    for (int c = 0; c < 8; c++) qm_active[512 + 8 * c] = 1'b0;
    wait_cycles(300);
    foreach (queues[i]) earlier[queues[i]] = model.grants_of[queues[i]];
    wait_cycles(5000);
    for (int c = 0; c < 8; c++) begin
      longint counts[$];
      longint median;
      string line = "";
      for (int d = 0; d < 64; d += 8) begin
        line = {line, $sformatf(" %0d", model.grants_of[unicast(d, c)] - earlier[unicast(d, c)])};
        counts.push_back(model.grants_of[unicast(d, c)] - earlier[unicast(d, c)]);
      end
      counts.sort();
      median = counts[counts.size() / 2];
      class_got[c] = 0;
      foreach (counts[i]) class_got[c] += counts[i];
      class_counts.push_back(class_got[c]);
      $display("class %0d lane 0 grants:%s", c, line);
      for (int d = 0; d < 64; d += 8) begin
        longint got = model.grants_of[unicast(d, c)] - earlier[unicast(d, c)];
        if (2 * got > 3 * median + 4 || 3 * got < 2 * median - 6)
          bench_fail($sformatf("queue %0d got %0d grants in a class of queues alike in debt, median %0d (grants%s)",
                               unicast(d, c), got, median, line));
      end
    end

    // the classes are alike too, and of equal weight, so each takes a like share of the grants
    class_counts.sort();
    class_median = class_counts[4];
    for (int c = 0; c < 8; c++)
      if (2 * class_got[c] > 3 * class_median + 4 || 3 * class_got[c] < 2 * class_median - 6)
        bench_fail($sformatf("class %0d got %0d grants of its lane 0 queues, median of the classes %0d",
                             c, class_got[c], class_median));
  endtask

  // round audit of every class from core reset, when every deficit is known to be 0: in each
  // lane one reference queue of 1-byte cells on a quantum of one byte, and queues of 256, 192
  // and 128-byte cells on a quantum of 64 bytes, in debt for three, two and one rounds after
  // each grant, all announced while grants are held. The audit runs for more than 72 rounds, so every class round passes 32 and 64
  task automatic test_reset_audit();
    int references[8][$];
    int lengths[3] = '{256, 192, 128};
    int reached = 0;
    power_up();
    for (int c = 0; c < 8; c++)
      for (int d = 0; d < 32; d++) begin
        set_quantum(unicast(d, c), (d < 8) ? 1 : 64);
        send_credit(unicast(d, c), 100000);
        if (d < 8) references[c].push_back(unicast(d, c));
      end
    drain_west(2000);
    wait_cycles(50);
    for (int c = 0; c < 8; c++) model.audit_start(c, references[c]);
    hold_grants();
    for (int c = 0; c < 8; c++)
      for (int d = 0; d < 32; d++)
        if (d < 8) activate(unicast(d, c), 1, 1);
        else activate(unicast(d, c), lengths[d / 8 - 1], lengths[d / 8 - 1]);
    release_grants();
    for (int waited = 0; waited < 20000 && reached < 76; waited += 100) begin
      wait_cycles(100);
      reached = 1000;
      for (int c = 0; c < 8; c++) if (model.audit_rounds(c) < reached) reached = int'(model.audit_rounds(c));
    end
    for (int c = 0; c < 8; c++) begin
      $display("class %0d audit from core reset: %0d rounds at most, queues in debt granted %0d, %0d and %0d times",
               c, model.audit_rounds(c), free_grants_range(unicast(8, c), 8), free_grants_range(unicast(16, c), 8),
               free_grants_range(unicast(24, c), 8));
      model.audit_references(c);
      model.audit_stop(c);
    end
    if (reached < 76)
      bench_fail($sformatf("a class made only %0d rounds in the audit from core reset, 76 expected", reached));
  endtask

  // late refreshes in a lane that always has a copy waiting, so that it never has nothing else to
  // do and a word of another class is refreshed only late. Four multicast queues of the busy
  // class copy 1-byte cells to every destination of the lane. In each class under test a probe
  // queue on the lane's highest word (256-byte cells on a quantum of 64, three quanta in debt
  // after each grant) is refreshed only by the late refreshes at every 16th advance, and is
  // eligible from the advance after them, so 16 rounds pass from one of its grants to the next.
  // No word falls more than 17 rounds behind its class, so no more than 20 may pass. Two pace
  // queues in lanes 1 and 2 (64-byte cells on a quantum of 64) take one grant a round and count
  // the rounds within one.
  task automatic late_refresh_phase(int lane, int busy, int classes[$], int length);
    logic [63:0] lane_group = '0;
    int     probe[3];
    int     pace[3][2];
    longint seen[3];
    longint marks[3][2][64];
    int     count[3] = '{0, 0, 0};
    for (int d = lane; d < 64; d += 8) lane_group[d] = 1'b1;
    set_group(31, lane_group);
    foreach (classes[i]) begin
      probe[i] = unicast(56 + lane, classes[i]);
      pace[i][0] = unicast(1, classes[i]);
      pace[i][1] = unicast(2, classes[i]);
      set_quantum(probe[i], 64);
      send_credit(probe[i], 4000000);
      for (int k = 0; k < 2; k++) begin
        set_quantum(pace[i][k], 64);
        send_credit(pace[i][k], 4000000);
      end
    end
    hold_grants();
    for (int k = 0; k < 4; k++) begin
      qm_group[8 * busy + k] = 31;
      activate(512 + 8 * busy + k, 1, 1);
    end
    foreach (classes[i]) begin
      activate(probe[i], 256, 256);
      for (int k = 0; k < 2; k++) activate(pace[i][k], 64, 64);
    end
    release_grants();
    wait_cycles(400);

    // pace grants at each probe grant
    foreach (classes[i]) seen[i] = model.grants_of[probe[i]];
    repeat (length) begin
      @(posedge core_clk);
      foreach (classes[i])
        if (model.grants_of[probe[i]] != seen[i] && count[i] < 64) begin
          seen[i] = model.grants_of[probe[i]];
          for (int k = 0; k < 2; k++) marks[i][k][count[i]] = model.grants_of[pace[i][k]];
          count[i]++;
        end
    end

    foreach (classes[i]) begin
      int     gaps = count[i] - 1;
      longint open_rounds;
      string  line = "";
      for (int g = 1; g <= gaps; g++) begin
        longint first = marks[i][0][g] - marks[i][0][g - 1];
        longint second = marks[i][1][g] - marks[i][1][g - 1];
        line = {line, $sformatf(" %0d", first)};
        if (first > 21 && second > 21 || first < 15 && second < 15)
          bench_fail($sformatf("Deficit rounds: class %0d probe %0d, refreshed only late in lane %0d, granted again after %0d and %0d pace grants, 16 to 20 rounds expected",
                               classes[i], probe[i], lane, first, second));
      end
      $display("late refreshes, lane %0d class %0d: rounds between probe grants%s", lane, classes[i], line);
      if (gaps < 4) begin
        bench_fail($sformatf("Deficit rounds: class %0d probe %0d, refreshed only late in lane %0d, granted %0d times in %0d cycles",
                             classes[i], probe[i], lane, gaps + 1, length));
        continue;
      end

      // the count is off by at most one at each end of the whole span
      begin
        longint first = marks[i][0][gaps] - marks[i][0][0];
        longint second = marks[i][1][gaps] - marks[i][1][0];
        if (first > 20 * gaps + 1 && second > 20 * gaps + 1 || first < 16 * gaps - 1 && second < 16 * gaps - 1)
          bench_fail($sformatf("Deficit rounds: class %0d probe %0d, refreshed only late in lane %0d, granted %0d more times in %0d and %0d pace grants, one in 16 to 20 rounds expected",
                               classes[i], probe[i], lane, gaps, first, second));
      end
      open_rounds = model.grants_of[pace[i][0]] - marks[i][0][gaps];
      if (model.grants_of[pace[i][1]] - marks[i][1][gaps] < open_rounds)
        open_rounds = model.grants_of[pace[i][1]] - marks[i][1][gaps];
      if (open_rounds > 21)
        bench_fail($sformatf("Deficit rounds: class %0d probe %0d, refreshed only late in lane %0d, not granted in the last %0d pace grants",
                             classes[i], probe[i], lane, open_rounds));
    end
    deactivate_all();
    wait_cycles(300);
  endtask

  // three lanes in turn, each with its own busy class, so that every class is under test once
  task automatic test_late_refresh();
    int first[$] = '{1, 2, 3};
    int second[$] = '{4, 5, 6};
    int third[$] = '{7, 0};
    power_up();
    plenty_of_tokens();
    late_refresh_phase(0, 0, first, 2500);
    late_refresh_phase(3, 0, second, 2500);
    late_refresh_phase(5, 1, third, 2500);
  endtask

endmodule
