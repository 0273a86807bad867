// Reference model of the ingress buffer and arbiter, as seen at its pins and registers.
package iba_model;

  // SIZES
  localparam int PORTS = 6;
  localparam int PRIOS = 8;
  localparam int LANES = 2;
  localparam int PORT_CELLS = 256;
  localparam int MAX_BEATS = 96;
  localparam int LANE_CREDIT_LIMIT = 32;
  localparam int HEADROOM_MIN = 52;
  localparam int HEADROOM_MAX = 200;
  localparam int QUANTUM_MIN = 32;
  localparam logic [31:0] ID_VALUE = 32'h1BA0_0100;
  localparam logic [15:0] RECORD_ETHERTYPE = 16'h88B5;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] STATUS_DONE = 8'h01;
  localparam logic [7:0] STATUS_ADDRESS_ERROR = 8'h03;

  // Departures are counted by the block some cycles after the model sees
  // the read; after this many cycles the model takes them as counted.
  localparam int SETTLE_CYCLES = 16;

  function automatic int initial_credits(int port);
    return (port == 0) ? 12 : 8;
  endfunction

  function automatic int min2(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max2(int a, int b);
    return (a > b) ? a : b;
  endfunction

  typedef enum int {ADMIT, REFUSE, MAYBE} verdict_e;
  typedef enum int {CHECK_SET, CHECK_FIELDS, CHECK_RANGE} read_kind_e;

  // RANDOM NUMBERS
  // A private generator keeps runs identical on RTL and netlists.
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 1;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[31:0];
    endfunction

    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function logic [127:0] word128();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  // READ RECORD EXPECTATION
  class read_check;
    int beat;
    int address;
    read_kind_e kind = CHECK_SET;
    logic [31:0] allowed[$];
    int low0, high0, low1, high1;  // [8:0] and [24:16] for CHECK_FIELDS
    longint low, high;             // CHECK_RANGE, modulo 2^32
    int samples_left = 6;
    bit done;
    logic [31:0] observed;

    function void add_value(logic [31:0] value);
      foreach (allowed[i]) if (allowed[i] === value) return;
      allowed.push_back(value);
    endfunction

    function void add_fields(int f0_low, int f0_high, int f1_low, int f1_high);
      if (kind != CHECK_FIELDS) begin
        kind = CHECK_FIELDS;
        low0 = f0_low; high0 = f0_high; low1 = f1_low; high1 = f1_high;
      end else begin
        low0 = min2(low0, f0_low); high0 = max2(high0, f0_high);
        low1 = min2(low1, f1_low); high1 = max2(high1, f1_high);
      end
    endfunction

    function void add_range(longint range_low, longint range_high);
      if (kind != CHECK_RANGE) begin
        kind = CHECK_RANGE;
        low = range_low; high = range_high;
      end else begin
        if (range_low < low) low = range_low;
        if (range_high > high) high = range_high;
      end
    endfunction

    function bit accepts(logic [31:0] value);
      case (kind)
        CHECK_SET: begin
          foreach (allowed[i]) if (allowed[i] === value) return 1;
          return 0;
        end
        CHECK_FIELDS: begin
          if ((value & ~32'h01FF_01FF) != 0) return 0;
          return int'(value[8:0]) >= low0 && int'(value[8:0]) <= high0 &&
                 int'(value[24:16]) >= low1 && int'(value[24:16]) <= high1;
        end
        default: return longint'(value) >= low && longint'(value) <= high;
      endcase
    endfunction

    function string describe();
      string text;
      case (kind)
        CHECK_SET: begin
          text = "one of";
          foreach (allowed[i]) text = {text, $sformatf(" 0x%08h", allowed[i])};
        end
        CHECK_FIELDS: text = $sformatf("[8:0] in %0d..%0d, [24:16] in %0d..%0d", low0, high0, low1, high1);
        default: text = $sformatf("in %0d..%0d", low, high);
      endcase
      return text;
    endfunction
  endclass

  // PACKET
  class packet;
    int port;
    int prio;
    int serial;
    logic [127:0] data[$];
    int last_bytes;                // bytes field of the last beat
    bit record;                    // configuration record packet
    bit orphan;                    // start was lost in a reset
    logic [127:0] expected[$];     // beats as they must leave
    read_check reads[$];
    verdict_e verdict[$];          // one a cell, filled at admission
    int cut_cell = -1;             // first refused cell
    bit maybe_refused;
    int cells_seen;
    longint start_cycle;           // edge that sampled the start beat
    bit closed;

    function int beats();
      return data.size();
    endfunction

    function int cells();
      return (data.size() + 1) / 2;
    endfunction

    function int beat_bytes(int beat);
      return (beat == data.size() - 1) ? last_bytes + 1 : 16;
    endfunction

    function int cell_bytes(int cell_number);
      int total = beat_bytes(2 * cell_number);
      if (2 * cell_number + 1 < data.size()) total += beat_bytes(2 * cell_number + 1);
      return total;
    endfunction

    function bit has_ethertype();
      if (data.size() == 1 && last_bytes < 13) return 0;
      return data[0][103:96] == RECORD_ETHERTYPE[15:8] && data[0][111:104] == RECORD_ETHERTYPE[7:0];
    endfunction

    function bit record_beat(int beat);
      return beat > 0 && beat_bytes(beat) >= 8;
    endfunction

    function read_check read_of(int beat);
      foreach (reads[i]) if (reads[i].beat == beat) return reads[i];
      return null;
    endfunction

    function string name();
      return $sformatf("port %0d prio %0d packet %0d (%0d beats)", port, prio, serial, data.size());
    endfunction
  endclass

  // CONFIGURATION REGISTERS
  class register_file;
    int pool_shared[PORTS];
    int pool_headroom[PORTS];
    int port_xoff[PORTS];
    int port_xon[PORTS];
    int port_quantum[PORTS];
    int queue_xoff[PORTS][PRIOS];
    int queue_xon[PORTS][PRIOS];
    int queue_quantum[PORTS][PRIOS];

    function new();
      reset();
    endfunction

    function void reset();
      for (int p = 0; p < PORTS; p++) begin
        pool_shared[p] = 191;
        pool_headroom[p] = 64;
        port_xoff[p] = 191;
        port_xon[p] = 160;
        port_quantum[p] = 256;
        for (int q = 0; q < PRIOS; q++) begin
          queue_xoff[p][q] = 64;
          queue_xon[p][q] = 32;
          queue_quantum[p][q] = 256;
        end
      end
    endfunction

    function void copy_from(register_file other);
      pool_shared = other.pool_shared;
      pool_headroom = other.pool_headroom;
      port_xoff = other.port_xoff;
      port_xon = other.port_xon;
      port_quantum = other.port_quantum;
      queue_xoff = other.queue_xoff;
      queue_xon = other.queue_xon;
      queue_quantum = other.queue_quantum;
    endfunction

    // Returns the port of a port register, 6 for lane and block registers,
    // and -1 for an unmapped address.
    static function int owner(int address);
      int offset = address & 'hFF;
      int page = address >> 8;
      if (page < PORTS) begin
        if (offset[1:0] != 0 || offset > 'h78) return -1;
        return page;
      end
      if (address == 'h600 || address == 'h604 || address == 'h608 || address == 'h60C) return PORTS;
      if (address == 'h700 || address == 'h704) return PORTS;
      return -1;
    endfunction

    static function bit writable(int address);
      int offset = address & 'hFF;
      if (owner(address) < 0 || owner(address) == PORTS) return 0;
      if (offset <= 'h08) return 1;
      if (offset >= 'h10 && offset < 'h50) return 1;
      return 0;
    endfunction

    function logic [7:0] write(int address, logic [31:0] value);
      int port = address >> 8;
      int offset = address & 'hFF;
      if (!writable(address)) return STATUS_ADDRESS_ERROR;
      if (offset == 'h00) begin
        int headroom = min2(max2(int'(value[24:16]), HEADROOM_MIN), HEADROOM_MAX);
        pool_headroom[port] = headroom;
        pool_shared[port] = min2(max2(int'(value[8:0]), 2), 255 - headroom);

        // port thresholds follow the new pool, queue thresholds stay
        port_xoff[port] = min2(port_xoff[port], pool_shared[port]);
        port_xon[port] = min2(port_xon[port], port_xoff[port] - 1);
      end else if (offset == 'h04) begin
        port_xoff[port] = min2(max2(int'(value[8:0]), 2), pool_shared[port]);
        port_xon[port] = min2(max2(int'(value[24:16]), 1), port_xoff[port] - 1);
      end else if (offset == 'h08) begin
        port_quantum[port] = max2(int'(value[10:0]), QUANTUM_MIN);
      end else if (offset < 'h30) begin
        int q = (offset - 'h10) / 4;
        queue_xoff[port][q] = min2(max2(int'(value[8:0]), 2), pool_shared[port]);
        queue_xon[port][q] = min2(max2(int'(value[24:16]), 1), queue_xoff[port][q] - 1);
      end else begin
        queue_quantum[port][(offset - 'h30) / 4] = max2(int'(value[10:0]), QUANTUM_MIN);
      end
      return STATUS_DONE;
    endfunction

    // Value of a configuration register, zero for a counter.
    function logic [31:0] stored(int address);
      int port = address >> 8;
      int offset = address & 'hFF;
      logic [31:0] value = 0;
      if (!writable(address)) return 0;
      if (offset == 'h00) begin
        value[8:0] = pool_shared[port];
        value[24:16] = pool_headroom[port];
      end else if (offset == 'h04) begin
        value[8:0] = port_xoff[port];
        value[24:16] = port_xon[port];
      end else if (offset == 'h08) begin
        value[10:0] = port_quantum[port];
      end else if (offset < 'h30) begin
        value[8:0] = queue_xoff[port][(offset - 'h10) / 4];
        value[24:16] = queue_xon[port][(offset - 'h10) / 4];
      end else begin
        value[10:0] = queue_quantum[port][(offset - 'h30) / 4];
      end
      return value;
    endfunction
  endclass

  // PORT COUNTERS
  class port_counters;
    int occ[PRIOS];
    int hr[PRIOS];
    int total;
    int shared_used;
    int hr_used;

    function void clear();
      foreach (occ[q]) begin
        occ[q] = 0;
        hr[q] = 0;
      end
      total = 0;
      shared_used = 0;
      hr_used = 0;
    endfunction

    function bit room(int shared_size, int headroom_size);
      if (total >= shared_size + headroom_size) return 0;
      return shared_used < shared_size || hr_used < headroom_size;
    endfunction

    function void charge(int q, int shared_size);
      occ[q]++;
      total++;
      if (shared_used < shared_size) begin
        shared_used++;
      end else begin
        hr[q]++;
        hr_used++;
      end
    endfunction

    function void charge_closing(int q);
      occ[q]++;
      total++;
      shared_used++;
    endfunction

    function void release_cell(int q);
      occ[q]--;
      total--;
      if (hr[q] > 0) begin
        hr[q]--;
        hr_used--;
      end else begin
        shared_used--;
      end
    endfunction
  endclass

  // A cell that the model takes as read from its queue but not yet seen on a lane.
  typedef struct {
    int prio;                      // -1 when the queue is not known
    longint read_cycle;
  } staged_cell_t;

  // Queues are kept in small classes, because push_back on a queue that is
  // an element of an unpacked array is lost in Verilator.
  class staged_list;
    staged_cell_t items[$];

    function void put(staged_cell_t entry);
      items.push_back(entry);
    endfunction

    function int size();
      return items.size();
    endfunction
  endclass

  // Pause state of one port: 0 clear, 1 set, UNKNOWN when the bounds allow both.
  localparam int UNKNOWN = 2;

  typedef struct {
    int queue_pause[PRIOS];
    int port_pause;
  } pause_state_t;

  class pause_list;
    pause_state_t items[$];

    function void put(pause_state_t state);
      items.push_back(state);
      if (items.size() > 16) items.delete(0);
    endfunction

    function int size();
      return items.size();
    endfunction
  endclass

  // REFERENCE MODEL
  class reference;
    register_file registers;
    register_file registers_before;  // values before the last write
    longint write_cycle[PORTS];
    port_counters counters[PORTS];  // departures taken when seen on a lane
    port_counters estimate[PORTS];  // departures taken when read
    staged_list staged[PORTS];
    bit estimate_exact[PORTS];
    bit hr_possible[PORTS][PRIOS];
    int stage_depth = 2;
    bit stage_depth_known;
    longint rx_low[PORTS], rx_high[PORTS];
    longint drop_low[PORTS], drop_high[PORTS];
    longint now;
    pause_list pause_history[PORTS];
    pause_state_t pause_now[PORTS];

    function new();
      registers = new();
      registers_before = new();
      for (int p = 0; p < PORTS; p++) begin
        counters[p] = new();
        estimate[p] = new();
        staged[p] = new();
        pause_history[p] = new();
      end
      reset();
    endfunction

    // Every register and counter returns to its reset value.
    function void reset();
      registers.reset();
      registers_before.reset();
      for (int p = 0; p < PORTS; p++) begin
        counters[p].clear();
        estimate[p].clear();
        staged[p].items.delete();
        foreach (hr_possible[p][q]) hr_possible[p][q] = 0;
        estimate_exact[p] = 1;
        rx_low[p] = 0;
        rx_high[p] = 0;
        drop_low[p] = 0;
        drop_high[p] = 0;
        write_cycle[p] = -100;
        pause_history[p].items.delete();
        pause_now[p].port_pause = 0;
        foreach (pause_now[p].queue_pause[q]) pause_now[p].queue_pause[q] = 0;
      end
    endfunction

    // BOUNDS
    function int staged_known(int p, int q, bit settled_only);
      int count = 0;
      foreach (staged[p].items[i])
        if (staged[p].items[i].prio == q && (!settled_only || now - staged[p].items[i].read_cycle >= SETTLE_CYCLES)) count++;
      return count;
    endfunction

    function int staged_unknown(int p);
      int count = 0;
      foreach (staged[p].items[i]) if (staged[p].items[i].prio < 0) count++;
      return count;
    endfunction

    function int staged_settled(int p);
      int count = 0;
      foreach (staged[p].items[i]) if (now - staged[p].items[i].read_cycle >= SETTLE_CYCLES) count++;
      return count;
    endfunction

    function int occ_high(int p, int q);
      return counters[p].occ[q] - staged_known(p, q, 1);
    endfunction

    function int occ_low(int p, int q);
      return max2(0, counters[p].occ[q] - staged_known(p, q, 0) - staged_unknown(p));
    endfunction

    function int total_high(int p);
      return counters[p].total - staged_settled(p);
    endfunction

    function int total_low(int p);
      return counters[p].total - staged[p].size();
    endfunction

    function bit settled(int p);
      return staged_settled(p) == staged[p].size() && staged_unknown(p) == 0 && estimate_exact[p];
    endfunction

    // While departures are in flight the block may charge a cell to headroom
    // that the model charged to the shared pool, so outside a settled port
    // any cell of a queue that arrived near a full pool may be headroom.
    function int hr_high(int p, int q);
      if (settled(p)) return estimate[p].hr[q];
      return hr_possible[p][q] ? max2(counters[p].hr[q], occ_high(p, q)) : counters[p].hr[q];
    endfunction

    // Headroom charges of one queue can drift between the model and the block
    // while departures are in flight, so only a settled port gives a lower bound.
    function int hr_low(int p, int q);
      return settled(p) ? estimate[p].hr[q] : 0;
    endfunction

    function int hr_used_high(int p);
      return settled(p) ? estimate[p].hr_used : counters[p].hr_used;
    endfunction

    function int hr_used_low(int p);
      return settled(p) ? estimate[p].hr_used : 0;
    endfunction

    // ADMISSION
    // The verdict under both bounds of the counters, and under both the old
    // and the new pool size while a write may still be on its way.
    function verdict_e judge(int p);
      int shared_high = settled(p) ? estimate[p].shared_used : counters[p].shared_used;
      int shared_low = settled(p) ? estimate[p].shared_used : 0;
      bit sure_room = 1;
      bit sure_full = 1;
      for (int version = 0; version < 2; version++) begin
        register_file source = (version == 0) ? registers : registers_before;
        int shared_size = source.pool_shared[p];
        int headroom_size = source.pool_headroom[p];
        if (version == 1 && now - write_cycle[p] > 6) continue;
        if (!(total_high(p) < shared_size + headroom_size &&
              (shared_high < shared_size || hr_used_high(p) < headroom_size))) sure_room = 0;
        if (total_low(p) < shared_size + headroom_size &&
            (shared_low < shared_size || hr_used_low(p) < headroom_size)) sure_full = 0;
      end
      if (sure_room) return ADMIT;
      if (sure_full) return REFUSE;
      return MAYBE;
    endfunction

    function void admit_cell(int p, int q);
      int shared_size = min2(registers.pool_shared[p], registers_before.pool_shared[p]);
      if (counters[p].total + stage_depth + 2 >= shared_size) hr_possible[p][q] = 1;
      counters[p].charge(q, registers.pool_shared[p]);
      estimate[p].charge(q, registers.pool_shared[p]);
      refill(p);
    endfunction

    function void admit_closing(int p, int q);
      counters[p].charge_closing(q);
      estimate[p].charge_closing(q);
      refill(p);
    endfunction

    // A refusal that the model did not predict takes back the cells it
    // had counted. The estimate can no longer be trusted for this port.
    function void take_back(int p, int q, int cells, bit add_closing);
      for (int i = 0; i < cells; i++) begin
        counters[p].release_cell(q);
        if (estimate[p].occ[q] > 0) estimate[p].release_cell(q);
      end
      if (add_closing) begin
        counters[p].charge_closing(q);
        estimate[p].charge_closing(q);
      end
      estimate_exact[p] = 0;
    endfunction

    // STAGING
    // The scheduler reads whenever a staging entry is free. The queue read
    // is known only when a single queue of the port holds cells.
    function void refill(int p);
      while (staged[p].size() < stage_depth && counters[p].total - staged[p].size() > 0) begin
        staged_cell_t entry;
        int candidates = 0;
        int chosen = -1;
        for (int q = 0; q < PRIOS; q++) begin
          if (counters[p].occ[q] - staged_known(p, q, 0) > 0) begin
            candidates++;
            chosen = q;
          end
        end
        entry.read_cycle = now;
        entry.prio = (candidates == 1 && staged_unknown(p) == 0) ? chosen : -1;
        if (entry.prio < 0) begin
          estimate_exact[p] = 0;
        end else begin
          estimate[p].release_cell(entry.prio);
        end
        staged[p].put(entry);
      end
    endfunction

    // A cell seen on a lane has left its queue.
    function void depart(int p, int q);
      counters[p].release_cell(q);
      if (staged[p].size() > 0) begin
        staged_cell_t entry = staged[p].items[0];
        staged[p].items.delete(0);
        if (entry.prio != q) begin
          foreach (staged[p].items[i]) staged[p].items[i].prio = -1;
          estimate_exact[p] = 0;
        end
      end
      // The estimate is rebuilt from the counters once the port holds nothing.
      if (counters[p].total == 0) begin
        estimate[p].clear();
        estimate_exact[p] = 1;
      end
      refill(p);
    endfunction

    // PAUSE
    function int next_state(int state, bit sure_set, bit maybe_set, bit sure_clear, bit maybe_clear);
      if (sure_set) return 1;
      if (sure_clear) return 0;
      if (maybe_set && state != 1) return UNKNOWN;
      if (maybe_clear && state != 0) return UNKNOWN;
      return state;
    endfunction

    function void update_pause();
      for (int p = 0; p < PORTS; p++) begin
        pause_state_t state = pause_now[p];
        if (now - write_cycle[p] <= 3) begin
          state.port_pause = UNKNOWN;
          foreach (state.queue_pause[q]) state.queue_pause[q] = UNKNOWN;
        end else begin
          int port_xoff = registers.port_xoff[p];
          int port_xon = registers.port_xon[p];
          state.port_pause = next_state(state.port_pause, total_low(p) >= port_xoff, total_high(p) >= port_xoff,
                                        total_high(p) < port_xon, total_low(p) < port_xon);
          for (int q = 0; q < PRIOS; q++) begin
            int xoff = registers.queue_xoff[p][q];
            int xon = registers.queue_xon[p][q];
            if (occ_high(p, q) == 0) hr_possible[p][q] = 0;
            state.queue_pause[q] = next_state(state.queue_pause[q],
                                              occ_low(p, q) >= xoff || hr_low(p, q) > 0,
                                              occ_high(p, q) >= xoff || hr_high(p, q) > 0,
                                              occ_high(p, q) < xon && hr_high(p, q) == 0,
                                              occ_low(p, q) < xon && hr_low(p, q) == 0);
          end
        end
        pause_now[p] = state;
        pause_history[p].put(state);
      end
    endfunction

    // Expected pause pins from the state some cycles ago: a mask of the
    // bits that are known, and their values.
    function void expected_pause(int p, int age, output logic [7:0] known, output logic [7:0] value);
      pause_state_t state;
      known = 0;
      value = 0;
      if (pause_history[p].size() < age + 1) return;
      state = pause_history[p].items[pause_history[p].size() - 1 - age];
      for (int q = 0; q < PRIOS; q++) begin
        if (state.port_pause == 1 || state.queue_pause[q] == 1) begin
          known[q] = 1;
          value[q] = 1;
        end else if (state.port_pause == 0 && state.queue_pause[q] == 0) begin
          known[q] = 1;
        end
      end
    endfunction

    // REGISTER READS
    // Adds the values a read may return in this cycle.
    function void sample_read(read_check check, longint lane_cells[LANES], int lane_credits_low[LANES],
                              int lane_credits_high[LANES], logic [7:0] pause_pins[PORTS],
                              bit bist_done, bit bist_fail);
      int address = check.address;
      int owner = register_file::owner(address);
      int p = address >> 8;
      int offset = address & 'hFF;
      if (owner < 0) begin
        check.add_value(0);
      end else if (register_file::writable(address)) begin
        check.add_value(registers.stored(address));
        if (now - write_cycle[p] <= 6) check.add_value(registers_before.stored(address));
      end else if (owner == PORTS) begin
        case (address)
          'h600, 'h604: check.add_range(lane_cells[(address - 'h600) / 4] - 3, lane_cells[(address - 'h600) / 4] + 3);
          'h608, 'h60C: check.add_range(lane_credits_low[(address - 'h608) / 4], lane_credits_high[(address - 'h608) / 4]);
          'h700: check.add_value(ID_VALUE);
          default: begin
            check.add_value({24'd0, 4'(stage_depth), 2'd0, bist_fail, bist_done});
            if (!stage_depth_known) check.add_value({24'd0, 4'd3, 2'd0, bist_fail, bist_done});
          end
        endcase
      end else if (offset == 'h0C) begin
        check.add_fields(total_low(p) - 1, total_high(p) + 1, hr_used_low(p) - 1, hr_used_high(p) + 1);
      end else if (offset >= 'h50 && offset < 'h70) begin
        int q = (offset - 'h50) / 4;
        check.add_fields(occ_low(p, q) - 1, occ_high(p, q) + 1, hr_low(p, q) - 1, hr_high(p, q) + 1);
      end else if (offset == 'h70) begin
        check.add_range(rx_low[p] - 1, rx_high[p] + 1);
      end else if (offset == 'h74) begin
        check.add_range(drop_low[p] - 1, drop_high[p] + 1);
      end else begin
        logic [31:0] value = 0;
        value[7:0] = pause_pins[p];
        check.add_value(value);
        value[8] = 1;
        if (pause_pins[p] == 8'hFF) check.add_value(value);
      end
    endfunction
  endclass

endpackage
