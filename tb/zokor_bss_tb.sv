`timescale 1ns / 1ps

module zokor_bss_tb;

  import zokor_bss_model_pkg::*;

  localparam int WATCHDOG_US = 1500;
  localparam int ACK_LIMIT_EDGES = 16;
  localparam int RETURN_LIMIT_EDGES = 16;

  // CLOCKS AND RESETS
  real core_period_ns = 13.333;
  real reg_period_ns = 40.0;
  bit clocks_running = 1'b1;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // CORE INPUTS
  logic line_trig = 1'b0;
  logic [31:0] stripe_tdata = '0;
  logic stripe_tvalid = 1'b0;
  logic stripe_tlast = 1'b0;
  logic beat_tready = 1'b0;

  // REGISTER PORT INPUTS
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  // SCAN INPUTS
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;

  // OUTPUTS
  wire stripe_tready;
  wire [63:0] beat_tdata;
  wire beat_tvalid;
  wire beat_tlast;
  wire pt_line_start;
  wire [4:0] pt_fault;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [7:0] scan_out;

  zokor_bss dut (
    .core_clk      (core_clk),
    .reg_clk       (reg_clk),
    .rst_n         (rst_n),
    .reg_rst_n     (reg_rst_n),
    .line_trig     (line_trig),
    .stripe_tdata  (stripe_tdata),
    .stripe_tvalid (stripe_tvalid),
    .stripe_tlast  (stripe_tlast),
    .stripe_tready (stripe_tready),
    .beat_tdata    (beat_tdata),
    .beat_tvalid   (beat_tvalid),
    .beat_tlast    (beat_tlast),
    .beat_tready   (beat_tready),
    .pt_line_start (pt_line_start),
    .pt_fault      (pt_fault),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  zokor_bss_model model = new();
  int bench_errors = 0;
  string test_name = "workload";
  int seed = 1;

  function automatic void bench_error(string message);
    bench_errors++;
    if (bench_errors <= 40) $display("error: %0t ns: %s", $realtime, message);
  endfunction

  // CLOCK GENERATION
  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    while (clocks_running) begin
      #(core_period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The register clock starts 5 ns late so that no edge of it meets a core edge in a run.
  initial begin
    #5.0;
    while (clocks_running) begin
      #(reg_period_ns / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // CORE SIDE DRIVERS
  typedef struct {
    bit [31:0] data;
    bit        last;
    longint    not_before;
  } stripe_beat_t;

  longint core_edge_index = 0;
  longint core_reset_from = 0;
  longint core_reset_until = 40;
  stripe_beat_t stripe_queue [$];
  bit stripe_offered = 1'b0;
  bit stripe_transferred = 1'b0;
  int stripe_gap_percent = 0;
  bit trigger_edges [longint];
  bit ready_low_edges [longint];
  int ready_percent = 100;
  core_sample_t sample;

  always @(negedge core_clk) begin
    bit reset_now;
    core_edge_index++;

    // sampled outputs
    sample.edge_index = core_edge_index;
    sample.stripe_tready = stripe_tready;
    sample.beat_tvalid = beat_tvalid;
    sample.beat_tdata = beat_tdata;
    sample.beat_tlast = beat_tlast;
    sample.pt_line_start = pt_line_start;
    sample.pt_fault = pt_fault;

    // reset and trigger
    reset_now = (core_edge_index >= core_reset_from && core_edge_index < core_reset_until);
    rst_n = !reset_now;
    line_trig = trigger_edges.exists(core_edge_index);
    if (line_trig) trigger_edges.delete(core_edge_index);

    // stripe source
    if (stripe_transferred) stripe_offered = 1'b0;
    if (!stripe_offered && stripe_queue.size() > 0 && stripe_queue[0].not_before <= core_edge_index &&
        (stripe_gap_percent == 0 || $urandom_range(99) >= stripe_gap_percent)) begin
      stripe_beat_t beat;
      beat = stripe_queue.pop_front();
      stripe_tdata = beat.data;
      stripe_tlast = beat.last;
      stripe_offered = 1'b1;
    end
    if (!stripe_offered) begin
      stripe_tdata = $urandom();
      stripe_tlast = $urandom_range(1);
    end
    stripe_tvalid = stripe_offered;

    // beat sink
    beat_tready = !ready_low_edges.exists(core_edge_index) && (ready_percent >= 100 || $urandom_range(99) < ready_percent);
    if (ready_low_edges.exists(core_edge_index)) ready_low_edges.delete(core_edge_index);

    sample.rst_n = rst_n;
    sample.line_trig = line_trig;
    sample.stripe_tvalid = stripe_tvalid;
    sample.stripe_tdata = stripe_tdata;
    sample.stripe_tlast = stripe_tlast;
    sample.beat_tready = beat_tready;
    stripe_transferred = stripe_tvalid && sample.stripe_tready;
    model.core_edge(sample);
  end

  // REGISTER PORT MASTER AND CHECKER
  typedef enum {MASTER_IDLE, MASTER_WAIT_ACK, MASTER_HOLD, MASTER_WAIT_LOW} master_state_t;

  longint reg_edge_index = 0;
  longint reg_reset_from = 0;
  longint reg_reset_until = 12;
  master_state_t master_state = MASTER_IDLE;
  bit master_start = 1'b0;
  bit master_hold = 1'b0;
  bit master_release = 1'b0;
  bit master_discover = 1'b0;
  bit master_we = 1'b0;
  bit [11:0] master_addr = '0;
  bit [31:0] master_wdata = '0;
  bit [31:0] master_rdata = '0;
  bit master_acked = 1'b0;
  int master_wait = 0;
  bit master_raised_in_reset = 1'b0;
  int reset_on_release = 0; // core reset edges to start as the held request is released
  int reset_on_ack = 0; // core reset edges to start as reg_ack is first seen
  bit ack_before = 1'b0;
  bit [31:0] rdata_before = '0;
  bit req_before = 1'b0;
  bit reset_before = 1'b0;
  bit port_armed = 1'b0;
  int ack_count = 0; // rising edges of reg_ack
  int port_reset_edges = 0;
  int port_phase = 0;
  bit port_write = 1'b0;
  bit [31:0] port_rdata = '0;
  int port_return_edges = 0;

  localparam int PHASE_IDLE = 0;
  localparam int PHASE_REQUEST = 1;
  localparam int PHASE_ACKED = 2;

  always @(negedge reg_clk) begin
    bit ack_now;
    bit [31:0] rdata_now;
    bit reset_now;
    reg_edge_index++;
    ack_now = reg_ack;
    rdata_now = reg_rdata;
    if (ack_now && !ack_before) ack_count++;

    // handshake checks
    if (!reset_before) begin
      port_reset_edges++;
      if (port_reset_edges >= 2) port_armed = 1'b1;
      if (port_armed && (ack_now || rdata_now != 0))
        bench_error($sformatf("reg_ack %0d, reg_rdata 0x%08h in register-port reset", ack_now, rdata_now));
      port_phase = PHASE_IDLE;
    end else if (port_armed) begin
      if (req_before && port_phase == PHASE_IDLE) begin
        port_phase = PHASE_REQUEST;
        port_write = master_we;
      end
      if (!ack_now && rdata_now != 0) bench_error($sformatf("reg_rdata is 0x%08h while reg_ack is low", rdata_now));
      if (ack_now && !ack_before) begin
        if (port_phase != PHASE_REQUEST || !req_before) bench_error("reg_ack rose with no request waiting");
        port_phase = PHASE_ACKED;
        port_rdata = rdata_now;
        port_return_edges = 0;
      end else if (ack_now && ack_before) begin
        if (!port_write && rdata_now != port_rdata)
          bench_error($sformatf("reg_rdata changed from 0x%08h to 0x%08h while reg_ack was high", port_rdata, rdata_now));
        if (!req_before) begin
          port_return_edges++;
          if (port_return_edges > RETURN_LIMIT_EDGES) bench_error("reg_ack stays high after reg_req fell");
        end
      end else if (!ack_now && ack_before) begin
        if (req_before) bench_error("reg_ack fell while reg_req was high");
        port_phase = PHASE_IDLE;
      end
    end

    // register-port reset
    reset_now = (reg_edge_index >= reg_reset_from && reg_edge_index < reg_reset_until);
    reg_rst_n = !reset_now;

    // The model takes the result when reg_ack is first seen high, because the access was served
    // before that edge. The master itself answers one edge later, as a registered master would.
    if (master_state == MASTER_WAIT_ACK && ack_now && !master_acked) begin
      if (master_raised_in_reset && !rst_n)
        bench_error("a request raised in core reset was acknowledged before the reset ended");
      master_rdata = rdata_now;
      master_acked = 1'b1;
      model.request_finish(rdata_now);
      if (reset_on_ack > 0) begin
        core_reset_from = core_edge_index + 1;
        core_reset_until = core_edge_index + 1 + reset_on_ack;
        reset_on_ack = 0;
      end
    end

    // request master
    if (reset_now) begin
      if (master_state != MASTER_IDLE && !master_acked) model.request_abort();
      master_state = MASTER_IDLE;
      reg_req = 1'b0;
    end else begin
      case (master_state)
        MASTER_WAIT_ACK: begin
          if (ack_before && master_acked) begin
            reg_addr = 12'($urandom());
            reg_wdata = $urandom();
            reg_we = $urandom_range(1);
            if (master_hold) master_state = MASTER_HOLD;
            else begin
              reg_req = 1'b0;
              master_state = MASTER_WAIT_LOW;
            end
          end else if (rst_n) begin
            master_wait++;
            if (master_wait == ACK_LIMIT_EDGES)
              bench_error($sformatf("no reg_ack within %0d reg_clk cycles for %s", ACK_LIMIT_EDGES,
                                    model.register_name(master_addr)));
          end
        end
        MASTER_HOLD: begin
          if (master_release) begin
            if (reset_on_release > 0) begin
              core_reset_from = core_edge_index + 1;
              core_reset_until = core_edge_index + 1 + reset_on_release;
              reset_on_release = 0;
            end
            master_release = 1'b0;
            master_hold = 1'b0;
            reg_req = 1'b0;
            master_state = MASTER_WAIT_LOW;
          end
        end
        MASTER_WAIT_LOW: begin
          if (!ack_before) master_state = MASTER_IDLE;
        end
        default: ;
      endcase
      if (master_state == MASTER_IDLE && master_start) begin
        master_start = 1'b0;
        master_acked = 1'b0;
        master_wait = 0;
        master_raised_in_reset = !rst_n;
        reg_req = 1'b1;
        reg_we = master_we;
        reg_addr = master_addr;
        reg_wdata = master_wdata;
        model.request_begin(master_we, master_addr, master_wdata, master_discover);
        master_discover = 1'b0;
        master_state = MASTER_WAIT_ACK;
      end else if (master_state == MASTER_IDLE) begin
        reg_addr = 12'($urandom());
        reg_wdata = $urandom();
        reg_we = $urandom_range(1);
      end
    end

    ack_before = ack_now;
    rdata_before = rdata_now;
    req_before = reg_req;
    reset_before = reg_rst_n;
  end

  // WATCHDOG
  initial begin
    #(WATCHDOG_US * 1000.0);
    bench_error($sformatf("watchdog: test %s did not finish within %0d us", test_name, WATCHDOG_US));
    finish_run();
  end

  // REGISTER ACCESS
  task automatic start_request(bit we, bit [11:0] address, bit [31:0] data, bit hold = 1'b0);
    while (master_state != MASTER_IDLE || master_start) @(posedge reg_clk);
    master_we = we;
    master_addr = address;
    master_wdata = data;
    master_hold = hold;
    master_acked = 1'b0;
    master_start = 1'b1;
  endtask

  task automatic wait_request_raised();
    while (master_start) @(posedge reg_clk);
  endtask

  task automatic wait_request_done();
    while (master_start || master_state != MASTER_IDLE) @(posedge reg_clk);
  endtask

  task automatic write_register(bit [11:0] address, bit [31:0] data);
    start_request(1'b1, address, data);
    wait_request_done();
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] data);
    start_request(1'b0, address, '0);
    wait_request_done();
    data = master_rdata;
  endtask

  task automatic check_register(bit [11:0] address);
    bit [31:0] unused;
    read_register(address, unused);
  endtask

  task automatic discover_reach();
    while (master_state != MASTER_IDLE || master_start) @(posedge reg_clk);
    master_discover = 1'b1;
    start_request(1'b0, ADDR_ID, '0);
    wait_request_done();
  endtask

  // CORE SEQUENCING
  task automatic wait_edges(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_until_edge(longint target);
    while (core_edge_index < target) @(posedge core_clk);
  endtask

  task automatic wait_settled();
    int guard;
    guard = 0;
    while (!(model.settled() && stripe_queue.size() == 0 && !stripe_offered && trigger_edges.num() == 0)) begin
      @(posedge core_clk);
      guard++;
      if (guard == 40000) begin
        bench_error("traffic did not settle");
        finish_run();
      end
    end
  endtask

  // Waits until no trigger is scheduled and every slot has started, so that a COMMIT or WARP_LOAD
  // written now is applied at a slot start that the bench places after reg_ack.
  task automatic wait_slots_idle();
    while (trigger_edges.num() > 0 || model.slots_waiting() > 0) @(posedge core_clk);
    wait_edges(2);
  endtask

  function automatic bit [255:0] random_line();
    bit [255:0] line;
    for (int i = 0; i < 8; i++) line[32 * i +: 32] = $urandom();
    return line;
  endfunction

  function automatic void queue_line(bit [255:0] line, longint first_edge);
    for (int k = 0; k < 8; k++) begin
      stripe_beat_t beat;
      beat.data = line[32 * k +: 32];
      beat.last = (k == 7);
      beat.not_before = first_edge + k;
      stripe_queue.push_back(beat);
    end
  endfunction

  function automatic void queue_beats(int count, longint first_edge, bit last = 1'b1);
    for (int k = 0; k < count; k++) begin
      stripe_beat_t beat;
      beat.data = $urandom();
      beat.last = last && (k == count - 1);
      beat.not_before = first_edge + k;
      stripe_queue.push_back(beat);
    end
  endfunction

  function automatic void trigger_at(longint target);
    trigger_edges[target] = 1'b1;
  endfunction

  function automatic void stall_ready(longint first, int length);
    for (int i = 0; i < length; i++) ready_low_edges[first + i] = 1'b1;
  endfunction

  // Each trigger comes lag edges after its line ends, unless the stripe is held back.
  task automatic stream_lines(int lines, int period, longint start, int lag = 1);
    for (int i = 0; i < lines; i++) begin
      queue_line(random_line(), start + 8 * i);
      trigger_at(start + 7 + lag + longint'(period) * i);
    end
    wait_commit_applied();
  endtask

  // CONFIGURATION
  task automatic commit(bit [31:0] bits);
    wait_slots_idle();
    write_register(ADDR_CONTROL, bits);
  endtask

  task automatic wait_commit_applied();
    while (model.datapath.commit_pending || model.datapath.warp_pending) @(posedge core_clk);
  endtask

  task automatic write_selects_random();
    for (int b = 0; b < 64; b++) write_register(ADDR_SELECT + 12'(b), $urandom_range(model.reach - 1));
  endtask

  task automatic write_delays_random(int lowest, int highest);
    for (int b = 0; b < 64; b++) write_register(ADDR_DELAY + 12'(b), $urandom_range(highest, lowest));
  endtask

  task automatic write_warp(int g, bit [31:0] offset, bit [31:0] rate, bit [31:0] curvature);
    write_register(ADDR_WARP_OFFSET + 12'(g), offset);
    write_register(ADDR_WARP_RATE + 12'(g), rate);
    write_register(ADDR_WARP_CURVATURE + 12'(g), curvature);
  endtask

  function automatic bit [31:0] signed_random(int magnitude);
    return 32'($signed($urandom_range(2 * magnitude)) - magnitude);
  endfunction

  task automatic check_status_registers();
    check_register(ADDR_CONTROL);
    check_register(ADDR_FAULT);
    check_register(ADDR_TRIGGER_COUNT);
    check_register(ADDR_STATUS);
    for (int g = 0; g < 8; g++) check_register(ADDR_WARP_NOW + 12'(g));
  endtask

  task automatic start_run();
    wait_until_edge(core_reset_until + 2);
    while (reg_edge_index < reg_reset_until + 1) @(posedge reg_clk);
    discover_reach();
  endtask

  task automatic finish_run();
    wait_edges(24);
    model.final_checks();
    if (model.triggers_seen > 0) $display("FIGURE trigger_latency %0d", model.worst_latency);
    $display("lines delivered %0d, dropped %0d, early %0d, underrun %0d, discarded %0d, malformed %0d",
             model.lines_delivered, model.lines_dropped, model.lines_early, model.lines_underrun,
             model.lines_discarded, model.lines_malformed);
    $display("triggers %0d, lost %0d, serve orders resolved %0d", model.triggers_seen, model.triggers_lost,
             model.alternatives_resolved);
    clocks_running = 1'b0;
    #200;
    if (model.errors == 0 && bench_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // WORKLOAD RUN
  task automatic test_workload();
    int lines;
    longint start;

    lines = 320;
    write_selects_random();
    write_delays_random(16 * 8, 16 * 250);
    for (int g = 0; g < 8; g++) write_warp(g, signed_random(65536), signed_random(256), signed_random(2));
    commit(CONTROL_COMMIT | CONTROL_WARP_LOAD);
    check_register(ADDR_CONTROL);

    // Each line is held for four edges before its trigger, so the input always has one line
    // held while the next arrives.
    model.require_ready_always = 1'b1;
    start = core_edge_index + 8;
    stream_lines(lines, 8, start, 4);
    wait_settled();
    model.require_ready_always = 1'b0;

    if (model.lines_delivered != lines)
      bench_error($sformatf("workload delivered %0d of %0d lines", model.lines_delivered, lines));
    if (model.lines_underrun != 0 || model.lines_dropped != 0)
      bench_error("workload had underrun or dropped lines");
    check_status_registers();
    if (model.lines_delivered > 0)
      $display("FIGURE cycles_per_line %0.2f",
               real'(model.last_beat_edge - model.first_beat_edge + 1) / real'(model.lines_delivered));
  endtask

  // RANDOM STALL RUN
  task automatic test_stalls();
    longint next_trigger;

    write_selects_random();
    write_delays_random(16, 16 * 40 + 15);
    for (int g = 0; g < 8; g++) write_warp(g, signed_random(32768), signed_random(64), 32'(0));
    commit(CONTROL_COMMIT | CONTROL_WARP_LOAD);

    stripe_gap_percent = 25;
    ready_percent = 85;
    for (int i = 0; i < 360; i++) queue_line(random_line(), 0);

    next_trigger = core_edge_index + 24;
    for (int half = 0; half < 2; half++) begin
      for (int i = 0; i < 180; i++) begin
        trigger_at(next_trigger);
        if ($urandom_range(9) == 0) stall_ready(next_trigger + $urandom_range(12), $urandom_range(20, 6));
        next_trigger += $urandom_range(16, 10);
      end

      // writes and reads in traffic
      for (int b = 0; b < 64; b += 3) begin
        write_register(ADDR_SELECT + 12'(b), $urandom_range(model.reach - 1));
        write_register(ADDR_DELAY + 12'(b), $urandom_range(16 * 40 + 15, 16));
      end
      check_register(ADDR_STATUS);
      check_register(ADDR_TRIGGER_COUNT);
      check_register(ADDR_WARP_NOW + 12'($urandom_range(7)));
      check_register(ADDR_FAULT);

      if (half == 0) begin
        commit(CONTROL_COMMIT);
        next_trigger = core_edge_index + 4;
        trigger_at(next_trigger);
        next_trigger += 12;
        wait_commit_applied();
      end
    end
    wait_settled();
    stripe_gap_percent = 0;
    ready_percent = 100;
    check_status_registers();
  endtask

  // REGISTER RUN
  task automatic test_registers();
    bit [11:0] unmapped [] = '{12'h005, 12'h006, 12'h007, 12'h00F, 12'h0FF, 12'h140, 12'h17F, 12'h1C1, 12'h1FF,
                               12'h240, 12'h27F, 12'h2C2, 12'h2FF, 12'h320, 12'h33F, 12'h3FF, 12'h400, 12'h501,
                               12'h602, 12'h703, 12'h800, 12'h901, 12'hA02, 12'hB03, 12'hC04, 12'hD18, 12'hE3F,
                               12'hF00, 12'hFFF};
    bit [11:0] read_only [] = '{ADDR_ID, ADDR_TRIGGER_COUNT, ADDR_STATUS, 12'h318, 12'h31B, 12'h31F};
    longint raised;
    longint start;

    // reset values
    check_register(ADDR_ID);
    check_status_registers();
    for (int b = 0; b < 64; b++) check_register(ADDR_SELECT + 12'(b));
    for (int b = 0; b < 64; b++) check_register(ADDR_DELAY + 12'(b));
    for (int a = 12'h300; a < 12'h320; a++) check_register(12'(a));

    // unmapped and read-only addresses
    foreach (unmapped[i]) begin
      check_register(unmapped[i]);
      write_register(unmapped[i], 32'hFFFF_FFFF);
      check_register(unmapped[i]);
    end
    foreach (read_only[i]) begin
      write_register(read_only[i], 32'hFFFF_FFFF);
      check_register(read_only[i]);
    end

    // widths and read after write
    for (int b = 0; b < 64; b++) write_register(ADDR_SELECT + 12'(b), (b % 2) ? 32'hFFFF_FFFF : $urandom());
    for (int b = 0; b < 64; b++) write_register(ADDR_DELAY + 12'(b), (b % 2) ? $urandom() : 32'hFFFF_FFFF);
    for (int a = 12'h300; a < 12'h318; a++) write_register(12'(a), $urandom());
    foreach (unmapped[i]) write_register(unmapped[i], 32'h0000_0000);
    for (int b = 0; b < 64; b++) check_register(ADDR_SELECT + 12'(b));
    for (int b = 0; b < 64; b++) check_register(ADDR_DELAY + 12'(b));
    for (int a = 12'h300; a < 12'h320; a++) check_register(12'(a));
    for (int b = 0; b < 64; b += 7) begin
      write_register(ADDR_SELECT + 12'(b), 32'h0);
      write_register(ADDR_DELAY + 12'(b), 32'h0);
      check_register(ADDR_SELECT + 12'(b));
      check_register(ADDR_DELAY + 12'(b));
    end

    // CONTROL bits
    write_register(ADDR_CONTROL, 32'hFFFF_FFF8);
    check_register(ADDR_CONTROL);
    write_register(ADDR_CONTROL, CONTROL_COMMIT);
    check_register(ADDR_CONTROL);
    write_register(ADDR_CONTROL, CONTROL_COMMIT);
    write_register(ADDR_CONTROL, CONTROL_WARP_LOAD);
    check_register(ADDR_CONTROL);
    write_register(ADDR_CONTROL, CONTROL_FLUSH);
    check_register(ADDR_CONTROL);
    write_register(ADDR_CONTROL, 32'h0);
    check_register(ADDR_CONTROL);

    // commit and warp load
    for (int g = 0; g < 8; g++) write_warp(g, 32'(g * 70000 - 200000), 32'(g * 1000 - 3000), 32'(7 - g));
    write_register(ADDR_CONTROL, CONTROL_WARP_LOAD);
    trigger_at(core_edge_index + 4);
    wait_settled();
    check_status_registers();
    trigger_at(core_edge_index + 4);
    wait_settled();
    check_status_registers();

    // repeated COMMIT
    for (int b = 0; b < 64; b++) write_register(ADDR_DELAY + 12'(b), 16 * (2 + b % 5) + b % 16);
    write_register(ADDR_CONTROL, CONTROL_COMMIT);
    write_register(ADDR_CONTROL, CONTROL_COMMIT);
    check_register(ADDR_CONTROL);
    trigger_at(core_edge_index + 4);
    wait_settled();
    check_register(ADDR_CONTROL);
    for (int b = 0; b < 64; b++) write_register(ADDR_DELAY + 12'(b), 16 * (3 + b % 4) + (b + 5) % 16);
    trigger_at(core_edge_index + 4);
    wait_settled();
    check_register(ADDR_CONTROL);

    // fault bits and W1C
    write_register(ADDR_FAULT, 32'h1F);
    check_register(ADDR_FAULT);
    start = core_edge_index + 6;
    trigger_at(start);
    trigger_at(start + 3);
    wait_settled();
    write_register(ADDR_DELAY + 12'd5, 32'h0);
    write_register(ADDR_DELAY + 12'd6, 32'h1FFF);
    for (int g = 0; g < 8; g++) write_warp(g, 32'h0, 32'h0, 32'h0);
    commit(CONTROL_COMMIT | CONTROL_WARP_LOAD);
    trigger_at(core_edge_index + 4);
    wait_settled();
    queue_beats(5, 0);
    wait_settled();
    start = core_edge_index + 4;
    queue_line(random_line(), start);
    queue_line(random_line(), start + 8);
    queue_line(random_line(), start + 16);
    trigger_at(start + 8);
    trigger_at(start + 16);
    trigger_at(start + 24);
    stall_ready(start + 8 + LATENCY, 12);
    wait_settled();
    check_register(ADDR_FAULT);
    for (int i = 0; i < 5; i++) begin
      write_register(ADDR_FAULT, 32'(1) << i);
      check_register(ADDR_FAULT);
    end
    write_register(ADDR_FAULT, 32'hFFFF_FFE0);
    check_register(ADDR_FAULT);

    // lines held and owed lines
    write_register(ADDR_CONTROL, CONTROL_FLUSH);
    check_register(ADDR_STATUS);
    queue_line(random_line(), 0);
    wait_settled();
    check_register(ADDR_STATUS);
    queue_line(random_line(), 0);
    wait_settled();
    check_register(ADDR_STATUS);
    queue_line(random_line(), 0);
    wait_edges(24);
    check_register(ADDR_STATUS);
    for (int i = 0; i < 6; i++) trigger_at(core_edge_index + 6 + 9 * i);
    wait_settled();
    check_register(ADDR_STATUS);
    check_register(ADDR_TRIGGER_COUNT);
    write_register(ADDR_CONTROL, CONTROL_FLUSH);
    check_register(ADDR_STATUS);

    // DELAY write meeting a commit
    // The slot start moves across the request in steps of two edges. The model keeps both serve
    // orders until the slot's beats show which one the design took.
    for (int b = 0; b < 64; b++) write_register(ADDR_DELAY + 12'(b), 16 * 2 + b % 8);
    commit(CONTROL_COMMIT);
    trigger_at(core_edge_index + 4);
    wait_settled();
    for (int trial = 0; trial < 14; trial++) begin
      int beam;
      beam = (trial * 9) % 64;
      write_register(ADDR_CONTROL, CONTROL_COMMIT);
      start_request(1'b1, ADDR_DELAY + 12'(beam), 32'(16 * 3 + 8 + trial % 8));
      wait_request_raised();
      raised = core_edge_index;
      trigger_at(raised + 2 + 2 * trial);
      wait_request_done();
      wait_settled();
      if (model.datapath.commit_pending) begin
        trigger_at(core_edge_index + 4);
        wait_settled();
      end
    end

    // COMMIT meeting a slot start
    for (int trial = 0; trial < 14; trial++) begin
      for (int b = 0; b < 64; b += 8) write_register(ADDR_DELAY + 12'(b + trial % 8), 32'(16 * 2 + (trial + b) % 16));
      start_request(1'b1, ADDR_CONTROL, CONTROL_COMMIT);
      wait_request_raised();
      raised = core_edge_index;
      trigger_at(raised + 2 + 2 * trial);
      wait_request_done();
      wait_settled();
      if (model.datapath.commit_pending) begin
        trigger_at(core_edge_index + 4);
        wait_settled();
      end
    end

    // CONTROL read across a commit
    for (int trial = 0; trial < 8; trial++) begin
      commit(CONTROL_COMMIT);
      start_request(1'b0, ADDR_CONTROL, '0);
      wait_request_raised();
      raised = core_edge_index;
      trigger_at(raised + 1 + trial);
      wait_request_done();
      wait_settled();
    end

    // WARP_OFFSET write meeting a warp load
    for (int trial = 0; trial < 10; trial++) begin
      int g;
      g = trial % 8;
      write_register(ADDR_CONTROL, CONTROL_WARP_LOAD);
      start_request(1'b1, ADDR_WARP_OFFSET + 12'(g), 32'((trial + 1) * 4096 * 3 + 4096 / 2));
      wait_request_raised();
      raised = core_edge_index;
      trigger_at(raised + 3 + 2 * trial);
      wait_request_done();
      wait_settled();
      if (model.datapath.warp_pending) begin
        trigger_at(core_edge_index + 4);
        wait_settled();
      end
    end

    // Reads of changing registers, and a W1C in the cycle that raises its bit, accept either value
    // because the serving edge cannot be placed from the port. A FLUSH that meets a trigger is not
    // driven for the same reason, since it would change which lines the later triggers take.
    for (int g = 0; g < 8; g++) write_warp(g, 32'(g * 4096), 32'(4096 + g * 512), 32'(0));
    commit(CONTROL_WARP_LOAD);
    start = core_edge_index + 4;
    for (int i = 0; i < 60; i++) trigger_at(start + 8 * i);
    for (int i = 0; i < 6; i++) begin
      write_register(ADDR_FAULT, 32'h1);
      check_register(ADDR_FAULT);
      check_register(ADDR_TRIGGER_COUNT);
      check_register(ADDR_STATUS);
      check_register(ADDR_WARP_NOW + 12'(i));
    end
    wait_settled();
    write_register(ADDR_FAULT, 32'h1F);
    check_register(ADDR_FAULT);
    write_register(ADDR_CONTROL, CONTROL_FLUSH);
    check_status_registers();

    // offset wrap
    write_warp(3, 32'h7FFF_E000, 32'h0000_1000, 32'h0000_0001);
    commit(CONTROL_WARP_LOAD);
    for (int i = 0; i < 4; i++) trigger_at(core_edge_index + 4 + 8 * i);
    wait_settled();
    check_register(ADDR_WARP_NOW + 12'd3);
    check_register(ADDR_FAULT);
  endtask

  // Lines go out at full rate ahead of the triggers, so two lines are held when triggers start.
  task automatic run_segment(int lines);
    longint start;
    start = core_edge_index + 2;
    for (int i = 0; i < lines; i++) begin
      queue_line(random_line(), 0);
      trigger_at(start + 24 + 8 * i);
    end
    wait_commit_applied();
  endtask

  // COMMIT RUN
  task automatic test_commits();
    longint start;

    // full set
    write_selects_random();
    write_delays_random(16, 16 * 30 + 15);
    commit(CONTROL_COMMIT);
    start = core_edge_index + 6;
    stream_lines(40, 8, start);

    // partial update
    write_register(ADDR_SELECT + 12'd9, (model.datapath.shadow_select[9] + 1) % model.reach);
    write_register(ADDR_DELAY + 12'd9, model.datapath.shadow_delay[9] + 17);
    write_register(ADDR_SELECT + 12'd40, $urandom_range(model.reach - 1));
    write_register(ADDR_DELAY + 12'd63, $urandom_range(16 * 30 + 15, 16));
    commit(CONTROL_COMMIT);
    run_segment(40);

    // warp load in mid-stream
    for (int g = 0; g < 8; g++) write_warp(g, signed_random(40000), signed_random(2000), signed_random(20));
    commit(CONTROL_WARP_LOAD);
    check_register(ADDR_WARP_NOW + 12'd0);
    run_segment(40);

    // commit with the warp running
    write_delays_random(16 * 8, 16 * 30 + 15);
    for (int g = 0; g < 8; g++) write_warp(g, signed_random(40000), signed_random(2000), signed_random(20));
    commit(CONTROL_COMMIT);
    for (int g = 0; g < 8; g++) check_register(ADDR_WARP_NOW + 12'(g));
    run_segment(40);

    // commit and warp load
    write_register(ADDR_SELECT + 12'd9, $urandom_range(model.reach - 1));
    commit(CONTROL_COMMIT | CONTROL_WARP_LOAD);
    check_register(ADDR_CONTROL);
    run_segment(40);
    write_register(ADDR_SELECT + 12'd1, $urandom_range(model.reach - 1));
    write_register(ADDR_DELAY + 12'd62, $urandom_range(16 * 30 + 15, 16));
    commit(CONTROL_COMMIT);
    run_segment(40);
    wait_settled();
    check_status_registers();
    for (int b = 0; b < 64; b += 9) check_register(ADDR_SELECT + 12'(b));
  endtask

  // BEAT STALL RUN
  task automatic test_overrun();
    int lengths [3] = '{1, 3, 8};
    int offsets [4] = '{0, 3, 7, 9};
    int periods [2] = '{8, 12};
    longint start;

    for (int b = 0; b < 64; b++) write_register(ADDR_DELAY + 12'(b), 16 * (1 + b % 4) + b % 16);
    commit(CONTROL_COMMIT);

    foreach (periods[p]) begin
      int line;
      start = core_edge_index + 6;
      line = 0;
      foreach (lengths[l]) begin
        foreach (offsets[o]) begin
          stall_ready(start + 8 + longint'(periods[p]) * (line + 2) + LATENCY + offsets[o], lengths[l]);
          line += 4;
        end
      end
      stream_lines(line + 4, periods[p], start);
      wait_settled();
      check_register(ADDR_FAULT);
      write_register(ADDR_FAULT, 32'h1F);
    end
  endtask

  // LATE LINE RUN
  task automatic test_late_lines();
    longint start;
    longint trigger;

    write_selects_random();
    write_delays_random(16, 16 * 20 + 15);
    commit(CONTROL_COMMIT);

    // late lines
    start = core_edge_index + 6;
    for (int i = 0; i < 20; i++) begin
      trigger = start + 12 + 12 * i;
      trigger_at(trigger);
      if (i == 6) queue_line(random_line(), trigger - 7);
      else if (i == 12) queue_line(random_line(), trigger - 4);
      else queue_line(random_line(), trigger - 9);
    end
    wait_settled();
    check_status_registers();

    // malformed lines running ahead
    start = core_edge_index + 6;
    for (int i = 0; i < 16; i++) begin
      if (i == 5) queue_beats(7, 0);
      else if (i == 10) queue_beats(9, 0);
      else queue_line(random_line(), 0);
      trigger_at(start + 30 + 12 * i);
    end
    wait_settled();

    // malformed lines just in time
    start = core_edge_index + 6;
    for (int i = 0; i < 16; i++) begin
      trigger = start + 12 + 12 * i;
      trigger_at(trigger);
      if (i == 4) queue_beats(7, trigger - 7);
      else if (i == 9) queue_beats(9, trigger - 9);
      else queue_line(random_line(), trigger - 8);
    end
    wait_settled();
    check_register(ADDR_FAULT);
    check_register(ADDR_STATUS);

    // long drain and flush
    start = core_edge_index + 6;
    stream_lines(24, 8, start);
    for (int i = 0; i < 1030; i++) trigger_at(start + 8 + 8 * (24 + i));
    wait_settled();
    check_register(ADDR_STATUS);
    write_register(ADDR_CONTROL, CONTROL_FLUSH);
    check_register(ADDR_STATUS);
    start = core_edge_index + 6;
    stream_lines(24, 8, start);
    wait_settled();
    if (model.owed != 0) bench_error("owed lines left after the second stripe");

    // flush in mid-line
    queue_beats(3, 0, 1'b0);
    wait_settled();
    write_register(ADDR_CONTROL, CONTROL_FLUSH);
    queue_beats(5, 0);
    queue_line(random_line(), 0);
    wait_settled();
    check_register(ADDR_STATUS);
    write_register(ADDR_CONTROL, CONTROL_FLUSH);
    check_register(ADDR_STATUS);
    start = core_edge_index + 6;
    stream_lines(6, 8, start);
    wait_settled();
    check_status_registers();
  endtask

  // CORE RESET RUN
  task automatic test_core_reset();
    int lengths [2] = '{5, 1};
    longint start;
    longint reset_edge;

    write_selects_random();
    write_delays_random(16, 16 * 12 + 15);
    write_register(ADDR_SELECT + 12'd3, (model.reach / 2 + 5) % model.reach);
    commit(CONTROL_COMMIT);
    check_register(ADDR_SELECT + 12'd3);

    // reset in mid-line
    start = core_edge_index + 6;
    stream_lines(20, 8, start);
    queue_line(random_line(), start + 8 * 20);
    for (int i = 0; i < 12; i++) queue_line(random_line(), 0);
    reset_edge = start + 8 * 20 + 3;
    for (int i = 0; i < 6; i++) trigger_at(reset_edge + 2 + 3 * i);
    stall_ready(reset_edge - 3, 2);

    // requests across the reset
    wait_until_edge(reset_edge - 8);
    start_request(1'b0, ADDR_SELECT + 12'd3, '0);
    wait_until_edge(reset_edge - 2);
    core_reset_from = reset_edge;
    core_reset_until = reset_edge + 60;
    wait_request_done();
    start_request(1'b0, ADDR_TRIGGER_COUNT, '0);
    wait_request_done();

    // triggers after the reset
    start = core_edge_index + 4;
    for (int i = 0; i < 14; i++) trigger_at(start + 12 + 8 * i);
    wait_settled();
    check_status_registers();
    for (int b = 0; b < 64; b += 5) check_register(ADDR_DELAY + 12'(b));

    // resets after a whole line
    foreach (lengths[i]) begin
      stream_lines(3, 8, core_edge_index + 6);
      wait_settled();
      reset_edge = core_edge_index + 6;
      core_reset_from = reset_edge;
      core_reset_until = reset_edge + lengths[i];
      wait_until_edge(reset_edge + lengths[i]);
      start_request(1'b0, ADDR_STATUS, '0);
      wait_until_edge(reset_edge + lengths[i] + 12);
      stream_lines(3, 8, core_edge_index + 6);
      wait_settled();
      check_status_registers();
    end

    // one-edge reset
    write_delays_random(16, 16 * 6 + 15);
    commit(CONTROL_COMMIT);
    start = core_edge_index + 6;
    stream_lines(16, 8, start);
    reset_edge = start + 8 + 8 * 10 + LATENCY + 4;
    wait_until_edge(reset_edge - 3);
    core_reset_from = reset_edge;
    core_reset_until = reset_edge + 1;
    wait_until_edge(reset_edge + 1);
    start_request(1'b0, ADDR_DELAY + 12'd1, '0);
    wait_until_edge(reset_edge + 3);
    trigger_edges.delete();
    start = core_edge_index + 4;
    for (int i = 0; i < 6; i++) trigger_at(start + 8 + 8 * i);
    wait_settled();
    check_status_registers();
  endtask

  // PORT RESET RUN
  task automatic test_port_reset();
    int reset_lengths [2] = '{16, 2};
    longint start;
    longint cut;
    int serve_offset;
    int first_offset;
    int trial;

    write_delays_random(16, 16 * 10 + 15);
    commit(CONTROL_COMMIT);
    for (int b = 0; b < 64; b++) write_register(ADDR_DELAY + 12'(b), 16 * 2 + b);

    // core traffic throughout
    start = core_edge_index + 6;
    stream_lines(180, 8, start);

    // cuts at each point
    for (int point = 1; point <= 9; point++) begin
      bit write_cut;
      write_cut = point % 2;
      if (write_cut) start_request(1'b1, ADDR_DELAY + 12'(point), 32'(16 * 9 + point));
      else start_request(1'b0, ADDR_DELAY + 12'(point), '0);
      wait_request_raised();
      cut = reg_edge_index + point;
      while (reg_edge_index < cut - 1) @(posedge reg_clk);
      reg_reset_from = cut;
      reg_reset_until = cut + 1 + point % 3;
      start_request(1'b0, ADDR_DELAY + 12'(point + 20), '0);
      wait_request_done();
      check_register(ADDR_DELAY + 12'(point));
    end

    // resets after the acknowledge
    for (int variant = 0; variant < 2; variant++) begin
      start_request(1'b1, ADDR_DELAY + 12'(40 + variant), 32'(16 * 11 + variant), 1'b1);
      while (!master_acked) @(posedge reg_clk);
      if (variant == 1) begin
        master_release = 1'b1;
        while (master_state != MASTER_WAIT_LOW) @(posedge reg_clk);
      end
      reg_reset_from = reg_edge_index + 1;
      reg_reset_until = reg_edge_index + 2;
      start_request(1'b0, ADDR_ID, '0);
      wait_request_done();
      check_register(ADDR_DELAY + 12'(40 + variant));
    end
    wait_settled();
    check_status_registers();

    // long core resets that begin inside a write
    for (int trial = 0; trial < 6; trial++) begin
      longint raised;
      start_request(1'b1, ADDR_SELECT + 12'(20 + trial), 32'((model.reach / 2 + 7) % model.reach));
      wait_request_raised();
      raised = core_edge_index;
      core_reset_from = raised + 3 + 3 * trial;
      core_reset_until = raised + 3 + 3 * trial + 30;
      wait_request_done();
      wait_until_edge(core_reset_until);
      check_register(ADDR_SELECT + 12'(20 + trial));
    end

    // A core reset meets each served request just after reg_ack rises, while the master holds
    // reg_req, and as the master lowers it. A replayed write would bring back its value or its
    // pending commit.
    for (int variant = 0; variant < 8; variant++) begin
      int mode;
      mode = variant / 2;
      if (mode <= 1) reset_on_ack = mode + 1;
      if (variant % 2) start_request(1'b1, ADDR_CONTROL, CONTROL_COMMIT, 1'b1);
      else start_request(1'b1, ADDR_SELECT + 12'(7 + variant), 32'((model.reach / 2 + 3) % model.reach), 1'b1);
      while (!master_acked) @(posedge reg_clk);
      if (mode == 2) begin
        core_reset_from = core_edge_index + 2;
        core_reset_until = core_edge_index + 5;
        wait_until_edge(core_reset_until + 8);
      end else if (mode == 3) begin
        reset_on_release = 1;
      end
      master_release = 1'b1;
      while (master_state != MASTER_WAIT_LOW) @(posedge reg_clk);
      wait_until_edge(core_reset_until);
      start_request(1'b0, (variant % 2) ? ADDR_CONTROL : ADDR_SELECT + 12'(7 + variant), '0);
      wait_request_done();
      wait_edges(40);
      check_register(ADDR_CONTROL);
      check_register(ADDR_SELECT + 12'(7 + variant));
    end

    // serving edge of a write
    // The port cannot place the serving edge, so a COMMIT is first moved against a slot start, which
    // applies it only if it was served at the trigger's edge or before. A request raised at the same
    // clock phase is then expected to be served the same number of edges after it is raised.
    serve_offset = 0;
    for (int offset = 1; offset <= 16 && serve_offset == 0; offset++) begin
      longint raised;
      bit [31:0] control;
      write_register(ADDR_DELAY + 12'd17, 32'(16 * 2 + offset));
      start_request(1'b1, ADDR_CONTROL, CONTROL_COMMIT);
      wait_request_raised();
      raised = core_edge_index;
      trigger_at(raised + offset);
      wait_request_done();
      wait_settled();
      read_register(ADDR_CONTROL, control);
      if (control[0]) begin
        trigger_at(core_edge_index + 4);
        wait_settled();
      end else begin
        serve_offset = offset;
      end
    end
    if (serve_offset == 0) bench_error("no slot start within 16 edges of reg_req applied a COMMIT");

    // rst_n swept across a write
    // Each reset starts one edge later, from four edges before the serving edge to three after it.
    first_offset = (serve_offset > 4) ? serve_offset - 4 : 1;
    trial = 0;
    for (int kind = 0; kind < 3 && serve_offset > 0; kind++) begin
      foreach (reset_lengths[l]) begin
        for (int offset = first_offset; offset <= serve_offset + 3; offset++) begin
          longint raised;
          bit [11:0] address;
          bit [31:0] data;
          int acks;
          if (kind == 0) begin
            address = ADDR_SELECT + 12'd33;
            data = 32'((model.reach / 2 + 1 + trial) % model.reach);
          end else if (kind == 1) begin
            address = ADDR_CONTROL;
            data = CONTROL_COMMIT | CONTROL_WARP_LOAD;
          end else begin
            address = ADDR_FAULT;
            data = 32'h1F;
          end
          trial++;
          acks = ack_count;
          start_request(1'b1, address, data);
          wait_request_raised();
          raised = core_edge_index;
          model.place_serve(raised + serve_offset);
          core_reset_from = raised + offset;
          core_reset_until = raised + offset + reset_lengths[l];
          wait_request_done();
          wait_until_edge(core_reset_until + 16);
          if (ack_count != acks + 1)
            bench_error($sformatf("%0d reg_ack pulses for one write of %s with rst_n from edge %0d", ack_count - acks,
                                  model.register_name(address), core_reset_from));
          check_register(address);
        end
      end
    end
    check_status_registers();
    check_register(ADDR_ID);
  endtask

  // EXTREMES RUN
  task automatic test_extremes();
    longint start;

    for (int k = 0; k < 8; k++) begin
      write_register(ADDR_DELAY + 12'(0 + k), 32'(16 + (k % 2) * 15));
      write_register(ADDR_DELAY + 12'(8 + k), 32'(8191 - (k % 4) * 5));
      write_register(ADDR_DELAY + 12'(16 + k), 32'(16 * 20 + k));
      write_register(ADDR_DELAY + 12'(24 + k), 32'(16 * 100 + 3 * k));
      write_register(ADDR_DELAY + 12'(32 + k), (k == 1 || k == 5) ? 32'(48 + k) : 32'(16 * 300 + k));
      write_register(ADDR_DELAY + 12'(40 + k), (k == 2 || k == 6) ? 32'(8000 + k) : 32'(16 * 200 + k));
      write_register(ADDR_DELAY + 12'(48 + k), 32'(16 * 50 + 2 * k));
      write_register(ADDR_DELAY + 12'(56 + k), 32'(16 * 7 + k));
    end
    write_warp(0, 32'h0, 32'h0, 32'h0);
    write_warp(1, 32'h0, 32'h0, 32'h0);
    write_warp(2, -32'sd327680 - 32'sd4097, 32'sd0, 32'sd0);
    write_warp(3, 32'sd0, 32'sd3000, 32'sd25);
    write_warp(4, 32'sd0, -32'sd40000, 32'sd200);
    write_warp(5, 32'sd0, 32'sd20000, -32'sd100);
    write_warp(6, -32'sd1, -32'sd2000, -32'sd9);
    write_warp(7, 32'sd4094, 32'sd1, 32'sd0);
    commit(CONTROL_COMMIT | CONTROL_WARP_LOAD);
    start = core_edge_index + 6;
    stream_lines(530, 8, start);
    for (int i = 0; i < 8; i++) begin
      wait_edges(520);
      check_register(ADDR_WARP_NOW + 12'(i));
      check_register(ADDR_FAULT);
    end
    wait_settled();
    check_status_registers();
  endtask

  // EARLY TRIGGER RUN
  task automatic test_early();
    longint start;

    // trigger before any line
    write_delays_random(16, 16 * 8 + 15);
    write_selects_random();
    commit(CONTROL_COMMIT);
    trigger_at(core_edge_index + 4);
    wait_settled();
    check_status_registers();

    // one cycle of jitter
    start = core_edge_index + 6;
    for (int i = 0; i < 49; i++) queue_line(random_line(), 0);
    for (int r = 0; r < 12; r++) begin
      trigger_at(start + 40 + 32 * r);
      trigger_at(start + 48 + 32 * r);
      trigger_at(start + 55 + 32 * r);
      trigger_at(start + 64 + 32 * r);
    end
    wait_settled();
    check_status_registers();

    // three waiting and two lost
    start = core_edge_index + 6;
    for (int i = 0; i < 6; i++) queue_line(random_line(), 0);
    for (int i = 0; i < 6; i++) trigger_at(start + 30 + i);
    trigger_at(start + 80);
    trigger_at(start + 88);
    wait_settled();
    check_status_registers();

    // trigger held high
    start = core_edge_index + 6;
    for (int i = 0; i < 7; i++) queue_line(random_line(), 0);
    for (int i = 0; i < 5; i++) trigger_at(start + 30 + i);
    trigger_at(start + 72);
    trigger_at(start + 80);
    trigger_at(start + 90);
    wait_settled();
    check_status_registers();
  endtask

  // RUN SELECTION
  initial begin
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    start_run();
    case (test_name)
      "workload": test_workload();
      "stalls": test_stalls();
      "registers": test_registers();
      "commits": test_commits();
      "overrun": test_overrun();
      "late_lines": test_late_lines();
      "core_reset": test_core_reset();
      "port_reset": test_port_reset();
      "extremes": test_extremes();
      "early": test_early();
      default: bench_error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
