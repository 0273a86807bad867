`timescale 1ns/1ps

package iba_agents;
  import iba_model::*;

  // ERRORS
  longint cycle = 0;
  int errors = 0;
  int error_limit = 12;
  bit stop_requested = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= error_limit) $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= error_limit) stop_requested = 1;
  endfunction

  typedef struct {
    bit valid;
    bit start;
    bit last;
    logic [3:0] bytes;
    logic [2:0] prio;
    logic [127:0] data;
  } beat_t;

  typedef struct {
    bit valid;
    bit start;
    bit last;
    logic [4:0] bytes;
    logic [2:0] port;
    logic [2:0] prio;
    bit error;
    logic [255:0] data;
  } cell_t;

  // PACKET MAKING
  function automatic packet make_packet(random_source rng, int port, int prio, int beats, int last_bytes = -1);
    packet item = new();
    item.port = port;
    item.prio = prio;
    for (int b = 0; b < beats; b++) item.data.push_back(rng.word128());
    item.last_bytes = (last_bytes < 0) ? rng.range(0, 15) : last_bytes;
    return item;
  endfunction

  // Ethernet length in bytes, with the frame check sequence.
  function automatic packet make_frame(random_source rng, int port, int prio, int frame_bytes);
    int beats = (frame_bytes + 15) / 16;
    return make_packet(rng, port, prio, beats, frame_bytes - 16 * (beats - 1) - 1);
  endfunction

  // MAC AGENT
  class mac_agent;
    int port;
    int limit;
    int credits;
    random_source rng;
    packet plan[$];
    packet current;
    int beat_index;
    int serial;

    bit traffic;                   // make random packets when the plan is empty
    int rate = 100;                // percent of cycles with a credit that send
    int min_beats = 1;
    int max_beats = MAX_BEATS;
    logic [7:0] prio_mask = 8'hFF;
    bit rotate;                    // take the priorities in turn
    bit pick_unpaused;             // draw the priority among those not paused
    int last_bytes = -1;           // bytes field of a last beat, drawn when negative
    bit whole_cells;               // packets of an even number of beats
    int last_prio = -1;
    int gap_max;                   // idle cycles before a packet
    bit obey_pause = 1;
    bit lazy_pause = 1;            // react on the last edge that the interface allows
    bit noise;                     // random beats while ready is low
    bit idle_noise;                // random pins in cycles without a beat
    random_source idle_rng;        // its own source, so that the traffic stays as drawn
    int hold_at_beat = -1;         // stop inside the current packet at this beat
    int gap_left;

    logic [7:0] pause_last;
    logic [7:0] pause_before;
    longint pause_rose[PRIOS];     // edge that first sampled each pause bit high
    beat_t drive;
    packet sent_packet;            // packet and index of the beat now on the pins
    int sent_index;
    longint beats_sent;
    longint start_waits;

    function new(int port_number, longint seed);
      port = port_number;
      limit = initial_credits(port_number);
      rng = new(seed * 7 + port_number + 1);
      idle_rng = new(seed * 11 + port_number + 301);
      pause_last = 0;
      pause_before = 0;
    endfunction

    function void queue_packet(packet item);
      item.serial = serial++;
      plan.push_back(item);
    endfunction

    function bit idle();
      return current == null && plan.size() == 0 && !traffic;
    endfunction

    // The rest of a packet cut by a reset is sent without its start.
    function void cut_by_reset();
      if (current != null && beat_index > 0) current.orphan = 1;
    endfunction

    function packet next_packet(logic [7:0] paused);
      packet item;
      if (plan.size() > 0) begin
        item = plan[0];
        plan.delete(0);
        return item;
      end
      if (!traffic) return null;
      begin
        int prio = last_prio;
        int beats;
        logic [7:0] allowed = prio_mask;
        if (pick_unpaused)
          for (int q = 0; q < PRIOS; q++) if (paused[q] === 1'b1) allowed[q] = 0;
        if (allowed == 0) return null;
        if (rotate) begin
          do prio = (prio + 1) % PRIOS; while (!allowed[prio]);
        end else begin
          do prio = rng.range(0, 7); while (!allowed[prio]);
        end
        last_prio = prio;
        beats = whole_cells ? 2 * rng.range((min_beats + 1) / 2, max_beats / 2) : rng.range(min_beats, max_beats);
        item = make_packet(rng, port, prio, beats, last_bytes);
        item.serial = serial++;
      end
      gap_left = rng.range(0, gap_max);
      return item;
    endfunction

    function void step(bit ready, bit credit, logic [7:0] pause);
      logic [7:0] pause_seen;
      drive.valid = 0;
      sent_packet = null;
      // With valid low the other pins carry no meaning, so they need not hold.
      if (idle_noise) begin
        drive.start = idle_rng.chance(50);
        drive.last = idle_rng.chance(50);
        drive.bytes = 4'(idle_rng.range(0, 15));
        drive.prio = 3'(idle_rng.range(0, 7));
        drive.data = idle_rng.word128();
      end

      // credits
      if (!ready) begin
        credits = 0;
      end else if (credit) begin
        credits++;
        if (credits > limit) fail($sformatf("port %0d holds %0d credits, more than its grant of %0d", port, credits, limit));
      end
      for (int q = 0; q < PRIOS; q++)
        if (pause[q] === 1'b1 && pause_last[q] !== 1'b1) pause_rose[q] = cycle;
      pause_before = pause_last;
      pause_last = pause;
      pause_seen = lazy_pause ? pause_before : pause_last;

      if (noise && !ready) begin
        drive.valid = 1;
        drive.start = rng.chance(30);
        drive.last = rng.chance(30);
        drive.bytes = drive.last ? 4'(rng.range(0, 15)) : 4'd15;
        drive.prio = 3'(rng.range(0, 7));
        drive.data = rng.word128();
        return;
      end
      if (credits == 0) return;

      // choose a beat
      if (current == null) begin
        current = next_packet(pause_seen);
        beat_index = 0;
        if (current == null) return;
      end
      if (gap_left > 0) begin
        gap_left--;
        return;
      end
      if (beat_index == hold_at_beat) return;
      if (!rng.chance(rate)) return;
      if (beat_index == 0 && obey_pause && pause_seen[current.prio] === 1'b1) begin
        start_waits++;
        return;
      end

      drive.valid = 1;
      drive.start = (beat_index == 0) && !current.orphan;
      drive.last = beat_index == current.beats() - 1;
      drive.bytes = 4'(current.beat_bytes(beat_index) - 1);
      drive.prio = 3'(current.prio);
      drive.data = current.data[beat_index];
      if (current.orphan && beat_index == 0) drive.prio = 3'(rng.range(0, 7));
      sent_packet = current;
      sent_index = beat_index;
      credits--;
      beats_sent++;
      beat_index++;
      if (beat_index == current.beats()) current = null;
    endfunction
  endclass

  // LANE AGENT
  typedef enum int {LANE_FULL, LANE_RATE, LANE_BLOCKED, LANE_COUNT} lane_mode_e;

  class lane_agent;
    int lane;
    random_source rng;
    lane_mode_e mode = LANE_FULL;
    int rate = 100;
    int count_left;
    int stall_percent;             // chance a cycle starts a stall
    int stall_max = 20;
    int stall_left;
    longint granted;               // credits driven, since the last reset
    longint received;              // cells seen, since the last reset
    real withheld;                 // credits that the limit kept back, at the mode's rate
    longint granted_history[8];
    bit drive_credit;
    bit was_ready;

    function new(int lane_number, longint seed);
      lane = lane_number;
      rng = new(seed * 13 + lane_number + 101);
    endfunction

    function int held();
      return int'(granted - received);
    endfunction

    // Credits driven up to the given number of cycles before this one.
    function longint granted_through(int cycles_ago);
      return granted_history[cycles_ago - 1];
    endfunction

    function void step(bit ready, bit valid);
      drive_credit = 0;
      if (valid) received++;
      if (!ready) begin
        received = granted;
        was_ready = 0;
        return;
      end
      was_ready = 1;
      if (held() >= LANE_CREDIT_LIMIT) begin
        if (mode == LANE_FULL) withheld += 1.0;
        if (mode == LANE_RATE) withheld += real'(rate) / 100.0;
        return;
      end
      if (stall_left > 0) begin
        stall_left--;
        return;
      end
      if (stall_percent > 0 && rng.chance(stall_percent)) begin
        stall_left = rng.range(1, stall_max);
        return;
      end
      case (mode)
        LANE_FULL: drive_credit = 1;
        LANE_RATE: drive_credit = rng.chance(rate);
        LANE_COUNT: begin
          if (count_left > 0) begin
            drive_credit = 1;
            count_left--;
          end
        end
        default: drive_credit = 0;
      endcase
      if (drive_credit) granted++;
    endfunction

    // Called once a cycle after step.
    function void record_history();
      for (int i = 7; i > 0; i--) granted_history[i] = granted_history[i - 1];
      granted_history[0] = granted;
    endfunction

    function void clear_history();
      for (int i = 0; i < 8; i++) granted_history[i] = granted;
    endfunction
  endclass

  // SCOREBOARD
  // Each queue of packets is an object of its own, because push_back on a
  // queue that is an element of an unpacked array is lost in Verilator.
  class packet_list;
    packet items[$];

    function void put(packet item);
      items.push_back(item);
    endfunction

    function int size();
      return items.size();
    endfunction

    function packet head();
      return items[0];
    endfunction

    function void drop_head();
      items.delete(0);
    endfunction
  endclass

  class scoreboard;
    reference model;
    packet_list waiting[PORTS][PRIOS];
    packet open[PORTS][PRIOS];
    bit lossless = 1;
    longint cells_checked;
    longint packets_closed;
    longint refusals_seen;
    longint closing_cells;

    // Bytes 16 to 31 of a one-beat cell repeat a beat that the same port took
    // off its pins, once the port has stored as many beats as its initial
    // credits since the reset and before the cell's own beat; until then they
    // may hold any value. The bench keeps every beat sent with valid high, a
    // superset of those taken. It counts stored beats at the pins, in the
    // order the block samples them, and only those of cells known to be
    // admitted, so the count is a lower bound.
    bit beats_taken[longint];
    int stored_beats[PORTS];
    bit follower_due[longint];     // by port and packet serial
    longint bytes_checked;
    longint followers_checked;

    function new(reference reference_model);
      model = reference_model;
      for (int p = 0; p < PORTS; p++)
        for (int q = 0; q < PRIOS; q++) waiting[p][q] = new();
    endfunction

    function void add(packet item);
      waiting[item.port][item.prio].put(item);
    endfunction

    function int pending();
      int count = 0;
      for (int p = 0; p < PORTS; p++)
        for (int q = 0; q < PRIOS; q++)
          count += waiting[p][q].size() + (open[p][q] != null);
      return count;
    endfunction

    function void flush();
      for (int p = 0; p < PORTS; p++)
        for (int q = 0; q < PRIOS; q++) begin
          waiting[p][q].items.delete();
          open[p][q] = null;
        end
      foreach (stored_beats[p]) stored_beats[p] = 0;
      follower_due.delete();
    endfunction

    // Bytes 1 and 4 to 7 are left out of the key: there the block writes a
    // record's status and read data.
    function longint beat_key(int port, logic [127:0] data);
      logic [127:0] kept = data & ~128'h0000_0000_0000_0000_FFFF_FFFF_0000_FF00;
      return longint'(kept[63:0] ^ {kept[100:64], kept[127:101]}) ^ (longint'(port) << 56);
    endfunction

    function void note_beat(int port, logic [127:0] data);
      beats_taken[beat_key(port, data)] = 1;
    endfunction

    function longint packet_key(packet item);
      return (longint'(item.port) << 32) | longint'(item.serial);
    endfunction

    // Called for each beat that the block samples, in order.
    function void count_stored(packet item, int beat, bit stored);
      bit one_beat_cell = beat == item.beats() - 1 && beat % 2 == 0;
      if (one_beat_cell && stored_beats[item.port] >= initial_credits(item.port)) follower_due[packet_key(item)] = 1;
      if (stored) stored_beats[item.port]++;
    endfunction

    function void refused(packet item, int cell_number, string how);
      refusals_seen++;
      if (lossless) fail($sformatf("%s: cell %0d refused (%s) where no refusal may happen", item.name(), cell_number, how));
    endfunction

    // Valid bytes of cell k of a packet, as it must leave.
    function bit data_matches(packet item, int cell_number, logic [255:0] data, output string why);
      why = "";
      for (int half = 0; half < 2; half++) begin
        int beat = 2 * cell_number + half;
        logic [127:0] seen_beat = data[128 * half +: 128];
        logic [127:0] want;
        read_check check;
        if (beat >= item.beats()) begin
          if (half == 1 && follower_due.exists(packet_key(item))) begin
            followers_checked++;
            if (!beats_taken.exists(beat_key(item.port, seen_beat))) begin
              why = $sformatf("bytes 16 to 31 of the one-beat cell are %032h, no beat that port %0d took", seen_beat, item.port);
              return 0;
            end
          end
          break;
        end
        want = item.expected.size() > beat ? item.expected[beat] : item.data[beat];
        check = item.read_of(beat);
        // Bytes past the valid ones leave as the MAC sent them
        // (Srirangam-IBA interface, Lane protocol).
        for (int k = 0; k < 16; k++) begin
          if (check != null && k >= 4 && k < 8) continue;
          if (k >= item.beat_bytes(beat)) bytes_checked++;
          if (seen_beat[8 * k +: 8] !== want[8 * k +: 8]) begin
            why = $sformatf("beat %0d byte %0d%s is 0x%02h, expected 0x%02h (beat %032h, expected %032h)",
                            beat, k, k >= item.beat_bytes(beat) ? " (past the valid bytes)" : "",
                            seen_beat[8 * k +: 8], want[8 * k +: 8], seen_beat, want);
            return 0;
          end
        end
        if (check != null) begin
          if (!check.done) begin
            why = $sformatf("read record in beat %0d left before its read window closed", beat);
            return 0;
          end
          check.observed = seen_beat[63:32];
          if (!check.accepts(seen_beat[63:32])) begin
            why = $sformatf("read of 0x%04h returned 0x%08h, expected %s", check.address, seen_beat[63:32], check.describe());
            return 0;
          end
        end
      end
      return 1;
    endfunction

    function bit cell_matches(packet item, int cell_number, cell_t seen, output string why);
      int bytes = item.cell_bytes(cell_number) - 1;
      bit start = cell_number == 0;
      bit last = cell_number == item.cells() - 1;
      if (seen.start !== start || seen.last !== last || seen.error !== 1'b0 || seen.bytes !== 5'(bytes)) begin
        why = $sformatf("cell %0d has start %0b end %0b error %0b bytes %0d, expected %0b %0b 0 %0d",
                        cell_number, seen.start, seen.last, seen.error, seen.bytes, start, last, bytes);
        return 0;
      end
      return data_matches(item, cell_number, seen.data, why);
    endfunction

    function bit is_closing(cell_t seen);
      return seen.start === 1'b0 && seen.last === 1'b1 && seen.error === 1'b1 && seen.bytes === 5'd0;
    endfunction

    // Cells the model counted after a refusal it did not predict.
    function void refusal_found(packet item, int cell_number);
      int counted = 0;
      for (int k = cell_number; k < item.cells() && k < item.verdict.size(); k++) counted++;
      model.take_back(item.port, item.prio, counted, cell_number > 0);
      item.cut_cell = cell_number;
      item.maybe_refused = 1;
    endfunction

    function void check_cell(int lane, cell_t seen);
      int p = seen.port;
      int q = seen.prio;
      packet item;
      string why;
      cells_checked++;
      if (seen.port > 5) begin
        fail($sformatf("lane %0d carries port %0d", lane, seen.port));
        return;
      end
      if (seen.error === 1'b1 && seen.last !== 1'b1) fail($sformatf("lane %0d sets error without end", lane));

      // continue an open packet
      item = open[p][q];
      if (item != null) begin
        int k = item.cells_seen;
        if (item.cut_cell == k) begin
          if (!is_closing(seen)) fail($sformatf("lane %0d: %s expects a closing cell after cell %0d", lane, item.name(), k - 1));
          else closing_cells++;
          open[p][q] = null;
          packets_closed++;
          return;
        end
        if (is_closing(seen) && k < item.verdict.size() && item.verdict[k] == MAYBE) begin
          refusal_found(item, k);
          refused(item, k, "closing cell");
          closing_cells++;
          open[p][q] = null;
          packets_closed++;
          return;
        end
        if (!cell_matches(item, k, seen, why)) fail($sformatf("lane %0d: %s: %s", lane, item.name(), why));
        item.cells_seen++;
        if (seen.last) begin
          open[p][q] = null;
          packets_closed++;
        end
        return;
      end

      // a new packet
      if (seen.start !== 1'b1) begin
        fail($sformatf("lane %0d: port %0d prio %0d cell without start outside a packet (end %0b error %0b bytes %0d)",
                       lane, p, q, seen.last, seen.error, seen.bytes));
        return;
      end
      while (waiting[p][q].size() > 0) begin
        item = waiting[p][q].head();
        if (cell_matches(item, 0, seen, why)) break;
        if (item.verdict.size() > 0 && item.verdict[0] == MAYBE) begin
          waiting[p][q].drop_head();
          refusal_found(item, 0);
          refused(item, 0, "whole packet");
          item = null;
          continue;
        end
        // A damaged cell is still taken as this packet, to avoid a cascade of errors.
        fail($sformatf("lane %0d: %s: %s", lane, item.name(), why));
        break;
      end
      if (waiting[p][q].size() == 0) begin
        fail($sformatf("lane %0d: port %0d prio %0d start cell that no MAC sent", lane, p, q));
        return;
      end
      item = waiting[p][q].head();
      waiting[p][q].drop_head();
      item.cells_seen = 1;
      if (seen.last !== 1'b1 || item.cut_cell == 1) open[p][q] = item;
      else packets_closed++;
    endfunction
  endclass

endpackage

module iba_tb;
  import iba_model::*;
  import iba_agents::*;

  // CLOCK AND CONTROL
  real period_ns = 1.0;
  realtime last_rise = 0;
  logic clk = 0;
  logic rst_n = 0;
  logic scan_en = 0;
  logic test_mode = 0;
  logic bist_start = 0;
  logic [11:0] scan_in = 0;
  logic bist_done;
  logic bist_fail;
  logic ready;
  logic [11:0] scan_out;

  // MAC AND LANE PINS
  logic [5:0] mac_valid = 0;
  logic [5:0] mac_start = 0;
  logic [5:0] mac_end = 0;
  logic [5:0][3:0] mac_bytes = 0;
  logic [5:0][2:0] mac_prio = 0;
  logic [5:0][127:0] mac_data = 0;
  logic [5:0] mac_credit;
  logic [5:0][7:0] mac_pause;

  logic [1:0] lane_valid;
  logic [1:0] lane_start;
  logic [1:0] lane_end;
  logic [1:0][4:0] lane_bytes;
  logic [1:0][2:0] lane_port;
  logic [1:0][2:0] lane_prio;
  logic [1:0] lane_error;
  logic [1:0][255:0] lane_data;
  logic [1:0] lane_credit = 0;

  iba dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .bist_start   (bist_start),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .ready        (ready),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .mac0_valid   (mac_valid[0]),
    .mac0_start   (mac_start[0]),
    .mac0_end     (mac_end[0]),
    .mac0_bytes   (mac_bytes[0]),
    .mac0_prio    (mac_prio[0]),
    .mac0_data    (mac_data[0]),
    .mac0_credit  (mac_credit[0]),
    .mac0_pause   (mac_pause[0]),
    .mac1_valid   (mac_valid[1]),
    .mac1_start   (mac_start[1]),
    .mac1_end     (mac_end[1]),
    .mac1_bytes   (mac_bytes[1]),
    .mac1_prio    (mac_prio[1]),
    .mac1_data    (mac_data[1]),
    .mac1_credit  (mac_credit[1]),
    .mac1_pause   (mac_pause[1]),
    .mac2_valid   (mac_valid[2]),
    .mac2_start   (mac_start[2]),
    .mac2_end     (mac_end[2]),
    .mac2_bytes   (mac_bytes[2]),
    .mac2_prio    (mac_prio[2]),
    .mac2_data    (mac_data[2]),
    .mac2_credit  (mac_credit[2]),
    .mac2_pause   (mac_pause[2]),
    .mac3_valid   (mac_valid[3]),
    .mac3_start   (mac_start[3]),
    .mac3_end     (mac_end[3]),
    .mac3_bytes   (mac_bytes[3]),
    .mac3_prio    (mac_prio[3]),
    .mac3_data    (mac_data[3]),
    .mac3_credit  (mac_credit[3]),
    .mac3_pause   (mac_pause[3]),
    .mac4_valid   (mac_valid[4]),
    .mac4_start   (mac_start[4]),
    .mac4_end     (mac_end[4]),
    .mac4_bytes   (mac_bytes[4]),
    .mac4_prio    (mac_prio[4]),
    .mac4_data    (mac_data[4]),
    .mac4_credit  (mac_credit[4]),
    .mac4_pause   (mac_pause[4]),
    .mac5_valid   (mac_valid[5]),
    .mac5_start   (mac_start[5]),
    .mac5_end     (mac_end[5]),
    .mac5_bytes   (mac_bytes[5]),
    .mac5_prio    (mac_prio[5]),
    .mac5_data    (mac_data[5]),
    .mac5_credit  (mac_credit[5]),
    .mac5_pause   (mac_pause[5]),
    .lane0_valid  (lane_valid[0]),
    .lane0_start  (lane_start[0]),
    .lane0_end    (lane_end[0]),
    .lane0_bytes  (lane_bytes[0]),
    .lane0_port   (lane_port[0]),
    .lane0_prio   (lane_prio[0]),
    .lane0_error  (lane_error[0]),
    .lane0_data   (lane_data[0]),
    .lane0_credit (lane_credit[0]),
    .lane1_valid  (lane_valid[1]),
    .lane1_start  (lane_start[1]),
    .lane1_end    (lane_end[1]),
    .lane1_bytes  (lane_bytes[1]),
    .lane1_port   (lane_port[1]),
    .lane1_prio   (lane_prio[1]),
    .lane1_error  (lane_error[1]),
    .lane1_data   (lane_data[1]),
    .lane1_credit (lane_credit[1])
  );

  // BENCH STATE
  string test_name = "workload";
  bit trace = 0;
  longint seed = 1;
  longint max_cycles = 20000;
  reference model;
  scoreboard board;
  mac_agent mac[PORTS];
  lane_agent lane[LANES];
  random_source rng;
  event stepped;

  typedef enum int {WAIT_START, IN_PACKET, DISCARD} ingress_e;
  ingress_e ingress[PORTS] = '{default: WAIT_START};
  packet receiving[PORTS];
  read_check reads_open[$];

  bit judging = 0;                 // outputs are judged once a reset has acted
  bit in_reset = 0;                // rst_n sampled low
  bit flushed = 0;                 // the bench has forgotten the traffic of this reset
  int reset_samples = 0;
  bit bist_requested = 0;
  bit bist_ran = 0;
  longint release_cycle = 0;
  longint bist_done_cycle = 0;
  int ready_run = 0;
  int initial_granted[PORTS];      // initial credits seen since ready rose
  int ready_latency = -1;
  bit ready_last = 0;
  longint lane_cells[LANES] = '{0, 0};
  longint queue_cells[PORTS][PRIOS];  // cells seen on the lanes, by source queue
  longint port_bytes[PORTS];          // bytes seen on the lanes, by source port
  longint first_beat_cycle = -1;
  longint first_pause_cycle = -1;
  longint last_lane_cycle = 0;
  longint last_beat_cycle = 0;
  longint pause_checks = 0;
  longint read_checks = 0;

  // STEP
  always @(posedge clk) begin
    last_rise = $realtime;
    step();
  end

  task automatic step();
    bit ready_now = ready === 1'b1;
    logic [7:0] pause_pins[PORTS];
    cycle++;
    model.now = cycle;
    for (int p = 0; p < PORTS; p++) pause_pins[p] = mac_pause[p];

    if (trace) show_pins();
    track_reset(ready_now);
    if (judging) check_pins(ready_now);
    take_lanes(ready_now);
    take_beats(ready_now);
    sample_reads(pause_pins);
    model.update_pause();
    if (judging) check_pause(pause_pins);

    // agents
    for (int p = 0; p < PORTS; p++) begin
      mac[p].step(ready_now && judging, mac_credit[p] === 1'b1, mac_pause[p]);
      mac_valid[p] <= mac[p].drive.valid;
      mac_start[p] <= mac[p].drive.start;
      mac_end[p] <= mac[p].drive.last;
      mac_bytes[p] <= mac[p].drive.bytes;
      mac_prio[p] <= mac[p].drive.prio;
      mac_data[p] <= mac[p].drive.data;
      if (mac[p].drive.valid && mac[p].sent_packet != null && first_beat_cycle < 0) first_beat_cycle = cycle + 1;
      if (mac[p].drive.valid) board.note_beat(p, mac[p].drive.data);
      if (mac[p].drive.valid) last_beat_cycle = cycle;
    end
    for (int l = 0; l < LANES; l++) begin
      lane[l].step(ready_now && judging, lane_valid[l] === 1'b1 && judging);
      lane[l].record_history();
      lane_credit[l] <= lane[l].drive_credit;
    end

    if (cycle >= max_cycles) begin
      fail($sformatf("watchdog: the run did not finish within %0d cycles", max_cycles));
      stop_requested = 1;
    end
    if (stop_requested) finish();
    -> stepped;
  endtask

  task automatic show_pins();
    string text = $sformatf("%0d rst %0b rdy %0b cr %06b", cycle, rst_n, ready, mac_credit);
    for (int p = 0; p < PORTS; p++)
      if (mac_valid[p]) text = {text, $sformatf(" m%0d:%0s%0s%0d", p, mac_start[p] ? "S" : "", mac_end[p] ? "E" : "", mac_prio[p])};
    for (int p = 0; p < PORTS; p++)
      if (mac_pause[p] != 0) text = {text, $sformatf(" pa%0d=%02h", p, mac_pause[p])};
    for (int l = 0; l < LANES; l++) begin
      text = {text, $sformatf(" lc%0d=%0b", l, lane_credit[l])};
      if (lane_valid[l]) text = {text, $sformatf(" L%0d:p%0d q%0d %0s%0s%0s b%0d", l, lane_port[l], lane_prio[l],
                                                 lane_start[l] ? "S" : "", lane_end[l] ? "E" : "", lane_error[l] ? "X" : "", lane_bytes[l])};
    end
    $display("%s", text);
  endtask

  // RESET AND READY
  task automatic track_reset(bit ready_now);
    if (rst_n === 1'b1) begin
      if (in_reset) bist_ran = bist_requested;
      in_reset = 0;
    end else if (!in_reset) begin
      in_reset = 1;
      reset_samples = 0;
      flushed = 0;
    end
    if (in_reset && !flushed) begin
      reset_samples++;
      if (reset_samples == 5) begin
        if (ready_now) fail("ready still high 5 cycles after rst_n fell");
        flush();
      end
    end
    if (judging && ready_now && !ready_last) begin
      ready_run = 0;
      foreach (initial_granted[p]) initial_granted[p] = 0;
      if (bist_ran) begin
        if (cycle - bist_done_cycle != 2)
          fail($sformatf("ready rose %0d cycles after bist_done, expected 2", cycle - bist_done_cycle));
      end else begin
        int latency = int'(cycle - release_cycle);
        int bypassed = (test_mode === 1'b1) ? 2 : 0;  // test mode skips the two synchronizer stages
        if (ready_latency < 0) ready_latency = latency + bypassed;
        else if (latency + bypassed != ready_latency)
          fail($sformatf("ready rose %0d cycles after reset release, expected %0d", latency, ready_latency - bypassed));
        if (latency > 12) fail($sformatf("ready rose %0d cycles after reset release", latency));
      end
    end
    if (ready_now) ready_run++;
    ready_last = ready_now;
  endtask

  // The block forgets every packet in reset, and the partners drop their credits.
  function automatic void flush();
    flushed = 1;
    judging = 1;
    bist_ran = 0;
    board.flush();
    model.reset();
    reads_open.delete();
    for (int p = 0; p < PORTS; p++) begin
      ingress[p] = WAIT_START;
      receiving[p] = null;
      mac[p].cut_by_reset();
    end
    for (int l = 0; l < LANES; l++) begin
      lane[l].received = lane[l].granted;
      lane[l].clear_history();
      lane_cells[l] = 0;
    end
    ready_last = 0;
  endfunction

  // PIN CHECKS
  task automatic check_pins(bit ready_now);
    if (test_mode === 1'b0 && scan_out !== 12'd0) fail($sformatf("scan_out is %03h with test_mode low", scan_out));
    if (bist_done === 1'b1 && !bist_ran) fail("bist_done is high although no self-test ran");
    if (bist_done === 1'b1 && bist_fail !== 1'b0) fail("bist_fail is set after the self-test");
    if (bist_ran && rst_n === 1'b1 && bist_done !== 1'b1 && cycle - release_cycle > 2560 + 40 && bist_done_cycle == 0)
      fail("bist_done did not rise within 2600 cycles");
    if (bist_ran && bist_done === 1'b1 && bist_done_cycle == 0) begin
      bist_done_cycle = cycle;
      if (cycle - release_cycle < 2560) fail($sformatf("bist_done rose %0d cycles after reset, before 2560 operations", cycle - release_cycle));
    end
    for (int p = 0; p < PORTS; p++) begin
      if (mac_credit[p] !== 1'b0 && !ready_now) fail($sformatf("port %0d credit with ready low", p));
      if (ready_now) check_initial_credit(p);
    end
    for (int l = 0; l < LANES; l++) begin
      if (lane_valid[l] === 1'b1 && !ready_now) fail($sformatf("lane %0d sends with ready low", l));
    end
    if (lane_valid[1] === 1'b1 && lane_valid[0] !== 1'b1 && lane[0].granted_through(6) - lane[0].received > 0)
      fail("lane 1 sends while lane 0 holds a credit and stays idle");
    if (lane_valid == 2'b11 && lane_port[0] == lane_port[1])
      fail($sformatf("port %0d sends on both lanes in one cycle", lane_port[0]));
  endtask

  // The grant may begin in any of the first three cycles with ready high.
  // Credits beyond it are caught by the MAC agent as more than the grant held.
  function automatic void check_initial_credit(int p);
    if (initial_granted[p] >= initial_credits(p)) return;
    if (mac_credit[p] === 1'b1) begin
      initial_granted[p]++;
    end else if (initial_granted[p] > 0) begin
      fail($sformatf("port %0d initial credit %0d of %0d missing", p, initial_granted[p] + 1, initial_credits(p)));
      initial_granted[p] = initial_credits(p);
    end else if (ready_run >= 3) begin
      fail($sformatf("port %0d initial credits did not start within 2 cycles after ready rose", p));
      initial_granted[p] = initial_credits(p);
    end
  endfunction

  // LANES
  task automatic take_lanes(bit ready_now);
    for (int l = 0; l < LANES; l++) begin
      cell_t seen;
      if (lane_valid[l] !== 1'b1 || !judging) continue;
      seen.valid = 1;
      seen.start = lane_start[l];
      seen.last = lane_end[l];
      seen.bytes = lane_bytes[l];
      seen.port = lane_port[l];
      seen.prio = lane_prio[l];
      seen.error = lane_error[l];
      seen.data = lane_data[l];
      last_lane_cycle = cycle;
      lane_cells[l]++;
      if (lane[l].received + 1 > lane[l].granted_through(3))
        fail($sformatf("lane %0d sends without a credit (%0d cells for %0d credits)", l, lane[l].received + 1, lane[l].granted_through(3)));
      board.check_cell(l, seen);
      if (seen.port < PORTS) begin
        model.depart(seen.port, seen.prio);
        queue_cells[seen.port][seen.prio]++;
        port_bytes[seen.port] += longint'(seen.bytes) + 1;
      end
    end
  endtask

  // INGRESS
  // Beats driven at the last edge are sampled by the block at this one.
  task automatic take_beats(bit ready_now);
    for (int p = 0; p < PORTS; p++) begin
      packet item = mac[p].sent_packet;
      int index = mac[p].sent_index;
      int q;
      if (!mac[p].drive.valid || item == null || in_reset || !ready_now) continue;
      q = item.prio;
      if (mac[p].drive.start) begin
        if (ingress[p] == IN_PACKET) fail($sformatf("bench: port %0d started a packet inside another", p));
        if (mac[p].obey_pause && mac[p].pause_before[q] === 1'b1)
          fail($sformatf("bench: port %0d started priority %0d two edges after sampling its pause bit", p, q));
        item.start_cycle = cycle;
        receiving[p] = item;
        item.verdict.delete();
        item.verdict.push_back(model.judge(p));
        if (p == 0 && item.has_ethertype()) begin
          item.record = 1;
          item.expected = item.data;
        end
        if (item.verdict[0] == REFUSE) begin
          board.refused(item, 0, "predicted");
          model.drop_low[p]++;
          model.drop_high[p]++;
          ingress[p] = DISCARD;
        end else begin
          model.admit_cell(p, q);
          model.rx_high[p]++;
          if (item.verdict[0] == ADMIT) model.rx_low[p]++;
          else model.drop_high[p]++;
          board.add(item);
          ingress[p] = IN_PACKET;
        end
      end else if (ingress[p] == IN_PACKET && receiving[p] == item && index % 2 == 0) begin
        verdict_e verdict = model.judge(p);
        item.verdict.push_back(verdict);
        if (verdict == REFUSE) begin
          item.cut_cell = index / 2;
          board.refused(item, index / 2, "predicted");
          model.admit_closing(p, q);
          model.drop_low[p]++;
          model.drop_high[p]++;
          ingress[p] = DISCARD;
        end else begin
          if (verdict == MAYBE) model.drop_high[p]++;
          model.admit_cell(p, q);
        end
      end
      if (item.record && receiving[p] == item && item.record_beat(index)) take_record(item, index);
      board.count_stored(item, index, ingress[p] == IN_PACKET && receiving[p] == item
                                      && item.verdict.size() > index / 2 && item.verdict[index / 2] == ADMIT);
      if (mac[p].drive.last && receiving[p] == item) begin
        if (ingress[p] != WAIT_START) ingress[p] = WAIT_START;
        receiving[p] = null;
      end
    end
  endtask

  // CONFIGURATION RECORDS
  function automatic void take_record(packet item, int beat);
    logic [127:0] data = item.data[beat];
    logic [7:0] opcode = data[7:0];
    int address = int'(data[31:16]);
    logic [31:0] value = data[63:32];
    if (opcode == OP_WRITE) begin
      int port = address >> 8;
      if (register_file::writable(address)) begin
        model.registers_before.copy_from(model.registers);
        model.write_cycle[port] = cycle;
      end
      item.expected[beat][15:8] = model.registers.write(address, value);
    end else if (opcode == OP_READ) begin
      read_check check = new();
      check.beat = beat;
      check.address = address;
      item.expected[beat][15:8] = register_file::owner(address) >= 0 ? STATUS_DONE : STATUS_ADDRESS_ERROR;
      item.reads.push_back(check);
      reads_open.push_back(check);
      read_checks++;
    end
  endfunction

  // A read returns the register at one cycle of its window.
  task automatic sample_reads(logic [7:0] pause_pins[PORTS]);
    longint counts[LANES];
    int credits_low[LANES];
    int credits_high[LANES];
    for (int l = 0; l < LANES; l++) begin
      counts[l] = lane_cells[l];
      credits_high[l] = max2(0, lane[l].held());
      credits_low[l] = max2(0, lane[l].held() - 3);
    end
    foreach (reads_open[i]) begin
      model.sample_read(reads_open[i], counts, credits_low, credits_high, pause_pins, bist_done === 1'b1, bist_fail === 1'b1);
      reads_open[i].samples_left--;
      if (reads_open[i].samples_left == 0) reads_open[i].done = 1;
    end
    while (reads_open.size() > 0 && reads_open[0].done) void'(reads_open.pop_front());
  endtask

  // PAUSE
  task automatic check_pause(logic [7:0] pause_pins[PORTS]);
    for (int p = 0; p < PORTS; p++) begin
      logic [7:0] known;
      logic [7:0] expected;
      model.expected_pause(p, 3, known, expected);
      if (pause_pins[p] != 0 && first_pause_cycle < 0) first_pause_cycle = cycle;
      for (int q = 0; q < PRIOS; q++) begin
        if (!known[q]) continue;
        pause_checks++;
        if (pause_pins[p][q] === expected[q]) continue;
        fail($sformatf("port %0d pause[%0d] is %0b, expected %0b (total %0d..%0d, occ %0d..%0d, hr %0d..%0d)",
                       p, q, pause_pins[p][q], expected[q], model.total_low(p), model.total_high(p),
                       model.occ_low(p, q), model.occ_high(p, q), model.hr_low(p, q), model.hr_high(p, q)));
      end
    end
  endtask

  // OUTPUT STABILITY
  // Outputs come from flip-flops, so they may change only at a rising edge.
  always @(ready or mac_credit or mac_pause or lane_valid) begin
    if (judging && $realtime != last_rise)
      fail($sformatf("an output changed at %0.3f ns, away from the clock edge at %0.3f ns", $realtime, last_rise));
  end

  // HELPERS
  task automatic tick(int cycles = 1);
    repeat (cycles) @(stepped);
  endtask

  task automatic finish();
    if (errors == 0 && board.pending() > 0)
      fail($sformatf("%0d packets still expected at the end of the run", board.pending()));
    $display("FIGURE cycles %0d", cycle);
    $display("cells checked %0d, packets closed %0d, closing cells %0d, refusals %0d, pause bits checked %0d, reads %0d",
             board.cells_checked, board.packets_closed, board.closing_cells, board.refusals_seen, pause_checks, read_checks);
    $display("bytes past the valid length checked %0d, one-beat cells with bytes 16 to 31 checked %0d",
             board.bytes_checked, board.followers_checked);
    if (errors > 0) $display("BENCH FAIL %s: %0d errors", test_name, errors);
    else $display("BENCH PASS");
    $finish;
  endtask

  // rst_n changes at an arbitrary phase of the clock.
  task automatic reset_block(int cycles, bit with_bist = 0, bit noise = 0);
    real phase = period_ns * (0.05 + 0.9 * real'(rng.range(0, 1000)) / 1000.0);
    @(posedge clk);
    #(phase);
    rst_n = 0;
    bist_start = with_bist;
    bist_requested = with_bist;
    bist_done_cycle = 0;
    for (int p = 0; p < PORTS; p++) mac[p].noise = noise;
    repeat (cycles) @(posedge clk);
    #(phase);
    rst_n = 1;
    release_cycle = cycle + 1;
    tick(2);
    for (int p = 0; p < PORTS; p++) if (!with_bist) mac[p].noise = 0;
  endtask

  task automatic wait_ready(int limit = 100);
    int waited = 0;
    while (!(ready === 1'b1 && judging)) begin
      tick();
      if (++waited > limit) begin
        fail("ready did not rise");
        return;
      end
    end
    bist_start = 0;
  endtask

  task automatic wait_until(ref bit condition, input int limit, input string what);
    int waited = 0;
    while (!condition) begin
      tick();
      if (++waited > limit) begin
        fail($sformatf("timed out waiting for %s", what));
        return;
      end
    end
  endtask

  // Stops new traffic, lets every queue drain and checks that nothing is left.
  task automatic drain(int limit = 4000);
    int waited = 0;
    for (int p = 0; p < PORTS; p++) mac[p].traffic = 0;
    for (int l = 0; l < LANES; l++) begin
      lane[l].mode = LANE_FULL;
      lane[l].stall_percent = 0;
    end
    while (!(all_idle() && board.pending() == 0 && cycle - last_lane_cycle > 40 && cycle - last_beat_cycle > 40 && waited > 40)) begin
      tick();
      if (++waited > limit) begin
        fail($sformatf("drain: %0d packets never left", board.pending()));
        report_pending();
        return;
      end
    end
    for (int p = 0; p < PORTS; p++) begin
      if (mac[p].credits != mac[p].limit)
        fail($sformatf("port %0d holds %0d credits after draining, expected %0d", p, mac[p].credits, mac[p].limit));
      if (model.counters[p].total != 0)
        fail($sformatf("port %0d model still counts %0d cells", p, model.counters[p].total));
      if (mac_pause[p] !== 8'h00) fail($sformatf("port %0d pause %02h with empty queues", p, mac_pause[p]));
    end
    for (int l = 0; l < LANES; l++)
      if (lane[l].held() != LANE_CREDIT_LIMIT && ready === 1'b1)
        fail($sformatf("lane %0d block holds %0d credits after draining", l, lane[l].held()));
  endtask

  function automatic bit all_idle();
    for (int p = 0; p < PORTS; p++) if (!mac[p].idle()) return 0;
    return 1;
  endfunction

  function automatic void report_pending();
    for (int p = 0; p < PORTS; p++)
      for (int q = 0; q < PRIOS; q++)
        if (board.waiting[p][q].size() > 0 || board.open[p][q] != null)
          $display("  port %0d prio %0d: %0d waiting, open %0b", p, q, board.waiting[p][q].size(), board.open[p][q] != null);
  endfunction

  // RECORD PACKETS
  packet record_packet;

  function automatic void record_begin();
    record_packet = make_packet(rng, 0, 0, 1, 15);
    record_packet.data[0][103:96] = RECORD_ETHERTYPE[15:8];
    record_packet.data[0][111:104] = RECORD_ETHERTYPE[7:0];
  endfunction

  function automatic void record_add(logic [7:0] opcode, int address, logic [31:0] value = 0);
    logic [127:0] beat = rng.word128();
    beat[7:0] = opcode;
    beat[15:8] = 8'(rng.range(0, 255));
    beat[31:16] = 16'(address);
    beat[63:32] = value;
    record_packet.data.push_back(beat);
  endfunction

  function automatic packet record_send(int port = 0, int prio = 0);
    packet item = record_packet;
    item.port = port;
    item.prio = prio;
    item.last_bytes = 15;
    mac[port].queue_packet(item);
    return item;
  endfunction

  // Sends one record packet and waits until it has left on a lane.
  task automatic configure(packet item, int limit = 3000);
    int waited = 0;
    while (!(item.cells_seen >= item.cells() || item.cut_cell >= 0 && item.cells_seen >= item.cut_cell)) begin
      tick();
      if (++waited > limit) begin
        fail("a record packet never left");
        return;
      end
    end
    tick(2);
  endtask

  task automatic write_registers(int addresses[$], logic [31:0] values[$], bit wait_out = 1);
    packet item;
    record_begin();
    foreach (addresses[i]) record_add(OP_WRITE, addresses[i], values[i]);
    item = record_send();
    if (wait_out) configure(item);
  endtask

  task automatic write_register(int address, logic [31:0] value, bit wait_out = 1);
    int addresses[$];
    logic [31:0] values[$];
    addresses.push_back(address);
    values.push_back(value);
    write_registers(addresses, values, wait_out);
  endtask

  task automatic read_registers(int addresses[$], int limit = 3000);
    packet item;
    record_begin();
    foreach (addresses[i]) record_add(OP_READ, addresses[i]);
    item = record_send();
    configure(item, limit);
  endtask

  // Reads the identity and the staging depth after a reset.
  task automatic identify();
    packet item;
    read_check status;
    record_begin();
    record_add(OP_READ, 'h700);
    record_add(OP_READ, 'h704);
    item = record_send();
    configure(item);
    status = item.read_of(2);
    if (status == null || !status.done) return;
    if (status.observed[7:4] == 2 || status.observed[7:4] == 3) begin
      model.stage_depth = int'(status.observed[7:4]);
      model.stage_depth_known = 1;
    end else begin
      fail($sformatf("STATUS reports %0d staging entries", status.observed[7:4]));
    end
  endtask

  task automatic start_up(bit with_bist = 0);
    rst_n = 0;
    tick(10);
    reset_block(10, with_bist);
    wait_ready(with_bist ? 3000 : 100);
    identify();
  endtask

  // Waits until a port's model counters settle with lanes held.
  task automatic settle(int cycles = SETTLE_CYCLES + 6);
    tick(cycles);
  endtask

  // TRAFFIC HELPERS
  function automatic void traffic_on(int port, int min_beats, int max_beats, logic [7:0] prio_mask = 8'hFF, int rate = 100);
    mac[port].traffic = 1;
    mac[port].min_beats = min_beats;
    mac[port].max_beats = max_beats;
    mac[port].prio_mask = prio_mask;
    mac[port].rate = rate;
  endfunction

  function automatic void lanes_mode(lane_mode_e mode, int rate = 100);
    for (int l = 0; l < LANES; l++) begin
      lane[l].mode = mode;
      lane[l].rate = rate;
      lane[l].stall_percent = 0;
    end
  endfunction

  // The pipeline cannot take back credits, so the block spends what it
  // holds on cells of a port that the test does not watch.
  task automatic hold_lanes(int burn_port = 5);
    int credits;
    lanes_mode(LANE_BLOCKED);
    tick(4);
    credits = lane[0].held() + lane[1].held();
    if (credits > 0) begin
      send_cells(burn_port, 7, credits);
      for (int waited = 0; waited < 2000 && (lane[0].held() > 0 || lane[1].held() > 0); waited++) tick();
      if (lane[0].held() > 0 || lane[1].held() > 0) fail("bench: the block kept its lane credits");
      tick(8);
    end
  endtask

  function automatic packet send(int port, int prio, int beats, int last_bytes = 15);
    packet item = make_packet(rng, port, prio, beats, last_bytes);
    mac[port].queue_packet(item);
    return item;
  endfunction

  // Sends cells on one queue in packets of at most 96 beats.
  function automatic void send_cells(int port, int prio, int cells);
    while (cells > 0) begin
      int chunk = min2(cells, 48);
      void'(send(port, prio, 2 * chunk));
      cells -= chunk;
    end
  endfunction

  task automatic wait_sent(int port, int limit = 2000);
    int waited = 0;
    while (mac[port].current != null || mac[port].plan.size() > 0) begin
      tick();
      if (++waited > limit) begin
        fail($sformatf("port %0d could not send its packets", port));
        return;
      end
    end
    tick(2);
  endtask

  function automatic longint lane_total();
    return lane_cells[0] + lane_cells[1];
  endfunction

  function automatic logic [31:0] fields(int low, int high);
    return {7'd0, 9'(high), 7'd0, 9'(low)};
  endfunction

  // WORKLOAD
  task automatic test_workload();
    realtime start_ns;
    realtime end_ns;
    max_cycles = 6000;
    start_up();
    for (int p = 0; p < PORTS; p++) begin
      traffic_on(p, 2, 32);
      mac[p].rotate = 1;
    end
    while (first_beat_cycle < 0) tick();
    start_ns = last_rise;
    while (first_pause_cycle < 0 && cycle < max_cycles - 1000) tick();
    end_ns = last_rise;
    $display("FIGURE fill_start_ns %0.1f", start_ns);
    $display("FIGURE fill_end_ns %0.1f", end_ns);
    $display("fill took %0d cycles", first_pause_cycle - first_beat_cycle);
    tick(300);
    drain();
  endtask

  // THROUGHPUT
  task automatic set_quanta(int style);
    int addresses[$];
    logic [31:0] values[$];
    for (int p = 0; p < PORTS; p++) begin
      int port_quantum = (style == 0) ? 256 : (style == 1) ? 0 : (p % 2 == 0) ? 32 : 1024;
      addresses.push_back('h100 * p + 'h08);
      values.push_back(port_quantum);
      for (int q = 0; q < PRIOS; q++) begin
        addresses.push_back('h100 * p + 'h30 + 4 * q);
        values.push_back((style == 0) ? 256 : (style == 1) ? 16 : (q % 2 == 0) ? 1024 : 32);
      end
    end
    write_registers(addresses, values);
  endtask

  task automatic test_four_ports();
    int sets[3][4] = '{'{0, 2, 4, 1}, '{1, 3, 5, 0}, '{0, 1, 2, 3}};
    real worst = 10.0;
    max_cycles = 9000;
    start_up();
    for (int s = 0; s < 3; s++) begin
      longint cells_before;
      int window = 400;
      real measured;
      bit backlogged = 1;
      set_quanta(s);
      lanes_mode(LANE_BLOCKED);
      foreach (sets[s][i]) traffic_on(sets[s][i], 32, MAX_BEATS);
      for (int waited = 0; waited < 1500; waited++) begin
        bit full = 1;
        foreach (sets[s][i]) if (model.total_low(sets[s][i]) < 150) full = 0;
        if (full) break;
        tick();
      end
      lanes_mode(LANE_FULL);
      tick(40);
      cells_before = lane_total();
      for (int c = 0; c < window; c++) begin
        tick();
        foreach (sets[s][i]) if (model.total_high(sets[s][i]) < 4) backlogged = 0;
      end
      measured = real'(lane_total() - cells_before) / real'(window);
      $display("ports %0d %0d %0d %0d, quanta style %0d: %0.3f cells a cycle", sets[s][0], sets[s][1], sets[s][2], sets[s][3], s, measured);
      if (!backlogged) fail("bench: a port ran empty during the four-port window");
      if (measured < worst) worst = measured;
      drain();
    end
    $display("FIGURE four_port_cells_per_cycle %0.3f", worst);
    if (worst < 2.0) fail($sformatf("four backlogged ports give %0.3f cells a cycle, below 2.0", worst));
  endtask

  task automatic test_single_queue();
    real worst = 10.0;
    int port = 3;
    int prio = 5;
    max_cycles = 5000;
    start_up();
    for (int variant = 0; variant < 2; variant++) begin
      longint cells_before;
      int window = 300;
      real measured;
      int addresses[$];
      logic [31:0] values[$];
      addresses.push_back('h100 * port + 'h10 + 4 * prio);
      values.push_back(fields(191, 150));
      addresses.push_back('h100 * port + 'h08);
      values.push_back(variant == 0 ? 256 : 0);
      addresses.push_back('h100 * port + 'h30 + 4 * prio);
      values.push_back(variant == 0 ? 256 : 0);
      write_registers(addresses, values);
      lanes_mode(LANE_BLOCKED);
      traffic_on(port, 48, MAX_BEATS, 8'(1 << prio));
      for (int waited = 0; waited < 1500 && model.total_low(port) < 150; waited++) tick();
      lanes_mode(LANE_FULL);
      tick(30);
      cells_before = lane_total();
      tick(window);
      measured = real'(lane_total() - cells_before) / real'(window);
      $display("one queue, quanta %0s: %0.3f cells a cycle", variant == 0 ? "256" : "32", measured);
      if (measured < worst) worst = measured;
      drain();
    end
    $display("FIGURE single_queue_cells_per_cycle %0.3f", worst);
    if (worst < 0.5) fail($sformatf("one backlogged queue gives %0.3f cells a cycle, below 0.5", worst));
  endtask

  // PAUSE
  // Packets cycle through the priorities so that every queue stays below its XOFF.
  task automatic send_round_robin(int port, int packets, int min_beats, int max_beats);
    for (int i = 0; i < packets; i++) void'(send(port, i % PRIOS, rng.range(min_beats, max_beats), rng.range(0, 15)));
  endtask

  task automatic wait_paused(int port, int limit);
    for (int waited = 0; waited < limit && mac_pause[port] !== 8'hFF; waited++) tick();
    if (mac_pause[port] !== 8'hFF) fail($sformatf("port %0d never paused every priority", port));
  endtask

  task automatic test_pause();
    packet frame;
    max_cycles = 9000;
    start_up();

    // eight priorities, the pool fills before any queue reaches XOFF
    hold_lanes();
    send_round_robin(1, 120, 2, 8);
    wait_paused(1, 1500);
    tick(60);
    mac[1].plan.delete();
    drain();

    // a smaller pool pulls port XOFF down with it
    write_register('h204, fields(191, 160));
    write_register('h200, fields(100, 64));
    hold_lanes();
    send_round_robin(2, 200, 2, 4);
    wait_paused(2, 1500);
    tick(60);
    mac[2].plan.delete();
    drain();
    write_register('h200, fields(191, 64));

    // one 1518-byte frame on each priority in turn with the smallest headroom
    write_register('h400, fields(191, 0));
    hold_lanes();
    for (int i = 0; i < 12; i++) mac[4].queue_packet(make_frame(rng, 4, i % PRIOS, 1518));
    wait_paused(4, 1500);
    tick(80);
    mac[4].plan.delete();
    drain();

    // the crossing cell, three one-beat packets and a frame on the last edge allowed
    hold_lanes();
    send_cells(4, 7, model.stage_depth);
    for (int i = 0; i < 10; i++) void'(send(4, i % PRIOS, 38));
    wait_sent(4);
    settle();
    if (model.total_low(4) != 190 || model.total_high(4) != 190)
      fail($sformatf("bench: port 4 holds %0d..%0d cells, expected 190", model.total_low(4), model.total_high(4)));
    for (int waited = 0; waited < 100 && mac[4].credits < mac[4].limit; waited++) tick();
    for (int i = 0; i < 4; i++) void'(send(4, 2 + i, 1, 0));
    frame = make_frame(rng, 4, 6, 1518);
    mac[4].queue_packet(frame);
    wait_sent(4);
    settle();
    $display("frame start sampled at edge %0d, pause first sampled at edge %0d, port 4 holds %0d cells",
             frame.start_cycle, mac[4].pause_rose[6], model.total_low(4));
    if (frame.start_cycle != mac[4].pause_rose[6] + 1)
      fail("bench: the frame did not start on the last edge that pause allows");
    if (model.total_low(4) != 242) fail($sformatf("bench: port 4 holds %0d cells at the peak, expected 242", model.total_low(4)));
    drain();

    // threshold writes at their edge values in mid-traffic
    traffic_on(5, 2, 24, 8'h0F);
    lanes_mode(LANE_RATE, 30);
    tick(250);
    write_register('h510, fields(0, 0));
    tick(100);
    write_register('h514, fields(5, 3));
    tick(100);
    write_register('h504, fields(20, 10));
    tick(150);
    write_register('h504, fields(511, 511));
    tick(100);
    write_register('h51C, fields(1, 600));
    write_register('h508, 0);
    write_register('h530, 0);
    tick(150);
    lanes_mode(LANE_BLOCKED);
    write_register('h504, fields(2, 0), 0);
    tick(100);
    lanes_mode(LANE_FULL);
    drain();
    write_register('h504, fields(191, 160));
    write_register('h510, fields(64, 32));
    write_register('h514, fields(64, 32));
    write_register('h51C, fields(64, 32));
    drain();
  endtask

  // ADMISSION
  task automatic test_admission();
    int port = 2;
    int limit = 54;
    packet item;
    packet last_packets[PORTS];
    max_cycles = 16000;
    start_up();
    board.lossless = 0;
    mac[port].obey_pause = 0;

    // second and third cell refused with 0, 1 or 2 cells queued ahead
    write_register('h200, fields(0, 0));
    for (int ahead = 0; ahead < 3; ahead++) begin
      for (int shape = 0; shape < 3; shape++) begin
        int beats = (shape == 0) ? 4 : 5;
        int refused_cell = (shape == 2) ? 2 : 1;
        hold_lanes();
        send_cells(port, 7, model.stage_depth);
        if (ahead > 0) send_cells(port, 0, ahead);
        send_cells(port, 1, limit - refused_cell - ahead);
        wait_sent(port);
        settle();
        if (model.total_low(port) != limit - refused_cell || model.total_high(port) != limit - refused_cell)
          fail($sformatf("bench: port %0d holds %0d..%0d cells before the refusal, expected %0d",
                         port, model.total_low(port), model.total_high(port), limit - refused_cell));
        item = send(port, 0, beats, rng.range(0, 15));
        wait_sent(port);
        if (item.cut_cell != refused_cell)
          fail($sformatf("bench: model expected cell %0d of a %0d-beat packet refused, not %0d", refused_cell, beats, item.cut_cell));
        settle();
        item = send(port, 3, 2);
        wait_sent(port);
        settle();
        drain();
      end
    end

    // a long tail after a mid-packet refusal is discarded and credited
    hold_lanes();
    send_cells(port, 7, model.stage_depth);
    send_cells(port, 1, limit - 10);
    wait_sent(port);
    settle();
    item = send(port, 0, 96, 3);
    void'(send(port, 0, 3, 7));
    wait_sent(port);
    settle();
    drain();

    // refusal after a credit gap, with the earlier cell of the packet gone
    write_register('h200, fields(191, 64));
    hold_lanes();
    send_cells(port, 1, 200);
    wait_sent(port);
    mac[port].hold_at_beat = 2;
    item = send(port, 0, 5, 9);
    tick(10);
    lanes_mode(LANE_RATE, 20);
    for (int waited = 0; waited < 2000 && item.cells_seen == 0; waited++) tick();
    lanes_mode(LANE_BLOCKED);
    if (item.cells_seen == 0) fail("bench: the first cell of the held packet never left");
    write_register('h200, fields(0, 0), 0);
    tick(40);
    mac[port].hold_at_beat = -1;
    wait_sent(port);
    settle();
    if (model.total_low(port) >= limit && item.cut_cell != 1)
      fail("bench: model did not refuse the cell after the gap");
    drain();

    // the reserve cell
    write_register('h200, fields(191, 64));
    hold_lanes();
    send_cells(port, 0, model.stage_depth);
    send_cells(port, 0, 254);
    wait_sent(port);
    settle();
    item = send(port, 0, 4, 1);
    wait_sent(port);
    settle();
    void'(send(port, 0, 2, 5));
    wait_sent(port);
    for (int round = 0; round < 3; round++) begin
      lane[0].mode = LANE_COUNT;
      lane[0].count_left = (round == 2) ? 2 : 1;
      settle();
      void'(send(port, 0, (round == 1) ? 6 : 2, 11));
      wait_sent(port);
      settle();
    end
    drain();

    // cells through the upper words of every port's memory, then drained,
    // so that the last-cell fill below needs every cell returned on the way
    for (int p = 0; p < PORTS; p++) mac[p].obey_pause = 0;
    hold_lanes();
    for (int p = 0; p < PORTS; p++) begin
      send_cells(p, (p + 2) % PRIOS, 170);
      send_cells(p, (p + 3) % PRIOS, 30);
    end
    for (int p = 0; p < PORTS; p++) wait_sent(p);
    settle();
    drain();

    // A refused first cell must take no cell from the memory. The pool limit
    // of ports 1 to 5 steps from 150 to 210 cells, one cell is admitted
    // between steps and a packet is refused at each limit. Port 0 carries
    // the records and stays out.
    begin
      int addresses[$];
      logic [31:0] values[$];
      for (int p = 1; p < PORTS; p++) begin
        addresses.push_back('h100 * p);
        values.push_back(fields(150 - HEADROOM_MIN, HEADROOM_MIN));
      end
      write_registers(addresses, values);
    end
    hold_lanes();
    for (int p = 1; p < PORTS; p++) begin
      send_cells(p, 7, model.stage_depth);
      send_cells(p, 0, 150);
    end
    for (int p = 1; p < PORTS; p++) wait_sent(p);
    settle();
    for (int limit = 150; limit <= 210; limit++) begin
      for (int p = 1; p < PORTS; p++) void'(send(p, 1, 2));
      for (int p = 1; p < PORTS; p++) wait_sent(p);
      record_begin();
      for (int p = 1; p < PORTS; p++) record_add(OP_WRITE, 'h100 * p, fields(limit + 1 - HEADROOM_MIN, HEADROOM_MIN));
      void'(record_send());
      wait_sent(0);
      tick(6);
      for (int p = 1; p < PORTS; p++) void'(send(p, 0, 2));
      for (int p = 1; p < PORTS; p++) wait_sent(p);
    end
    record_begin();
    for (int p = 1; p < PORTS; p++) record_add(OP_WRITE, 'h100 * p, fields(191, 64));
    void'(record_send());
    wait_sent(0);
    drain();

    // every port on its last cell, the closing cell taking the reserve
    for (int p = 0; p < PORTS; p++) mac[p].obey_pause = 0;
    hold_lanes();
    for (int p = 0; p < PORTS; p++) begin
      send_cells(p, 0, model.stage_depth);
      send_cells(p, (p + 1) % PRIOS, 254);
    end
    for (int p = 0; p < PORTS; p++) wait_sent(p);
    settle();
    for (int p = 0; p < PORTS; p++) last_packets[p] = send(p, 4, 4, 2);
    for (int p = 0; p < PORTS; p++) wait_sent(p);
    settle();
    for (int p = 0; p < PORTS; p++)
      if (last_packets[p].cut_cell != 1)
        fail($sformatf("bench: model expected cell 1 of the last packet of port %0d refused, not %0d", p, last_packets[p].cut_cell));
    drain();
    for (int p = 0; p < PORTS; p++) mac[p].obey_pause = 1;
    board.lossless = 1;
  endtask

  // CONFIGURATION
  task automatic read_port_registers(int port);
    int addresses[$];
    for (int offset = 0; offset <= 'h78; offset += 4) addresses.push_back('h100 * port + offset);
    read_registers(addresses);
  endtask

  // QUEUE THRESHOLDS
  // Distinct levels for every port, queue and round, all below S = 180.
  function automatic logic [31:0] queue_levels(int port, int queue, int round);
    int xoff = 20 + 14 * queue + 3 * port + 7 * round;
    return fields(xoff, xoff / 2 + round);
  endfunction

  function automatic void add_queue_reads(int port);
    for (int q = 0; q < PRIOS; q++) record_add(OP_READ, 'h100 * port + 'h10 + 4 * q);
  endfunction

  // Every queue threshold is read back after each write to its port, so a
  // write that also moves another queue's XOFF or XON shows in the reads.
  task automatic check_queue_thresholds();
    for (int p = 0; p < PORTS; p++) begin
      int base = 'h100 * p;

      // all eight queues at once
      record_begin();
      record_add(OP_WRITE, base + 'h00, fields(180, 64));
      for (int q = 0; q < PRIOS; q++) record_add(OP_WRITE, base + 'h10 + 4 * q, queue_levels(p, q, 0));
      add_queue_reads(p);
      configure(record_send());

      // writes to other registers of the port
      record_begin();
      record_add(OP_WRITE, base + 'h00, fields(160, 90));
      add_queue_reads(p);
      record_add(OP_WRITE, base + 'h04, fields(150, 120));
      add_queue_reads(p);
      record_add(OP_WRITE, base + 'h08, 32'h0000_0100);
      record_add(OP_WRITE, base + 'h3C, 32'h0000_0080);
      record_add(OP_WRITE, base + 'h5C, fields(5, 5));
      record_add(OP_WRITE, base + 'h1E, fields(5, 4));
      add_queue_reads(p);
      record_add(OP_READ, base + 'h00);
      record_add(OP_READ, base + 'h04);
      configure(record_send());

      // one queue at a time
      record_begin();
      for (int q = 0; q < PRIOS; q++) begin
        record_add(OP_WRITE, base + 'h10 + 4 * q, queue_levels(p, q, 1));
        add_queue_reads(p);
      end
      configure(record_send());
    end
  endtask

  // Ports 1 to 5 hold four cells in each of queues 0 to 6, between XON 5 and
  // XOFF 6. Each queue in turn gets XOFF 3, which must raise its own pause bit
  // and no other. Records travel on port 0, which stays out of the check
  // because its queue 0 fills while the lanes are held.
  task automatic check_queue_pause();
    int addresses[$];
    logic [31:0] values[$];
    addresses.push_back('h010);
    values.push_back(fields(150, 100));
    for (int p = 1; p < PORTS; p++) begin
      addresses.push_back('h100 * p + 'h04);
      values.push_back(fields(150, 120));
      for (int q = 0; q < PRIOS; q++) begin
        addresses.push_back('h100 * p + 'h10 + 4 * q);
        values.push_back(fields(6, 5));
      end
    end
    write_registers(addresses, values);

    hold_lanes();
    for (int p = 1; p < PORTS; p++) begin
      send_cells(p, 7, model.stage_depth);
      for (int q = 0; q < PRIOS - 1; q++) void'(send(p, q, 8));
    end
    for (int p = 1; p < PORTS; p++) wait_sent(p);
    settle();
    for (int p = 1; p < PORTS; p++)
      if (mac_pause[p] !== 8'h00) fail($sformatf("port %0d pause %02h with every queue below XON", p, mac_pause[p]));

    for (int q = 0; q < PRIOS - 1; q++) begin
      record_begin();
      for (int p = 1; p < PORTS; p++) begin
        record_add(OP_WRITE, 'h100 * p + 'h10 + 4 * q, fields(3, 2));
        if (q > 0) record_add(OP_WRITE, 'h100 * p + 'h10 + 4 * (q - 1), fields(6, 5));
      end
      void'(record_send());
      wait_sent(0);
      tick(12);
      for (int p = 1; p < PORTS; p++)
        if (mac_pause[p] !== 8'(1 << q))
          fail($sformatf("port %0d pause %02h after queue %0d alone got XOFF 3, expected %02h", p, mac_pause[p], q, 8'(1 << q)));
    end
    drain();
  endtask

  task automatic test_config();
    int addresses[$];
    logic [31:0] values[$];
    packet item;
    max_cycles = 9000;
    start_up();

    // reset values and unmapped addresses
    read_port_registers(0);
    read_port_registers(5);
    addresses = '{'h600, 'h604, 'h608, 'h60C, 'h700, 'h704, 'h57C, 'h001, 'h602, 'h610, 'h708, 'h800, 'hFFFC, 'h680, 'h07C, 'h6FC};
    read_registers(addresses);

    // clamps at the edge values
    addresses = '{'h300, 'h300, 'h300, 'h300, 'h300, 'h304, 'h304, 'h304, 'h304, 'h32C, 'h310,
                  'h308, 'h308, 'h308, 'h308, 'h308, 'h330, 'h34C};
    values = '{fields(0, 0), fields(511, 511), fields(0, 51), fields(300, 53), fields(100, 64),
               fields(0, 0), fields(511, 511), fields(50, 60), fields(3, 2), fields(1, 5), fields(64, 64),
               0, 31, 32, 2047, 32'hFFFF_F123, 1, 32'h0001_0000};
    for (int i = 0; i < addresses.size(); i++) begin
      record_begin();
      record_add(OP_WRITE, addresses[i], values[i]);
      record_add(OP_READ, addresses[i]);
      configure(record_send());
    end
    read_port_registers(3);

    // a POOL write lowers the port thresholds and leaves the queue thresholds
    addresses = '{'h204, 'h21C, 'h200, 'h204, 'h21C, 'h200, 'h204, 'h21C};
    values = '{fields(191, 160), fields(150, 100), fields(100, 64), 0, 0, fields(191, 64), 0, 0};
    record_begin();
    foreach (addresses[i]) record_add((i == 3 || i == 4 || i == 6 || i == 7) ? OP_READ : OP_WRITE, addresses[i], values[i]);
    configure(record_send());
    addresses = '{'h200, 'h204, 'h21C};
    read_registers(addresses);

    // read-only, unmapped and misaligned writes, and records with no operation
    record_begin();
    record_add(OP_WRITE, 'h30C, 32'h0000_0005);
    record_add(OP_WRITE, 'h370, 32'h0000_0007);
    record_add(OP_WRITE, 'h700, 32'h1234_5678);
    record_add(OP_WRITE, 'h704, 32'hFFFF_FFFF);
    record_add(OP_WRITE, 'h600, 32'h0000_0100);
    record_add(OP_WRITE, 'h302, 32'h0000_0011);
    record_add(OP_WRITE, 'h900, 32'h0000_0011);
    record_add(8'h00, 'h300, 32'h0000_0000);
    record_add(8'h03, 'h304, 32'h0000_0000);
    record_add(8'hFF, 'h308, 32'h0000_0000);
    record_add(8'h81, 'h308, 32'h0000_0000);
    configure(record_send());
    read_port_registers(3);

    // a record beat shorter than 8 bytes carries no record
    record_begin();
    record_add(OP_WRITE, 'h308, 32'h0000_0400);
    item = record_send();
    item.last_bytes = 6;
    configure(item);
    addresses = '{'h308};
    read_registers(addresses);

    // records on another port are ordinary traffic
    record_begin();
    record_add(OP_WRITE, 'h108, 32'h0000_0300);
    record_add(OP_WRITE, 'h508, 32'h0000_0300);
    record_add(OP_READ, 'h700);
    item = record_send(1, 2);
    wait_sent(1);
    tick(100);
    addresses = '{'h108, 'h508};
    read_registers(addresses);

    // far registers in mid-traffic
    for (int p = 1; p < PORTS; p++) traffic_on(p, 1, 40, 8'hFF, 80);
    lanes_mode(LANE_RATE, 70);
    lane[1].stall_percent = 3;
    tick(300);
    for (int round = 0; round < 6; round++) begin
      addresses = '{'h50C, 'h550, 'h554, 'h558, 'h55C, 'h560, 'h564, 'h568, 'h56C, 'h570, 'h574, 'h578,
                    'h508, 'h530, 'h53C, 'h600, 'h604, 'h608, 'h60C, 'h10C, 'h30C};
      read_registers(addresses);
      if (round == 2) write_register('h508, 32'h0000_0040);
      tick(rng.range(20, 120));
    end
    drain();

    // counters when quiet
    for (int p = 0; p < PORTS; p++) begin
      addresses = '{'h100 * p + 'h0C, 'h100 * p + 'h70, 'h100 * p + 'h74, 'h100 * p + 'h78};
      read_registers(addresses);
    end
    addresses = '{'h600, 'h604, 'h608, 'h60C};
    read_registers(addresses);

    // every writable register of every port, with POOL writes that keep and lower port XOFF
    for (int p = 0; p < PORTS; p++) begin
      int base = 'h100 * p;
      record_begin();
      record_add(OP_WRITE, base + 'h04, fields(100, 50));
      record_add(OP_WRITE, base + 'h00, fields(170, 85));
      record_add(OP_READ, base + 'h00);
      record_add(OP_READ, base + 'h04);
      record_add(OP_WRITE, base + 'h00, fields(85, 170));
      record_add(OP_READ, base + 'h00);
      record_add(OP_READ, base + 'h04);
      record_add(OP_WRITE, base + 'h00, fields(170, 85));
      record_add(OP_WRITE, base + 'h04, fields(170, 85));
      record_add(OP_WRITE, base + 'h08, (p % 2 == 1) ? 'h555 : 'h2AA);
      for (int q = 0; q < PRIOS; q++) begin
        record_add(OP_WRITE, base + 'h10 + 4 * q, (q % 2 == 1) ? fields(170, 85) : fields(85, 42));
        record_add(OP_WRITE, base + 'h30 + 4 * q, (q % 2 == 1) ? 'h2AA : 'h555);
      end
      configure(record_send());
      read_port_registers(p);
    end

    // queue thresholds, one write at a time
    check_queue_thresholds();
    check_queue_pause();

    // reset returns every register to its reset value
    write_register('h100, fields(120, 100));
    write_register('h534, 32'h0000_0500);
    reset_block(8);
    wait_ready();
    for (int p = 0; p < PORTS; p++) read_port_registers(p);
    addresses = '{'h600, 'h604, 'h608, 'h60C};
    read_registers(addresses);
  endtask

  // RESET
  task automatic test_reset();
    max_cycles = 12000;
    start_up();
    for (int p = 0; p < PORTS; p++) traffic_on(p, 1, MAX_BEATS, 8'hFF, 90);
    lane[0].stall_percent = 4;
    lane[1].stall_percent = 2;
    for (int round = 0; round < 10; round++) begin
      if (round % 3 == 1) begin
        // a MAC with 40 beats of a long packet left
        mac[3].traffic = 0;
        wait_sent(3, 3000);
        void'(send(3, 6, 96, 15));
        for (int waited = 0; waited < 3000 && !(mac[3].current != null && mac[3].beat_index == 56); waited++) tick();
        mac[3].traffic = 1;
      end else if (round % 3 == 2) begin
        // lanes held so that queues are full and paused
        lanes_mode(LANE_BLOCKED);
        tick(rng.range(300, 700));
        lanes_mode(LANE_FULL);
        lane[0].stall_percent = 4;
      end else begin
        tick(rng.range(40, 400));
      end
      reset_block((round % 4 == 3) ? rng.range(9, 14) : 8, 0, 1);
      wait_ready();
      tick(rng.range(0, 6));
      if (round == 6) begin
        // a second reset while the initial credits are still being granted
        reset_block(8, 0, 1);
        wait_ready();
      end
    end
    drain(6000);

    // a record packet cut by a reset leaves the registers consistent
    record_begin();
    for (int i = 0; i < 20; i++) record_add(OP_WRITE, 'h208, 32'h0000_0100 + i);
    void'(record_send());
    tick(14);
    reset_block(8);
    wait_ready();
    drain();

    // reset in scan capture mode, in mid-traffic
    test_mode = 1;
    for (int p = 0; p < PORTS; p++) traffic_on(p, 1, 40);
    tick(200);
    reset_block(8, 0, 1);
    wait_ready();
    tick(200);
    drain();
    test_mode = 0;
  endtask

  // SELF-TEST
  task automatic test_bist();
    max_cycles = 9000;
    rst_n = 0;
    tick(10);
    reset_block(10, 1, 1);
    tick(2450);
    for (int p = 0; p < PORTS; p++) mac[p].noise = 0;
    wait_ready(400);
    identify();
    for (int p = 0; p < PORTS; p++) traffic_on(p, 1, MAX_BEATS);
    tick(600);
    drain();

    // bist_done falls in the next reset without a self-test
    reset_block(8);
    wait_ready();
    identify();
    for (int p = 0; p < PORTS; p++) traffic_on(p, 1, 20);
    tick(200);
    drain();
  endtask

  // SHORT PACKETS
  task automatic test_short_packets();
    max_cycles = 9000;
    start_up();
    for (int shape = 0; shape < 4; shape++) begin
      longint sent_before[PORTS];
      int window = 250;
      for (int p = 0; p < PORTS; p++) begin
        case (shape)
          0: traffic_on(p, 1, 1);
          1: traffic_on(p, 4, 4);
          2: traffic_on(p, 5, 5);
          default: traffic_on(p, 1, 5);
        endcase
      end
      tick(50);
      for (int p = 0; p < PORTS; p++) sent_before[p] = mac[p].beats_sent;
      tick(window);
      for (int p = 0; p < PORTS; p++) begin
        longint sent = mac[p].beats_sent - sent_before[p];
        if (shape == 1 && sent != window)
          fail($sformatf("port %0d sent %0d beats of 4-beat packets in %0d cycles", p, sent, window));
        if (shape == 0 && sent < window * 45 / 100)
          fail($sformatf("port %0d sent %0d one-beat packets in %0d cycles", p, sent, window));
      end
      drain();
    end
  endtask

  // LANES
  // Queue deficits stay between -31 and the quantum of the last refill, so
  // while two queues of a port stay eligible and have been refilled with
  // their present quanta only, the bytes that each sends in a run of
  // decisions lie within its quantum plus 31 bytes of its quantum times the
  // refills in that run (Srirangam-IBA interface, Arbitration). The refills
  // of a run are then bounded by the bytes of one queue, and so are the
  // bytes of the other.
  function automatic void check_share(int port, int q_a, longint bytes_a, int quantum_a,
                                      int q_b, longint bytes_b, int quantum_b);
    longint refills = (bytes_a + quantum_a + 31) / quantum_a;
    longint most = longint'(quantum_b) * refills + quantum_b + 31;
    if (bytes_b > most)
      fail($sformatf("port %0d queue %0d sent %0d bytes beside %0d of queue %0d with quanta %0d and %0d, at most %0d allowed",
                     port, q_b, bytes_b, bytes_a, q_a, quantum_b, quantum_a, most));
  endfunction

  task automatic test_lanes();
    // Ports 0 to 3 each load one queue whose quantum is written at or below
    // the clamp bound, so that it stores 32 bytes, and one queue with a
    // larger quantum. The queues are chosen so that no two ports use the same
    // pair. Large quanta show a queue that takes more than its share; the
    // smaller ones give enough refills in the window to show one that takes
    // less.
    int low_queue[4] = '{4, 2, 7, 5};
    int high_queue[4] = '{1, 6, 3, 0};
    int low_written[4] = '{0, 32, 31, 16};
    int high_quantum[4] = '{1024, 1024, 256, 96};
    longint bytes[4][PRIOS];
    longint cells[4];
    int addresses[$];
    max_cycles = 9000;
    start_up();

    // queue quanta at the clamp bound and above it, with deficits still
    // at their reset value of zero; port 0's queue 0 carries the records
    begin
      logic [31:0] values[$];
      for (int p = 0; p < 4; p++) begin
        addresses.push_back('h100 * p + 'h10 + 4 * low_queue[p]);
        values.push_back(fields(191, 150));
        addresses.push_back('h100 * p + 'h30 + 4 * low_queue[p]);
        values.push_back(low_written[p]);
        addresses.push_back('h100 * p + 'h10 + 4 * high_queue[p]);
        values.push_back(fields(191, 150));
        addresses.push_back('h100 * p + 'h30 + 4 * high_queue[p]);
        values.push_back(high_quantum[p]);
      end
      write_registers(addresses, values);
    end
    hold_lanes();
    for (int p = 0; p < 4; p++) begin
      send_cells(p, low_queue[p], 40);
      send_cells(p, high_queue[p], 60);
    end
    for (int p = 0; p < 4; p++) wait_sent(p);
    settle();
    lanes_mode(LANE_FULL);
    tick(10);
    for (int p = 0; p < 4; p++) begin
      cells[p] = 0;
      for (int q = 0; q < PRIOS; q++) bytes[p][q] = 0;
    end
    for (int c = 0; c < 80; c++) begin
      tick();
      for (int l = 0; l < LANES; l++)
        if (lane_valid[l] === 1'b1 && lane_port[l] < 4) begin
          bytes[lane_port[l]][lane_prio[l]] += longint'(lane_bytes[l]) + 1;
          cells[lane_port[l]]++;
        end
    end
    for (int p = 0; p < 4; p++) begin
      int low = low_queue[p];
      int high = high_queue[p];
      $display("port %0d queue quanta 32 and %0d: %0d and %0d bytes", p, high_quantum[p], bytes[p][low], bytes[p][high]);
      if (model.occ_low(p, low) < 2 || model.occ_low(p, high) < 2)
        fail($sformatf("bench: port %0d ran a queue empty during the quantum window", p));
      if (cells[p] < 16) fail($sformatf("bench: port %0d sent only %0d cells in the quantum window", p, cells[p]));
      check_share(p, high, bytes[p][high], high_quantum[p], low, bytes[p][low], 32);
      check_share(p, low, bytes[p][low], 32, high, bytes[p][high], high_quantum[p]);
    end
    drain();
    addresses = '{'h600, 'h604, 'h608, 'h60C};
    read_registers(addresses);

    // unequal stalls on the two lanes
    for (int p = 0; p < PORTS; p++) traffic_on(p, 1, MAX_BEATS);
    lane[0].mode = LANE_RATE;
    lane[0].rate = 40;
    lane[0].stall_percent = 5;
    lane[1].mode = LANE_FULL;
    lane[1].stall_percent = 2;
    tick(1200);

    // one lane alone
    lane[0].mode = LANE_FULL;
    lane[0].stall_percent = 0;
    lane[1].mode = LANE_BLOCKED;
    lane[1].stall_percent = 0;
    tick(300);
    lane[0].mode = LANE_BLOCKED;
    lane[1].mode = LANE_FULL;
    tick(300);
    drain();
    addresses = '{'h600, 'h604, 'h608, 'h60C};
    read_registers(addresses);
  endtask

  // FAIRNESS
  function automatic longint port_cells(int port);
    longint sum = 0;
    for (int q = 0; q < PRIOS; q++) sum += queue_cells[port][q];
    return sum;
  endfunction

  // With every quantum at 32 bytes and full cells, a backlogged requester
  // sends one cell a round, so two of them drift at most 2 cells apart once
  // the deficits left from start-up are spent. The check allows 3.
  task automatic fairness_round(int first_queue);
    int cells = 31;
    int spread = 3;
    longint start[PORTS][PRIOS];
    longint base[PORTS][PRIOS];
    longint port_start[PORTS];
    longint port_base[PORTS];
    bit warm = 0;
    int worst_queue = 0;
    int worst_port = 0;
    set_quanta(1);

    // load every queue
    hold_lanes();
    for (int p = 0; p < PORTS; p++) begin
      mac[p].obey_pause = 0;
      for (int i = 0; i < PRIOS; i++) void'(send(p, (first_queue + i) % PRIOS, 2 * cells));
    end
    for (int p = 0; p < PORTS; p++) wait_sent(p);
    settle();
    for (int p = 0; p < PORTS; p++)
      if (model.counters[p].total < PRIOS * cells)
        fail($sformatf("bench: port %0d holds %0d cells, expected %0d", p, model.counters[p].total, PRIOS * cells));
    start = queue_cells;
    for (int p = 0; p < PORTS; p++) port_start[p] = port_cells(p);

    // drain and compare
    lanes_mode(LANE_FULL);
    for (int waited = 0; waited < 2000 && board.pending() > 0; waited++) begin
      bit all_ports = 1;
      tick();
      if (!warm) begin
        warm = 1;
        for (int p = 0; p < PORTS; p++) if (port_cells(p) - port_start[p] < 16) warm = 0;
        if (warm) begin
          base = queue_cells;
          for (int p = 0; p < PORTS; p++) port_base[p] = port_cells(p);
        end
        continue;
      end
      for (int p = 0; p < PORTS; p++) begin
        longint low = 1 << 30;
        longint high = 0;
        longint ahead = 0;
        for (int q = 0; q < PRIOS; q++) begin
          longint sent = queue_cells[p][q] - base[p][q];
          low = sent < low ? sent : low;
          high = sent > high ? sent : high;
          if (queue_cells[p][q] - start[p][q] > ahead) ahead = queue_cells[p][q] - start[p][q];
        end
        if (ahead > cells - 3) all_ports = 0;
        else if (high - low > worst_queue) worst_queue = int'(high - low);
      end
      if (all_ports) begin
        longint low = 1 << 30;
        longint high = 0;
        for (int p = 0; p < PORTS; p++) begin
          longint sent = port_cells(p) - port_base[p];
          low = sent < low ? sent : low;
          high = sent > high ? sent : high;
        end
        if (high - low > worst_port) worst_port = int'(high - low);
      end
    end
    $display("loaded from queue %0d, largest spread: %0d cells between queues of a port, %0d cells between ports",
             first_queue, worst_queue, worst_port);
    if (!warm) fail("bench: the ports never sent their first cells");
    if (worst_queue > spread) fail($sformatf("queues of one port drifted %0d cells apart with equal quanta", worst_queue));
    if (worst_port > spread) fail($sformatf("ports drifted %0d cells apart with equal quanta", worst_port));
    for (int p = 0; p < PORTS; p++) mac[p].obey_pause = 1;
    drain();
  endtask

  // The queue loaded first goes to staging alone, and the queue after it
  // takes the first refill. Those two are served in every round even when a
  // refill fails to credit a queue that it did not pick, so the second round,
  // after a reset, loads from queue 4 to give those places to other queues.
  task automatic test_fairness();
    max_cycles = 5000;
    start_up();
    fairness_round(0);
    reset_block(8);
    wait_ready();
    identify();
    fairness_round(4);
  endtask

  // PORT SHARES
  localparam real PORT_READ_RATE = 0.5;   // cells a cycle

  // A port reads at most one cell every two cycles. Ports whose quanta ask
  // for more cells than that are held at half a cell a cycle, and the cells
  // left on the lanes are shared again among the others until none passes it.
  // Quanta count bytes, so a port's cells go by its quantum over its cell length.
  function automatic void fill_lanes(int quanta[PORTS], int cell_bytes[PORTS], logic [PORTS-1:0] ports,
                                     real lane_rate, output real cells[PORTS], output logic [PORTS-1:0] read_limited);
    logic [PORTS-1:0] sharing = ports;
    logic [PORTS-1:0] over;
    real rest;
    real weight_sum;
    do begin
      rest = lane_rate - PORT_READ_RATE * real'($countones(ports & ~sharing));
      weight_sum = 0.0;
      over = '0;
      for (int p = 0; p < PORTS; p++) if (sharing[p]) weight_sum += real'(quanta[p]) / real'(cell_bytes[p]);
      for (int p = 0; p < PORTS; p++)
        if (sharing[p] && rest * real'(quanta[p]) / real'(cell_bytes[p]) > PORT_READ_RATE * weight_sum) over[p] = 1;
      sharing &= ~over;
    end while (over != '0);
    read_limited = ports & ~sharing;
    for (int p = 0; p < PORTS; p++) begin
      if (sharing[p]) cells[p] = rest * real'(quanta[p]) / real'(cell_bytes[p]) / weight_sum;
      else cells[p] = read_limited[p] ? PORT_READ_RATE : 0.0;
    end
  endfunction

  function automatic real lane_share(int quanta[PORTS], int cell_bytes[PORTS], logic [PORTS-1:0] ports,
                                     real lane_rate, int port);
    real cells[PORTS];
    logic [PORTS-1:0] read_limited;
    real all_bytes = 0.0;
    fill_lanes(quanta, cell_bytes, ports, lane_rate, cells, read_limited);
    for (int p = 0; p < PORTS; p++) all_bytes += cells[p] * real'(cell_bytes[p]);
    return 100.0 * cells[port] * real'(cell_bytes[port]) / all_bytes;
  endfunction

  // Bytes that each port of the set sends over the lanes from now to the end
  // cycle, against its share of the cells that the lanes took in that time.
  task automatic check_shares(int quanta[PORTS], int cell_bytes[PORTS], logic [PORTS-1:0] ports, longint window_end);
    longint window_start = cycle;
    longint bytes_before[PORTS] = port_bytes;
    longint cells_before[PORTS];
    longint lane_before = lane_total();
    longint granted_before[LANES];
    real withheld_before[LANES];
    longint all_bytes = 0;
    int fewest_held[PORTS];
    real window;
    real cells_per_cycle;
    real offered = 0.0;
    real expected_cells[PORTS];
    logic [PORTS-1:0] read_limited;

    for (int p = 0; p < PORTS; p++) begin
      fewest_held[p] = PORT_CELLS;
      cells_before[p] = port_cells(p);
    end
    for (int l = 0; l < LANES; l++) begin
      granted_before[l] = lane[l].granted;
      withheld_before[l] = lane[l].withheld;
    end
    while (cycle < window_end) begin
      tick();
      for (int p = 0; p < PORTS; p++) fewest_held[p] = min2(fewest_held[p], model.total_high(p));
    end

    // Lanes against their credits. Credits banked while the ports were idle
    // keep the pipeline at its limit, so the credits that it held back count
    // as offered: a lane that skips a cycle then loses one.
    window = real'(window_end - window_start);
    for (int l = 0; l < LANES; l++)
      offered += real'(lane[l].granted - granted_before[l]) + lane[l].withheld - withheld_before[l];
    cells_per_cycle = real'(lane_total() - lane_before) / window;
    for (int p = 0; p < PORTS; p++) all_bytes += port_bytes[p] - bytes_before[p];
    $display("cycles %0d to %0d: %0d cells, %0.4f cells a cycle of %0.4f offered, %0d bytes",
             window_start, window_end, lane_total() - lane_before, cells_per_cycle, offered / window, all_bytes);
    if (cells_per_cycle < offered / window - 0.01)
      fail($sformatf("backlogged ports fill the lanes at %0.4f cells a cycle, below the %0.4f offered",
                     cells_per_cycle, offered / window));

    // shares of the bytes
    fill_lanes(quanta, cell_bytes, ports, cells_per_cycle, expected_cells, read_limited);
    for (int p = 0; p < PORTS; p++) begin
      longint bytes = port_bytes[p] - bytes_before[p];
      longint cells = port_cells(p) - cells_before[p];
      real share = 100.0 * real'(bytes) / real'(all_bytes);
      real expected = lane_share(quanta, cell_bytes, ports, cells_per_cycle, p);
      real port_rate = real'(cells) / window;
      if (!ports[p]) begin
        $display("port %0d idle: %0d bytes", p, bytes);
        if (bytes > 0) fail($sformatf("bench: idle port %0d sent %0d bytes in the share window", p, bytes));
        continue;
      end
      $display("port %0d quantum %0d: %0d bytes in %0d-byte cells, share %0.2f%%, expected %0.2f%%, %0.4f cells a cycle, expected %0.4f%s, fewest cells held %0d",
               p, quanta[p], bytes, cell_bytes[p], share, expected, port_rate, expected_cells[p],
               read_limited[p] ? " (read limit)" : "", fewest_held[p]);
      if (fewest_held[p] == 0) fail($sformatf("bench: port %0d ran empty in the share window", p));
      if (share > expected + 1.0 || share < expected - 1.0)
        fail($sformatf("port %0d with quantum %0d took %0.2f%% of the bytes, expected %0.2f%% within 1 point",
                       p, quanta[p], share, expected));
      if (read_limited[p] && port_rate < PORT_READ_RATE - 0.01)
        fail($sformatf("port %0d with quantum %0d sent %0.4f cells a cycle, expected %0.3f from its reads",
                       p, quanta[p], port_rate, PORT_READ_RATE));

      // Staging may hold STAGE_DEPTH cells at the window's start, which may
      // leave in consecutive cycles.
      if (real'(cells - model.stage_depth) > PORT_READ_RATE * window)
        fail($sformatf("port %0d sent %0d cells in %0d cycles, above %0.3f cells a cycle",
                       p, cells, window_end - window_start, PORT_READ_RATE));
    end
  endtask

  // Six ports offer three cells a cycle to two lanes, so every port stays
  // backlogged near its XOFF and the port arbiter alone sets the shares.
  // Then port 4 drains and idles with deficit left. The other five keep the
  // shares of their quanta only if port 4 no longer counts as backlogged;
  // otherwise no refill comes and they are served in turn.
  task automatic test_port_shares();
    int quanta[PORTS] = '{480, 480, 480, 320, 320, 320};
    int cell_bytes[PORTS] = '{default: 32};
    int idle_port = 4;
    int idle_window = 6000;
    longint window_start = cycle + 5000;
    longint window_end = cycle + 20000;
    int addresses[$];
    logic [31:0] values[$];
    max_cycles = window_end + idle_window + 6000;
    start_up();

    // port quanta
    for (int p = 0; p < PORTS; p++) begin
      addresses.push_back('h100 * p + 'h08);
      values.push_back(quanta[p]);
    end
    write_registers(addresses, values);
    read_registers(addresses);

    // 32-byte cells on priorities that are not paused
    for (int p = 0; p < PORTS; p++) begin
      traffic_on(p, 2, 16);
      mac[p].last_bytes = 15;
      mac[p].whole_cells = 1;
      mac[p].pick_unpaused = 1;
    end
    while (cycle < window_start) tick();
    check_shares(quanta, cell_bytes, '1, window_end);

    // one port idle
    mac[idle_port].traffic = 0;
    for (int waited = 0; waited < 3000; waited++) begin
      if (mac[idle_port].idle() && model.total_high(idle_port) == 0) break;
      tick();
    end
    if (model.total_high(idle_port) != 0) fail($sformatf("bench: port %0d never drained", idle_port));
    tick(40);
    check_shares(quanta, cell_bytes, ~(PORTS'(1) << idle_port), cycle + idle_window);
    drain();
  endtask

  // PORT CAPS
  // One row of quanta from a fresh reset. Every port stays backlogged, and
  // a port whose quantum asks for more than one cell every two cycles sends
  // that while the others share the rest of the lanes by quantum.
  task automatic port_caps_row(int quanta[PORTS], int cell_bytes[PORTS], int lane1_rate, int window);
    longint window_start = cycle + 5000;
    longint window_end = window_start + window;
    int addresses[$];
    logic [31:0] values[$];
    max_cycles = window_end + 6000;

    // port quanta
    for (int p = 0; p < PORTS; p++) begin
      addresses.push_back('h100 * p + 'h08);
      values.push_back(quanta[p]);
    end
    write_registers(addresses, values);
    read_registers(addresses);

    // Cells shorter than 32 bytes come one to a packet, so that every cell
    // of the port has the same length.
    for (int p = 0; p < PORTS; p++) begin
      if (cell_bytes[p] == 32) traffic_on(p, 2, 16);
      else traffic_on(p, 2, 2);
      mac[p].last_bytes = cell_bytes[p] - 17;
      mac[p].whole_cells = 1;
      mac[p].pick_unpaused = 1;
    end

    // lane credits
    lanes_mode(LANE_FULL);
    if (lane1_rate < 100) begin
      lane[1].mode = LANE_RATE;
      lane[1].rate = lane1_rate;
    end

    while (cycle < window_start) tick();
    check_shares(quanta, cell_bytes, '1, window_end);
    drain();
  endtask

  // Two large quanta leave the four small ones half of the lanes. One large
  // quantum among five equal ones leaves them three quarters.
  task automatic test_port_caps();
    int two_capped[PORTS] = '{2047, 32, 32, 32, 32, 2047};
    int one_capped[PORTS] = '{100, 100, 1500, 100, 100, 100};
    int cell_bytes[PORTS] = '{default: 32};
    max_cycles = cycle + 1000;
    start_up();
    port_caps_row(two_capped, cell_bytes, 100, 15000);

    reset_block(8);
    wait_ready();
    identify();
    port_caps_row(one_capped, cell_bytes, 100, 15000);
  endtask

  // LANE RATES
  // Lane 1 takes a cell in some cycles only. A port held by its reads then
  // gets more than a quarter of the cells, and the others share what is left.
  // The second row mixes 17-byte cells with full ones, so the ports' cells
  // and bytes no longer go together.
  // In the third only port 3 is held by its reads, so it takes the first
  // decision whenever it has a cell staged. Port 4 is then the first after
  // the pointer for the second, but gives way to port 2 while port 2 ranks
  // higher; taken by the pointer alone, it sends more than its share.
  task automatic test_lane_rates();
    int first_quanta[PORTS] = '{1338, 360, 579, 630, 1945, 450};
    int first_bytes[PORTS] = '{default: 32};
    int second_quanta[PORTS] = '{1782, 249, 580, 110, 1632, 470};
    int second_bytes[PORTS] = '{32, 17, 32, 17, 32, 17};
    int third_quanta[PORTS] = '{32, 32, 96, 2047, 32, 32};
    int third_bytes[PORTS] = '{default: 32};
    max_cycles = cycle + 1000;
    start_up();
    port_caps_row(first_quanta, first_bytes, 46, 20000);

    reset_block(8);
    wait_ready();
    identify();
    port_caps_row(second_quanta, second_bytes, 64, 20000);

    reset_block(8);
    wait_ready();
    identify();
    port_caps_row(third_quanta, third_bytes, 50, 6000);
  endtask

  // POOL WRITE IN THE ADMISSION WINDOW
  // The model charges a cell that it cannot judge to the pools of the newest
  // write. Under the older POOL such a cell belongs to the shared pool and
  // under the newer one it is refused, so its charge moves back there.
  function automatic void charge_to_shared(int port, int queue);
    for (int i = 0; i < 2; i++) begin
      port_counters counters = (i == 0) ? model.counters[port] : model.estimate[port];
      if (counters.hr[queue] == 0) continue;
      counters.hr[queue]--;
      counters.hr_used--;
      counters.shared_used++;
    end
  endfunction

  // The model counts every cell that it cannot judge as admitted and lets a
  // counter read be one cell off, so the test sets exact bounds itself once
  // the read has been taken.
  function automatic void expect_fields(read_check check, int low0, int high0, int low1, int high1);
    check.kind = CHECK_FIELDS;
    check.low0 = low0;
    check.high0 = high0;
    check.low1 = low1;
    check.high1 = high1;
  endfunction

  // Port 1 holds 80 cells, all in the shared pool, when a record shrinks its
  // POOL to S 20, H 52. Cells of queue 7 follow one a cycle from the given
  // offset after the record's beat. Within 4 cycles either pool may judge a
  // cell, which is then admitted to the shared pool or refused; later cells
  // are refused. No cell may be charged to headroom.
  task automatic pool_window_case(int first_offset);
    int port = 1;
    int queue = 7;
    int filled = 80;
    int window = 4;
    int last_offset = 6;
    packet record;
    packet cells[$];
    read_check occupancy;
    read_check queue_occupancy;
    longint pool_edge;
    int in_window = 0;
    int admitted = 0;
    string outcome = "";

    // 80 cells under the reset pools
    mac[port].obey_pause = 0;
    hold_lanes();
    send_cells(port, 0, model.stage_depth);
    for (int q = 0; q < PRIOS - 1; q++) send_cells(port, q, (q < 3) ? 12 : 11);
    wait_sent(port);
    settle();
    if (model.total_low(port) != filled || model.total_high(port) != filled)
      fail($sformatf("bench: port %0d holds %0d..%0d cells, expected %0d",
                     port, model.total_low(port), model.total_high(port), filled));
    for (int waited = 0; waited < 100 && mac[port].credits < mac[port].limit; waited++) tick();

    // POOL record, then one cell a cycle
    record_begin();
    record_add(OP_WRITE, 'h100 * port, fields(20, 52));
    void'(record_send());
    tick(first_offset + 1);
    for (int offset = first_offset; offset <= last_offset; offset++) cells.push_back(send(port, queue, 1, 15));
    wait_sent(port);
    wait_sent(0);
    pool_edge = model.write_cycle[port];
    foreach (cells[i]) begin
      if (cells[i].start_cycle - pool_edge != first_offset + i)
        fail($sformatf("bench: cell %0d sampled %0d cycles after the POOL record, expected %0d",
                       i, cells[i].start_cycle - pool_edge, first_offset + i));
      if (cells[i].start_cycle - pool_edge <= window) in_window++;
      if (cells[i].verdict.size() > 0 && cells[i].verdict[0] == MAYBE) charge_to_shared(port, queue);
    end
    settle();

    // counters with the lanes held, then the reset pools and thresholds
    record_begin();
    record_add(OP_READ, 'h100 * port + 'h0C);
    record_add(OP_READ, 'h100 * port + 'h50 + 4 * queue);
    record_add(OP_WRITE, 'h100 * port, fields(191, 64));
    record_add(OP_WRITE, 'h100 * port + 'h04, fields(191, 160));
    record = record_send();
    wait_sent(0);
    tick(12);
    occupancy = record.read_of(1);
    queue_occupancy = record.read_of(2);
    if (occupancy == null || queue_occupancy == null || !occupancy.done || !queue_occupancy.done) begin
      fail("bench: the counter reads were not taken");
      return;
    end
    expect_fields(occupancy, filled, filled + in_window, 0, 0);
    expect_fields(queue_occupancy, 0, in_window, 0, 0);
    if (mac_pause[port][queue] !== 1'b0)
      fail($sformatf("port %0d pause[%0d] stays high with POOL and PORT_THRESH back at reset values (pause %02h)",
                     port, queue, mac_pause[port]));

    // A last packet of the queue shows which of the cells were refused.
    lanes_mode(LANE_FULL);
    configure(record);
    void'(send(port, queue, 1, 15));
    drain();

    foreach (cells[i]) begin
      int offset = int'(cells[i].start_cycle - pool_edge);
      bit taken = cells[i].cells_seen > 0;
      string result = taken ? "admitted" : "refused";
      admitted += taken;
      outcome = {outcome, $sformatf(" %0d %s", offset, result)};
      if (taken && offset > window)
        fail($sformatf("port %0d cell sampled %0d cycles after its POOL record was admitted under the old pool", port, offset));
    end
    $display("POOL record at edge %0d, cells by offset:%s", pool_edge, outcome);
    $display("port %0d PORT_OCC total %0d hr_used %0d, Q_OCC %0d occ %0d hr %0d", port,
             occupancy.observed[8:0], occupancy.observed[24:16], queue,
             queue_occupancy.observed[8:0], queue_occupancy.observed[24:16]);
    if (int'(occupancy.observed[8:0]) != filled + admitted)
      fail($sformatf("port %0d PORT_OCC total read %0d with %0d cells admitted, expected %0d",
                     port, occupancy.observed[8:0], admitted, filled + admitted));
    if (int'(queue_occupancy.observed[8:0]) != admitted)
      fail($sformatf("port %0d Q_OCC %0d occ read %0d with %0d cells admitted", port, queue, queue_occupancy.observed[8:0], admitted));
    mac[port].obey_pause = 1;
  endtask

  task automatic test_pool_window();
    max_cycles = cycle + 6000;
    start_up();
    board.lossless = 0;
    for (int offset = 0; offset <= 4; offset++) begin
      if (offset > 0) begin
        reset_block(8);
        wait_ready();
      end
      pool_window_case(offset);
    end
    board.lossless = 1;
  endtask

  // These mutants survive the mutants check and change nothing that a bench
  // may see within the interface:
  // - the admission's bus request register without its reset takes, in
  //   every reset cycle, the request valid of the register bus master, which
  //   its own reset clears from the second reset cycle on, and rst_n is held
  //   low for at least 8 cycles (iba_admission line 230);
  // - a quantum clamp of 'below 33 gives 32' stores the same value as
  //   'below 32 gives 32' (iba_scheduler line 181);
  // - a FIFO full test that also matches a fill of 10 needs two beats
  //   beyond the MAC's credits (iba_ingress line 228);
  // - a read decision taken in the first reset cycle is cleared with the
  //   queues, free map, staging and deficits by the same reset, which lasts
  //   at least 8 cycles (iba_scheduler line 68);
  // - a memory wrapper whose reset register is inverted leaves its macro out
  //   of the self-test and holds its fail flag low, which shows only on a
  //   macro that reads back a wrong value, and the macro models hold no
  //   fault (iba_sram_data line 41).
  task automatic run_test();
    string names[$];
    int from = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i < test_name.len() && test_name[i] != "+") continue;
      names.push_back(test_name.substr(from, i - 1));
      from = i + 1;
    end
    foreach (names[n]) run_one(names[n]);
  endtask

  // +test may name several tests, as in port_shares+port_caps+pool_window.
  // They run one after the other, each from its own reset, so that the bench
  // keeps within the twelve runs that sign-off allows.
  task automatic run_one(string name);
    case (name)
      "workload": test_workload();
      "four_ports": test_four_ports();
      "single_queue": test_single_queue();
      "pause": test_pause();
      "admission": test_admission();
      "config": test_config();
      "reset": test_reset();
      "bist": test_bist();
      "short_packets": test_short_packets();
      "lanes": test_lanes();
      "fairness": test_fairness();
      "port_shares": test_port_shares();
      "port_caps": test_port_caps();
      "lane_rates": test_lane_rates();
      "pool_window": test_pool_window();
      default: fail($sformatf("no test named %s", name));
    endcase
  endtask

  // RUN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    void'($value$plusargs("errors=%d", error_limit));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    rng = new(seed);
    model = new();
    board = new(model);
    for (int p = 0; p < PORTS; p++) mac[p] = new(p, seed);
    // The workload run's pin activity gives the power figure, so its MACs
    // hold their pins between beats; every other run drives them at random.
    for (int p = 0; p < PORTS; p++) mac[p].idle_noise = test_name != "workload";
    for (int l = 0; l < LANES; l++) lane[l] = new(l, seed);
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none
    run_test();
    finish();
  end

endmodule
