package zokor_bss_model_pkg;

  // TIMING AND SIZES
  localparam int LATENCY = 9;
  localparam int SLOT_EDGES = 8;
  localparam int RING_LINES = 512;
  localparam int BEAMS = 64;
  localparam int GROUPS = 8;
  localparam int MAX_WAITING = 3;
  localparam int TOTAL_DELAY_MIN = 16;
  localparam int TOTAL_DELAY_MAX = 8191;
  localparam int OWED_MAX = 65535;
  localparam int READY_SETTLE_EDGES = 6; // edges the input may take to reopen
  localparam int HISTORY_EDGES = 4;
  localparam int MAX_PRINTED_ERRORS = 40;

  // FAULT BITS
  localparam int FAULT_UNDERRUN = 0;
  localparam int FAULT_OVERRUN = 1;
  localparam int FAULT_EARLY = 2;
  localparam int FAULT_CLAMP = 3;
  localparam int FAULT_FRAMING = 4;

  // REGISTER MAP
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CONTROL = 12'h001;
  localparam bit [11:0] ADDR_FAULT = 12'h002;
  localparam bit [11:0] ADDR_TRIGGER_COUNT = 12'h003;
  localparam bit [11:0] ADDR_STATUS = 12'h004;
  localparam bit [11:0] ADDR_SELECT = 12'h100;
  localparam bit [11:0] ADDR_DELAY = 12'h200;
  localparam bit [11:0] ADDR_WARP_OFFSET = 12'h300;
  localparam bit [11:0] ADDR_WARP_RATE = 12'h308;
  localparam bit [11:0] ADDR_WARP_CURVATURE = 12'h310;
  localparam bit [11:0] ADDR_WARP_NOW = 12'h318;
  localparam bit [23:0] ID_PREFIX = 24'h5A4B01;

  localparam bit [31:0] CONTROL_COMMIT = 32'h1;
  localparam bit [31:0] CONTROL_WARP_LOAD = 32'h2;
  localparam bit [31:0] CONTROL_FLUSH = 32'h4;

  // TYPES
  typedef struct {
    longint    edge_index;
    bit        rst_n;
    bit        line_trig;
    bit        stripe_tvalid;
    bit [31:0] stripe_tdata;
    bit        stripe_tlast;
    bit        stripe_tready;
    bit        beat_tvalid;
    bit [63:0] beat_tdata;
    bit        beat_tlast;
    bit        beat_tready;
    bit        pt_line_start;
    bit [4:0]  pt_fault;
  } core_sample_t;

  typedef struct packed {
    bit [63:0][5:0]  shadow_select;
    bit [63:0][12:0] shadow_delay;
    bit [7:0][31:0]  shadow_offset;
    bit [7:0][31:0]  shadow_rate;
    bit [7:0][31:0]  shadow_curvature;
    bit [63:0][5:0]  select;
    bit [63:0][12:0] delay;
    bit [7:0][31:0]  offset;
    bit [7:0][31:0]  rate;
    bit [7:0][31:0]  curvature;
    bit              commit_pending;
    bit              warp_pending;
  } datapath_t;

  typedef struct packed {
    bit [7:0][63:0] beats;
    bit [63:0][3:0] written;
    bit [63:0]      clamped_beams;
    datapath_t      after;
  } slot_result_t;

  typedef struct {
    longint     start_edge;
    longint     trigger_edge;
    bit         early;
    bit         took_line;
    bit [255:0] line;
  } slot_request_t;

  typedef struct {
    longint         trigger_edge;
    int             slot_number;
    bit [7:0][63:0] beats;
    bit             has_alternative;
    bit [7:0][63:0] alternative_beats;
  } delivery_t;

  typedef struct {
    int     bit_index;
    longint first_edge;
    longint last_edge;
    int     max_pulses;
    int     pulses;
    bit     seen;
  } fault_event_t;

  typedef struct {
    bit [31:0] value;
    bit [31:0] unknown;
  } read_candidate_t;

  typedef struct {
    bit [31:0]      control;
    bit [31:0]      fault;
    bit [31:0]      fault_unknown;
    bit [31:0]      trigger_count;
    bit [31:0]      status;
    bit [7:0][31:0] warp_now;
  } register_snapshot_t;

  class zokor_bss_model;

    // CONFIGURATION
    int reach = 64;
    bit require_ready_always = 0;

    // RESULTS
    int errors = 0;
    int worst_latency = 0;
    int triggers_seen = 0;
    int triggers_lost = 0;
    int lines_delivered = 0;
    int lines_dropped = 0;
    int lines_early = 0;
    int lines_underrun = 0;
    int lines_discarded = 0;
    int lines_malformed = 0;
    int alternatives_resolved = 0;
    longint first_beat_edge = -1;
    longint last_beat_edge = -1;

    // CORE STATE
    longint edge_index = 0;
    bit armed = 0;
    bit in_reset = 0;
    int reset_edges = 0;
    longint release_edge = -100;
    datapath_t datapath;
    bit [63:0][3:0] bank [RING_LINES];
    int slot_count = 0;
    slot_request_t slots [$];
    longint last_start = -1000;
    bit [255:0] held [$];
    bit [255:0] partial = '0;
    int partial_beats = 0;
    int owed = 0;
    delivery_t undecided [$];
    delivery_t current;
    bit current_valid = 0;
    bit current_seen = 0;
    int next_beat = 0;
    bit beat_offered = 0; // the current beat is valid and not yet transferred
    bit last_tlast = 0;
    longint tlast_clear_edge = 0; // first edge that must show beat_tlast low after a reset starts
    bit [4:0] fault = '0;
    bit [4:0] fault_unknown = '0;
    bit [31:0] trigger_count = '0;
    fault_event_t events [$];
    int ready_edges = 0; // edges in a row with at most one line in the input buffers

    // SERVE ORDER OF A WRITE THAT MEETS A SLOT START
    bit alternative_open = 0;
    datapath_t alternative_datapath;
    bit [63:0][3:0] alternative_written;
    int alternative_slot = 0;

    // REGISTER REQUEST IN FLIGHT
    bit request_active = 0;
    bit request_write = 0;
    bit [11:0] request_address = '0;
    bit [31:0] request_data = '0;
    bit request_applied = 0;
    bit request_saw_reset = 0;
    longint request_reset_edge = 0; // first edge that sampled rst_n low in the request
    longint request_first_serve = 0; // first edge that can serve the request, after reg_req is registered
    bit request_serve_placed = 0; // the bench has placed the serving edge at request_first_serve
    bit request_saw_trigger = 0;
    bit request_saw_transfer = 0;
    bit [4:0] request_pulses = '0;
    bit request_discover = 0;
    read_candidate_t candidates [$];
    register_snapshot_t history [$];
    bit [31:0] either_value [int];

    function new();
      clear_state();
    endfunction

    // REPORTING
    function void fail(string message);
      errors++;
      if (errors <= MAX_PRINTED_ERRORS)
        $display("error: core edge %0d: %s", edge_index, message);
    endfunction

    function void bench_fail(string message);
      fail({"bench sequencing: ", message});
    endfunction

    // RESET
    function void reset_datapath();
      for (int b = 0; b < BEAMS; b++) begin
        datapath.shadow_select[b] = 6'(reach / 2);
        datapath.select[b] = 6'(reach / 2);
        datapath.shadow_delay[b] = 13'd16;
        datapath.delay[b] = 13'd16;
      end
      for (int g = 0; g < GROUPS; g++) begin
        datapath.shadow_offset[g] = '0;
        datapath.shadow_rate[g] = '0;
        datapath.shadow_curvature[g] = '0;
        datapath.offset[g] = '0;
        datapath.rate[g] = '0;
        datapath.curvature[g] = '0;
      end
      datapath.commit_pending = 0;
      datapath.warp_pending = 0;
    endfunction

    function void clear_state();
      reset_datapath();
      slot_count = 0;
      slots.delete();
      last_start = -1000;
      held.delete();
      partial = '0;
      partial_beats = 0;
      owed = 0;
      undecided.delete();
      current_valid = 0;
      current_seen = 0;
      next_beat = 0;
      beat_offered = 0;
      last_tlast = 0;
      fault = '0;
      fault_unknown = '0;
      trigger_count = '0;
      events.delete();
      ready_edges = 0;
      alternative_open = 0;
      either_value.delete();
    endfunction

    function void set_reach(int value);
      reach = value;
      reset_datapath();
    endfunction

    function bit [5:0] select_mask();
      return 6'(reach - 1);
    endfunction

    // SLOT
    function slot_result_t compute_slot(datapath_t state, bit [255:0] line, int n);
      slot_result_t result;
      result = '0;

      // warp step or load
      for (int g = 0; g < GROUPS; g++) begin
        if (state.warp_pending) begin
          state.offset[g] = state.shadow_offset[g];
          state.rate[g] = state.shadow_rate[g];
          state.curvature[g] = state.shadow_curvature[g];
        end else begin
          state.offset[g] = state.offset[g] + state.rate[g];
          state.rate[g] = state.rate[g] + state.curvature[g];
        end
      end
      state.warp_pending = 0;

      // commit
      if (state.commit_pending) begin
        state.select = state.shadow_select;
        state.delay = state.shadow_delay;
        state.commit_pending = 0;
      end

      // bank write through the crossbar
      for (int b = 0; b < BEAMS; b++) begin
        int column;
        column = (b + int'(state.select[b]) - reach / 2 + BEAMS) % BEAMS;
        result.written[b] = line[4 * column +: 4];
      end

      // bank read
      for (int b = 0; b < BEAMS; b++) begin
        int g;
        int k;
        longint total;
        int lines_back;
        int source;
        bit [3:0] dose;
        g = b / 8;
        k = b % 8;
        total = longint'(state.delay[b]) + (longint'($signed(state.offset[g])) >>> 12);
        if (total < TOTAL_DELAY_MIN) begin
          total = TOTAL_DELAY_MIN;
          result.clamped_beams[b] = 1;
        end else if (total > TOTAL_DELAY_MAX) begin
          total = TOTAL_DELAY_MAX;
          result.clamped_beams[b] = 1;
        end
        lines_back = int'(total / 16);
        source = n - lines_back;
        dose = (source >= 0) ? bank[source % RING_LINES][b] : 4'h0;
        result.beats[k][8 * g +: 8] = {dose, 4'(total % 16)};
      end

      result.after = state;
      return result;
    endfunction

    // REGISTER WRITES ON THE DATAPATH COPY
    function bit is_shadow(bit [11:0] address);
      return (address >= ADDR_SELECT && address < ADDR_SELECT + 64) || (address >= ADDR_DELAY && address < ADDR_DELAY + 64) ||
             (address >= ADDR_WARP_OFFSET && address < ADDR_WARP_NOW);
    endfunction

    function bit writes_datapath(bit [11:0] address, bit [31:0] value);
      return is_shadow(address) || (address == ADDR_CONTROL && value[1:0] != 0);
    endfunction

    function bit [31:0] masked_value(bit [11:0] address, bit [31:0] value);
      if (address >= ADDR_SELECT && address < ADDR_SELECT + 64) return 32'(value[5:0] & select_mask());
      if (address >= ADDR_DELAY && address < ADDR_DELAY + 64) return 32'(value[12:0]);
      return value;
    endfunction

    function datapath_t apply_datapath_write(datapath_t state, bit [11:0] address, bit [31:0] value);
      if (address == ADDR_CONTROL) begin
        if (value[0]) state.commit_pending = 1;
        if (value[1]) state.warp_pending = 1;
      end else if (address >= ADDR_SELECT && address < ADDR_SELECT + 64) begin
        state.shadow_select[address[5:0]] = value[5:0] & select_mask();
      end else if (address >= ADDR_DELAY && address < ADDR_DELAY + 64) begin
        state.shadow_delay[address[5:0]] = value[12:0];
      end else if (address >= ADDR_WARP_OFFSET && address < ADDR_WARP_RATE) begin
        state.shadow_offset[address[2:0]] = value;
      end else if (address >= ADDR_WARP_RATE && address < ADDR_WARP_CURVATURE) begin
        state.shadow_rate[address[2:0]] = value;
      end else if (address >= ADDR_WARP_CURVATURE && address < ADDR_WARP_NOW) begin
        state.shadow_curvature[address[2:0]] = value;
      end
      return state;
    endfunction

    function void apply_write(bit [11:0] address, bit [31:0] value);
      datapath = apply_datapath_write(datapath, address, value);
      if (address == ADDR_CONTROL && value[2]) begin
        held.delete();
        partial = '0;
        partial_beats = 0;
        owed = 0;
      end
      if (address == ADDR_FAULT) begin
        fault = fault & ~value[4:0];
        fault_unknown = fault_unknown & ~value[4:0];
      end
    endfunction

    // REGISTER VALUES
    function bit [31:0] status_value();
      int count;
      count = (held.size() > 3) ? 3 : held.size();
      return {16'(owed), 14'b0, 2'(count)};
    endfunction

    function register_snapshot_t snapshot();
      register_snapshot_t values;
      values.control = {30'b0, datapath.warp_pending, datapath.commit_pending};
      values.fault = 32'(fault);
      values.fault_unknown = 32'(fault_unknown);
      values.trigger_count = trigger_count;
      values.status = status_value();
      for (int g = 0; g < GROUPS; g++) values.warp_now[g] = datapath.offset[g];
      return values;
    endfunction

    function bit is_dynamic(bit [11:0] address);
      return (address >= ADDR_CONTROL && address <= ADDR_STATUS) || (address >= ADDR_WARP_NOW && address < ADDR_WARP_NOW + 8);
    endfunction

    function read_candidate_t snapshot_value(register_snapshot_t values, bit [11:0] address);
      read_candidate_t candidate;
      candidate.unknown = '0;
      case (address)
        ADDR_CONTROL: candidate.value = values.control;
        ADDR_FAULT: begin
          candidate.value = values.fault;
          candidate.unknown = values.fault_unknown;
        end
        ADDR_TRIGGER_COUNT: candidate.value = values.trigger_count;
        ADDR_STATUS: candidate.value = values.status;
        default: candidate.value = values.warp_now[address[2:0]];
      endcase
      return candidate;
    endfunction

    function read_candidate_t register_value(bit [11:0] address);
      read_candidate_t candidate;
      candidate.value = '0;
      candidate.unknown = '0;
      if (address == ADDR_ID) candidate.value = {ID_PREFIX, 8'(reach)};
      else if (is_dynamic(address)) candidate = snapshot_value(snapshot(), address);
      else if (address >= ADDR_SELECT && address < ADDR_SELECT + 64) candidate.value = 32'(datapath.shadow_select[address[5:0]]);
      else if (address >= ADDR_DELAY && address < ADDR_DELAY + 64) candidate.value = 32'(datapath.shadow_delay[address[5:0]]);
      else if (address >= ADDR_WARP_OFFSET && address < ADDR_WARP_RATE) candidate.value = datapath.shadow_offset[address[2:0]];
      else if (address >= ADDR_WARP_RATE && address < ADDR_WARP_CURVATURE) candidate.value = datapath.shadow_rate[address[2:0]];
      else if (address >= ADDR_WARP_CURVATURE && address < ADDR_WARP_NOW) candidate.value = datapath.shadow_curvature[address[2:0]];
      return candidate;
    endfunction

    function string register_name(bit [11:0] address);
      if (address == ADDR_ID) return "ID";
      if (address == ADDR_CONTROL) return "CONTROL";
      if (address == ADDR_FAULT) return "FAULT";
      if (address == ADDR_TRIGGER_COUNT) return "TRIGGER_COUNT";
      if (address == ADDR_STATUS) return "STATUS";
      if (address >= ADDR_SELECT && address < ADDR_SELECT + 64) return $sformatf("SELECT[%0d]", address[5:0]);
      if (address >= ADDR_DELAY && address < ADDR_DELAY + 64) return $sformatf("DELAY[%0d]", address[5:0]);
      if (address >= ADDR_WARP_OFFSET && address < ADDR_WARP_RATE) return $sformatf("WARP_OFFSET[%0d]", address[2:0]);
      if (address >= ADDR_WARP_RATE && address < ADDR_WARP_CURVATURE) return $sformatf("WARP_RATE[%0d]", address[2:0]);
      if (address >= ADDR_WARP_CURVATURE && address < ADDR_WARP_NOW) return $sformatf("WARP_CURVATURE[%0d]", address[2:0]);
      if (address >= ADDR_WARP_NOW && address < ADDR_WARP_NOW + 8) return $sformatf("WARP_NOW[%0d]", address[2:0]);
      return $sformatf("unmapped 0x%03h", address);
    endfunction

    // REGISTER PORT
    function void request_begin(bit we, bit [11:0] address, bit [31:0] value, bit discover = 0);
      request_active = 1;
      request_write = we;
      request_address = address;
      request_data = value;
      request_applied = 0;
      request_saw_reset = 0;
      request_reset_edge = 0;
      request_first_serve = edge_index + 1;
      request_serve_placed = 0;
      request_saw_trigger = 0;
      request_saw_transfer = 0;
      request_pulses = '0;
      request_discover = discover;
      candidates.delete();
      if (!we) begin
        if (is_dynamic(address))
          foreach (history[i]) candidates.push_back(snapshot_value(history[i], address));
        candidates.push_back(register_value(address));
      end
    endfunction

    // Called by the bench when it has placed the serving edge of the request in flight.
    function void place_serve(longint serve_edge);
      request_first_serve = serve_edge;
      request_serve_placed = 1;
    endfunction

    function void request_finish(bit [31:0] rdata);
      if (!request_active) begin
        bench_fail("an acknowledge arrived with no request in the model");
        return;
      end
      request_active = 0;
      if (!request_write) finish_read(rdata);
      else finish_write();
    endfunction

    function void finish_read(bit [31:0] rdata);
      bit matched;
      string expected;
      bit [11:0] address;
      address = request_address;

      if (request_discover) begin
        if (rdata[31:8] != ID_PREFIX || (rdata[7:0] != 8'd32 && rdata[7:0] != 8'd64))
          fail($sformatf("ID reads 0x%08h, expected 0x5A4B0120 or 0x5A4B0140", rdata));
        else
          set_reach(int'(rdata[7:0]));
        return;
      end

      matched = 0;
      expected = "";
      foreach (candidates[i]) begin
        if (((rdata ^ candidates[i].value) & ~candidates[i].unknown) == 0) matched = 1;
        if (i == 0 || candidates[i] != candidates[i - 1])
          expected = {expected, $sformatf(" 0x%08h", candidates[i].value)};
      end
      if (either_value.exists(int'(address))) begin
        if (rdata == either_value[int'(address)]) begin
          matched = 1;
          datapath = apply_datapath_write(datapath, address, rdata);
        end
        expected = {expected, $sformatf(" 0x%08h", either_value[int'(address)])};
        either_value.delete(int'(address));
      end
      if (!matched)
        fail($sformatf("%s reads 0x%08h, expected%s", register_name(address), rdata, expected));

      if (address == ADDR_FAULT) begin
        for (int i = 0; i < 5; i++) begin
          if (fault_unknown[i]) begin
            fault[i] = rdata[i];
            fault_unknown[i] = 0;
          end
        end
      end
    endfunction

    function void finish_write();
      bit [11:0] address;
      bit [31:0] value;
      address = request_address;
      value = request_data;
      // A request waits while rst_n is low. One that the reset met before its serving edge is written
      // once after the reset, and one served before the reset has been undone by it.
      if (request_saw_reset) begin
        if (request_reset_edge <= request_first_serve) begin
          if (in_reset) begin
            fail($sformatf("reg_ack for %s came in a core reset that began at edge %0d, before the write could be served",
                           register_name(address), request_reset_edge));
            return;
          end
        end else if (in_reset || request_serve_placed) begin
          return;
        end else begin
          // Acknowledged after the reset with its serving edge unknown, the write may have been served
          // on either side of the reset. Both are allowed, so the next read of a shadow register may
          // return either value. The bench drives no such CONTROL or FAULT write.
          if (is_shadow(address)) either_value[int'(address)] = masked_value(address, value);
          else if (address == ADDR_CONTROL || address == ADDR_FAULT) bench_fail("a CONTROL or FAULT write crossed a core reset");
          return;
        end
      end
      if (request_applied) return;
      if (address == ADDR_CONTROL && value[2] && (request_saw_trigger || request_saw_transfer))
        bench_fail("FLUSH was in flight while a trigger or stripe transfer arrived");
      apply_write(address, value);
      if (address == ADDR_FAULT) begin
        fault = fault | (value[4:0] & request_pulses);
        fault_unknown = fault_unknown | (value[4:0] & request_pulses);
      end
    endfunction

    // A request cut by reg_rst_n is performed whole or not at all.
    function void request_abort();
      if (request_active && request_write && !request_applied) begin
        if (is_shadow(request_address))
          either_value[int'(request_address)] = masked_value(request_address, request_data);
        else if (request_address == ADDR_CONTROL || request_address == ADDR_FAULT)
          bench_fail("a CONTROL or FAULT write was cut by reg_rst_n");
      end
      request_active = 0;
    endfunction

    // FAULT EVENTS
    function void add_event(int bit_index, longint first, longint last, int max_pulses);
      fault_event_t item;
      item.bit_index = bit_index;
      item.first_edge = first;
      item.last_edge = last;
      item.max_pulses = max_pulses;
      item.pulses = 0;
      item.seen = 0;
      events.push_back(item);
    endfunction

    function string fault_name(int i);
      case (i)
        FAULT_UNDERRUN: return "underrun";
        FAULT_OVERRUN: return "overrun";
        FAULT_EARLY: return "early trigger";
        FAULT_CLAMP: return "delay clamp";
        default: return "framing";
      endcase
    endfunction

    // Each pulse is charged to the open event with the earliest deadline that has room for it,
    // which finds a place for every pulse whenever one exists. Every event separately needs one
    // pulse anywhere in its window.
    function void match_faults(bit [4:0] pulses);
      fault_event_t kept [$];
      for (int i = 0; i < 5; i++) begin
        if (pulses[i]) begin
          int best;
          best = -1;
          foreach (events[j]) begin
            if (events[j].bit_index == i && events[j].first_edge <= edge_index && edge_index <= events[j].last_edge) begin
              events[j].seen = 1;
              if (events[j].pulses < events[j].max_pulses && (best < 0 || events[j].last_edge < events[best].last_edge))
                best = j;
            end
          end
          if (best < 0) fail($sformatf("pt_fault[%0d] (%s) is high with no event to explain it", i, fault_name(i)));
          else events[best].pulses++;
          fault[i] = 1;
          fault_unknown[i] = 0;
          if (request_active) request_pulses[i] = 1;
        end
      end

      foreach (events[j]) begin
        if (events[j].last_edge <= edge_index) begin
          if (!events[j].seen)
            fail($sformatf("no pt_fault[%0d] (%s) pulse within edges %0d to %0d", events[j].bit_index,
                           fault_name(events[j].bit_index), events[j].first_edge, events[j].last_edge));
        end else begin
          kept.push_back(events[j]);
        end
      end
      events = kept;
    endfunction

    // BEATS
    function void resolve_alternative(bit take_alternative);
      current.has_alternative = 0;
      alternative_open = 0;
      alternatives_resolved++;
      if (take_alternative) begin
        current.beats = current.alternative_beats;
        datapath = alternative_datapath;
        bank[alternative_slot % RING_LINES] = alternative_written;
        request_applied = 1;
      end
    endfunction

    function void check_beat(core_sample_t sample);
      bit [63:0] expected;
      bit primary_ok;
      bit alternative_ok;
      expected = current.beats[next_beat];
      primary_ok = (sample.beat_tdata == expected);
      alternative_ok = current.has_alternative && (sample.beat_tdata == current.alternative_beats[next_beat]);

      if (current.has_alternative) begin
        if (primary_ok && !alternative_ok) resolve_alternative(0);
        else if (alternative_ok && !primary_ok) resolve_alternative(1);
        else if (primary_ok && alternative_ok && next_beat == 7)
          bench_fail($sformatf("slot %0d gives the same beats for both serve orders of a register write",
                               current.slot_number));
      end

      if (!primary_ok && !alternative_ok) begin
        string bytes;
        bytes = "";
        for (int g = 0; g < GROUPS; g++) begin
          if (sample.beat_tdata[8 * g +: 8] != expected[8 * g +: 8])
            bytes = {bytes, $sformatf(" beam %0d dose %0d phase %0d (expected %0d %0d)", 8 * g + next_beat,
                                      sample.beat_tdata[8 * g + 4 +: 4], sample.beat_tdata[8 * g +: 4],
                                      expected[8 * g + 4 +: 4], expected[8 * g +: 4])};
        end
        fail($sformatf("beat %0d of slot %0d (trigger at %0d) is 0x%016h, expected 0x%016h:%s", next_beat,
                       current.slot_number, current.trigger_edge, sample.beat_tdata, expected, bytes));
      end
      if (sample.beat_tlast != (next_beat == 7))
        fail($sformatf("beat_tlast is %0d on beat %0d of slot %0d", sample.beat_tlast, next_beat, current.slot_number));
    endfunction

    // Beat k is due at T + LATENCY + k, or at the edge after beat k - 1 is transferred if that is later, and
    // it must be valid from then until it is transferred.
    function void check_outputs(core_sample_t sample);
      bit due;
      bit expect_valid;
      bit expect_start;
      longint since;

      due = current_valid && next_beat < 8 && (current.trigger_edge + LATENCY + next_beat <= edge_index);
      expect_valid = due;
      expect_start = current_valid && next_beat == 0 && (current.trigger_edge + LATENCY == edge_index);

      if (expect_valid && !sample.beat_tvalid) begin
        if (beat_offered)
          fail($sformatf("beat_tvalid fell before beat %0d of slot %0d was transferred", next_beat, current.slot_number));
        else
          fail($sformatf("beat_tvalid is low, expected beat %0d of slot %0d (trigger at %0d)", next_beat,
                         current.slot_number, current.trigger_edge));
      end
      if (!due && sample.beat_tvalid) fail("beat_tvalid is high with no beat due");
      if (!sample.beat_tvalid && !expect_valid && edge_index >= tlast_clear_edge && sample.beat_tlast != last_tlast)
        fail($sformatf("beat_tlast is %0d while no beat is offered, expected %0d", sample.beat_tlast, last_tlast));
      if (sample.pt_line_start != expect_start) begin
        if (expect_start)
          fail($sformatf("pt_line_start is low at the first beat of slot %0d (trigger at %0d)",
                         current.slot_number, current.trigger_edge));
        else
          fail("pt_line_start is high with no first beat due");
      end

      if (due && sample.beat_tvalid) begin
        if (next_beat == 0 && !current_seen) begin
          int latency;
          current_seen = 1;
          latency = int'(edge_index - current.trigger_edge);
          if (latency > worst_latency) worst_latency = latency;
          if (first_beat_edge < 0) first_beat_edge = edge_index;
        end
        check_beat(sample);
        last_tlast = (next_beat == 7);
        beat_offered = !sample.beat_tready;
        if (sample.beat_tready) begin
          next_beat++;
          if (next_beat == 8) begin
            lines_delivered++;
            last_beat_edge = edge_index;
          end
        end
      end

      match_faults(sample.pt_fault);

      since = edge_index - release_edge;
      if (since <= 1) begin
        if (sample.stripe_tready) fail($sformatf("stripe_tready is high %0d edges after the reset ends", since));
      end else if (require_ready_always || ready_edges >= READY_SETTLE_EDGES) begin
        if (!sample.stripe_tready) fail($sformatf("stripe_tready is low with %0d lines held", held.size()));
      end
    endfunction

    function void check_reset_outputs(core_sample_t sample);
      if (sample.stripe_tready) fail("stripe_tready is high in reset");
      if (sample.beat_tvalid) fail("beat_tvalid is high in reset");
      if (sample.pt_line_start) fail("pt_line_start is high in reset");
      if (sample.pt_fault != 0) fail($sformatf("pt_fault is 0x%02h in reset", sample.pt_fault));
      if (sample.beat_tlast && edge_index >= tlast_clear_edge) fail("beat_tlast is high in reset");
    endfunction

    // LINE DELIVERY DECISION
    function void decide_lines();
      while (undecided.size() > 0 && undecided[0].trigger_edge + LATENCY - 1 <= edge_index) begin
        delivery_t delivery;
        delivery = undecided.pop_front();
        if (current_valid && next_beat < 8) begin
          lines_dropped++;
          add_event(FAULT_OVERRUN, delivery.trigger_edge + LATENCY, delivery.trigger_edge + LATENCY + 1, 1);
          if (delivery.has_alternative) bench_fail("the line that shows the serve order of a write was dropped");
        end else begin
          current = delivery;
          current_valid = 1;
          current_seen = 0;
          next_beat = 0;
          beat_offered = 0;
        end
      end
    endfunction

    // TRIGGERS AND SLOTS
    function void take_trigger();
      int waiting;
      slot_request_t slot;

      trigger_count++;
      triggers_seen++;
      if (request_active) request_saw_trigger = 1;

      waiting = 0;
      foreach (slots[i]) if (slots[i].start_edge > edge_index) waiting++;
      if (waiting >= MAX_WAITING) begin
        triggers_lost++;
        add_event(FAULT_EARLY, edge_index + 1, edge_index + LATENCY, 1);
        return;
      end

      slot.trigger_edge = edge_index;
      slot.early = (edge_index + 1 < last_start + SLOT_EDGES);
      slot.start_edge = slot.early ? last_start + SLOT_EDGES : edge_index + 1;
      last_start = slot.start_edge;
      if (slot.early) add_event(FAULT_EARLY, edge_index + 1, edge_index + LATENCY, 1);

      slot.took_line = (held.size() > 0);
      if (slot.took_line) begin
        slot.line = held.pop_front();
      end else begin
        slot.line = '0;
        lines_underrun++;
        if (owed < OWED_MAX) owed++;
        add_event(FAULT_UNDERRUN, slot.start_edge + 1, slot.start_edge + LATENCY, 1);
      end
      slots.push_back(slot);
    endfunction

    function void run_slot(slot_request_t slot);
      slot_result_t primary;
      slot_result_t other;
      bit alternative;

      if (alternative_open) bench_fail("a slot started before the serve order of a write was resolved");
      if ((datapath.commit_pending || datapath.warp_pending) && either_value.num() > 0)
        bench_fail("a commit met a register whose value is still undecided");

      primary = compute_slot(datapath, slot.line, slot_count);
      other = primary;
      alternative = 0;

      // A write still in flight may have been served before this slot start, so both orders are kept
      // until the slot's beats show which one the design took.
      if (request_active && request_write && !request_applied && !request_saw_reset &&
          writes_datapath(request_address, request_data)) begin
        datapath_t served;
        datapath_t later;
        served = apply_datapath_write(datapath, request_address, request_data);
        other = compute_slot(served, slot.line, slot_count);
        later = apply_datapath_write(primary.after, request_address, request_data);
        if (other.beats != primary.beats || other.written != primary.written || other.after != later) begin
          alternative = 1;
          if (slot.early) bench_fail("a write met the slot start of an early trigger");
          if (other.clamped_beams != primary.clamped_beams) bench_fail("the serve order of a write changes a clamp");
        end
      end

      bank[slot_count % RING_LINES] = primary.written;
      datapath = primary.after;
      if (primary.clamped_beams != 0)
        add_event(FAULT_CLAMP, slot.start_edge + 1, slot.start_edge + LATENCY + 2, $countones(primary.clamped_beams));

      if (!slot.early) begin
        delivery_t delivery;
        delivery.trigger_edge = slot.trigger_edge;
        delivery.slot_number = slot_count;
        delivery.beats = primary.beats;
        delivery.has_alternative = alternative;
        delivery.alternative_beats = other.beats;
        undecided.push_back(delivery);
      end else begin
        lines_early++;
      end

      if (alternative) begin
        alternative_open = 1;
        alternative_datapath = other.after;
        alternative_written = other.written;
        alternative_slot = slot_count;
      end
      slot_count++;
    endfunction

    function void start_slots();
      while (slots.size() > 0 && slots[0].start_edge <= edge_index) begin
        slot_request_t slot;
        slot = slots.pop_front();
        run_slot(slot);
      end
    endfunction

    // STRIPE INPUT
    function void take_stripe_beat(bit [31:0] data, bit last);
      if (request_active) request_saw_transfer = 1;
      if (partial_beats < 8) partial[32 * partial_beats +: 32] = data;
      partial_beats++;
      if (last) begin
        bit well_formed;
        well_formed = (partial_beats == 8);
        if (!well_formed) begin
          lines_malformed++;
          add_event(FAULT_FRAMING, edge_index + 1, edge_index + 4, 1);
        end
        if (owed > 0) begin
          owed--;
          lines_discarded++;
        end else begin
          if (well_formed && held.size() >= 2) fail("a third complete line was accepted while two were held");
          held.push_back(well_formed ? partial : 256'(0));
        end
        partial = '0;
        partial_beats = 0;
      end
    endfunction

    // HISTORY FOR READS
    // A read of a changing register accepts any value held from four edges before the request to
    // its acknowledge, because the serving edge cannot be placed from the port.
    function void record_edge();
      history.push_back(snapshot());
      if (history.size() > HISTORY_EDGES) void'(history.pop_front());
      if (request_active && !request_write) candidates.push_back(register_value(request_address));
    endfunction

    // CORE EDGE
    function void core_edge(core_sample_t sample);
      edge_index = sample.edge_index;

      if (!sample.rst_n) begin
        if (!in_reset) begin
          if (armed) check_outputs(sample);
          in_reset = 1;
          reset_edges = 0;
          tlast_clear_edge = edge_index + 2;
          clear_state();
          if (request_active && !request_saw_reset) begin
            request_saw_reset = 1;
            request_reset_edge = edge_index;
            request_pulses = '0;
          end
        end else begin
          reset_edges++;
          if (reset_edges >= 2) armed = 1;
          if (armed) check_reset_outputs(sample);
        end
        record_edge();
        return;
      end

      // The input is empty after a reset, so ready is judged high from R + 2 as if it had settled.
      if (in_reset) begin
        in_reset = 0;
        release_edge = edge_index;
        ready_edges = READY_SETTLE_EDGES;
      end
      if (!armed) begin
        record_edge();
        return;
      end

      check_outputs(sample);
      decide_lines();
      if (sample.line_trig) take_trigger();
      start_slots();
      if (sample.stripe_tvalid && sample.stripe_tready) take_stripe_beat(sample.stripe_tdata, sample.stripe_tlast);
      if (lines_occupied() <= 1) ready_edges++;
      else ready_edges = 0;
      record_edge();
    endfunction

    // QUERIES
    function bit settled();
      return slots.size() == 0 && undecided.size() == 0 && (!current_valid || next_beat == 8) &&
             events.size() == 0 && !alternative_open;
    endfunction

    function int slots_waiting();
      return slots.size();
    endfunction

    // Lines that a trigger has taken but whose slot has not started may still sit in the input
    // buffers, so they count against stripe_tready until the slot starts.
    function int lines_occupied();
      int count;
      count = held.size();
      foreach (slots[i]) if (slots[i].took_line) count++;
      return count;
    endfunction

    function void final_checks();
      if (alternative_open) bench_fail("the run ended with the serve order of a write unresolved");
      if (undecided.size() > 0 || slots.size() > 0) bench_fail("the run ended with slots still in progress");
      foreach (events[j])
        fail($sformatf("run ended inside the window of a pt_fault[%0d] event", events[j].bit_index));
    endfunction

  endclass

endpackage
