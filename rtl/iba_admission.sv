// Pool counters, cell admission and pause of one port.
module iba_admission #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // ADMISSION
  input  logic        adm_request,
  input  logic        adm_first,
  input  logic [2:0]  adm_queue,
  output logic        adm_admit,
  output logic        adm_closing,
  output logic        alloc_take,

  // DEPARTURE
  input  logic        dep_valid,
  input  logic [2:0]  dep_queue,

  // PAUSE PINS
  output logic [7:0]  mac_pause,

  // REGISTER BUS
  input  logic        bus_req_valid,
  input  logic        bus_req_write,
  input  logic [15:0] bus_req_addr,
  input  logic [31:0] bus_req_wdata,
  output logic        bus_rsp_hit,
  output logic [31:0] bus_rsp_rdata
);

  logic            reset_q;

  // POOLS AND THRESHOLDS
  logic [7:0]      pool_shared;      // S
  logic [7:0]      pool_headroom;    // H
  logic [7:0]      pool_limit;       // S + H
  logic [7:0]      port_xoff;
  logic [7:0]      port_xon;
  logic [7:0][7:0] queue_xoff;
  logic [7:0][7:0] queue_xon;

  // COUNTERS
  logic [7:0][8:0] occ;
  logic [7:0][7:0] hr;
  logic [8:0]      total;
  logic [8:0]      shared_used;
  logic [7:0]      hr_used;
  logic [31:0]     rx_packets;
  logic [31:0]     drop_packets;

  // PAUSE STATE
  logic [7:0]      queue_pause;
  logic            port_pause;
  logic [7:0]      queue_pause_next;
  logic            port_pause_next;

  // Kept per unit so that each reset register sits beside its unit; synthesis
  // would otherwise merge them into one register that drives the whole die.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  // ADMISSION COMPARE
  logic shared_room;
  logic headroom_room;
  logic charge_shared;
  logic charge_headroom;
  logic dep_headroom;

  assign shared_room = shared_used < 9'(pool_shared);
  assign headroom_room = hr_used < pool_headroom;
  assign adm_admit = adm_request && total < 9'(pool_limit) && (shared_room || headroom_room);
  assign adm_closing = adm_request && !adm_admit && !adm_first;
  assign alloc_take = adm_admit || adm_closing;
  assign charge_shared = (adm_admit && shared_room) || adm_closing;
  assign charge_headroom = adm_admit && !shared_room;
  assign dep_headroom = dep_valid && hr[dep_queue] != '0;

  // COUNTER UPDATE
  // An arrival and a departure in one cycle are both applied. The +1 and -1
  // values are formed from the registers, so the late admission result only
  // drives the final select.
  function automatic logic [8:0] step9(logic [8:0] value, logic up, logic down);
    if (up && !down) begin
      return value + 9'd1;
    end else if (down && !up) begin
      return value - 9'd1;
    end
    return value;
  endfunction

  function automatic logic [7:0] step8(logic [7:0] value, logic up, logic down);
    if (up && !down) begin
      return value + 8'd1;
    end else if (down && !up) begin
      return value - 8'd1;
    end
    return value;
  endfunction

  // Queue counters, two queues a gate. A charge needs adm_request, so the
  // late admission result stays out of the enables.
  logic [3:0] pair_clk;

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic pair_enable;

    assign pair_enable = reset_q
                      || (adm_request && adm_queue[2:1] == 2'(pair))
                      || (dep_valid && dep_queue[2:1] == 2'(pair));

    iba_clock_gate u_gate (
      .clk         (clk),
      .enable      (pair_enable),
      .test_enable (scan_en),
      .gated_clk   (pair_clk[pair])
    );

    for (genvar half = 0; half < 2; half++) begin : g_queue
      localparam int Q = 2 * pair + half;

      logic [8:0] queue_occ;
      logic [7:0] queue_hr;

      always_ff @(posedge pair_clk[pair]) begin
        if (reset_q) begin
          queue_occ <= '0;
          queue_hr <= '0;
        end else begin
          queue_occ <= step9(queue_occ, alloc_take && adm_queue == 3'(Q), dep_valid && dep_queue == 3'(Q));
          queue_hr <= step8(queue_hr, charge_headroom && adm_queue == 3'(Q), dep_headroom && dep_queue == 3'(Q));
        end
      end

      assign occ[Q] = queue_occ;
      assign hr[Q] = queue_hr;
    end

    always_ff @(posedge clk) begin
      if (!reset_q) begin
        assert (pair_enable || !((alloc_take || charge_headroom) && adm_queue[2:1] == 2'(pair)))
          else $error("admission %0d: queue pair %0d charged with its gate closed", PORT, pair);
        assert (pair_enable || !(dep_valid && dep_queue[2:1] == 2'(pair)))
          else $error("admission %0d: queue pair %0d left with its gate closed", PORT, pair);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      total <= '0;
      shared_used <= '0;
      hr_used <= '0;
    end else begin
      total <= step9(total, alloc_take, dep_valid);
      shared_used <= step9(shared_used, charge_shared, dep_valid && !dep_headroom);
      hr_used <= step8(hr_used, charge_headroom, dep_headroom);
    end
  end

  // Packet counters
  logic packets_enable;
  logic packets_clk;

  assign packets_enable = reset_q || adm_request;

  iba_clock_gate u_packets_gate (
    .clk         (clk),
    .enable      (packets_enable),
    .test_enable (scan_en),
    .gated_clk   (packets_clk)
  );

  always_ff @(posedge packets_clk) begin
    if (reset_q) begin
      rx_packets <= '0;
      drop_packets <= '0;
    end else begin
      rx_packets <= rx_packets + 32'(adm_admit && adm_first);
      drop_packets <= drop_packets + 32'(adm_request && !adm_admit);
    end
  end

  // PAUSE
  always_comb begin
    for (int q = 0; q < 8; q++) begin
      if (occ[q] >= 9'(queue_xoff[q]) || hr[q] != '0) begin
        queue_pause_next[q] = 1'b1;
      end else if (occ[q] < 9'(queue_xon[q])) begin
        queue_pause_next[q] = 1'b0;
      end else begin
        queue_pause_next[q] = queue_pause[q];
      end
    end

    if (total >= 9'(port_xoff)) begin
      port_pause_next = 1'b1;
    end else if (total < 9'(port_xon)) begin
      port_pause_next = 1'b0;
    end else begin
      port_pause_next = port_pause;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      queue_pause <= '0;
      port_pause <= 1'b0;
      mac_pause <= '0;
    end else begin
      queue_pause <= queue_pause_next;
      port_pause <= port_pause_next;
      mac_pause <= queue_pause_next | {8{port_pause_next}};
    end
  end

  // REGISTER BUS
  logic        req_valid_q;
  logic        req_write_q;
  logic [15:0] req_addr_q;
  logic [31:0] req_wdata_q;

  // Kept per unit, because each copy is the local end of a long bus wire.
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset_q) begin
      req_valid_q <= 1'b0;
    end else begin
      req_valid_q <= bus_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    req_write_q <= bus_req_write;
    req_addr_q <= bus_req_addr;
    req_wdata_q <= bus_req_wdata;
  end

  // Register decode
  logic        selected;
  logic [7:0]  offset;
  logic        write_pool;
  logic        write_port_thresh;
  logic [7:0]  write_queue_thresh;
  logic        read_hit;
  logic [31:0] read_value;

  assign selected = req_valid_q && req_addr_q[15:8] == 8'(PORT) && req_addr_q[1:0] == 2'b00;
  assign offset = req_addr_q[7:0];

  always_comb begin
    read_hit = 1'b1;
    read_value = '0;
    case (offset) inside
      8'h00: read_value = {7'h00, 1'b0, pool_headroom, 7'h00, 1'b0, pool_shared};
      8'h04: read_value = {7'h00, 1'b0, port_xon, 7'h00, 1'b0, port_xoff};
      8'h0C: read_value = {7'h00, 1'b0, hr_used, 7'h00, total};
      [8'h10:8'h2C]: read_value = {7'h00, 1'b0, queue_xon[offset[4:2] - 3'd4], 7'h00, 1'b0, queue_xoff[offset[4:2] - 3'd4]};
      [8'h50:8'h6C]: read_value = {7'h00, 1'b0, hr[offset[4:2] - 3'd4], 7'h00, occ[offset[4:2] - 3'd4]};
      8'h70: read_value = rx_packets;
      8'h74: read_value = drop_packets;
      8'h78: read_value = {23'h000000, port_pause, mac_pause};
      default: read_hit = 1'b0;
    endcase
  end

  assign write_pool = selected && req_write_q && offset == 8'h00;
  assign write_port_thresh = selected && req_write_q && offset == 8'h04;

  always_comb begin
    for (int q = 0; q < 8; q++) begin
      write_queue_thresh[q] = selected && req_write_q && offset == 8'(8'h10 + 4 * q);
    end
  end

  // Write clamps
  logic [8:0] new_headroom_raw;
  logic [8:0] new_shared_raw;
  logic [7:0] new_headroom;
  logic [7:0] new_shared_low;
  logic [7:0] new_shared;
  logic [8:0] new_xoff_raw;
  logic [8:0] new_xon_raw;
  logic [7:0] new_xoff_low;
  logic [7:0] new_xoff;
  logic [7:0] new_xon_low;
  logic [7:0] new_xon;

  assign new_shared_raw = req_wdata_q[8:0];
  assign new_headroom_raw = req_wdata_q[24:16];
  assign new_headroom = new_headroom_raw < 9'd52 ? 8'd52 : new_headroom_raw > 9'd200 ? 8'd200 : new_headroom_raw[7:0];
  assign new_shared_low = new_shared_raw < 9'd2 ? 8'd2 : new_shared_raw > 9'd255 ? 8'd255 : new_shared_raw[7:0];
  assign new_shared = new_shared_low > ~new_headroom ? ~new_headroom : new_shared_low;

  assign new_xoff_raw = req_wdata_q[8:0];
  assign new_xon_raw = req_wdata_q[24:16];
  assign new_xoff_low = new_xoff_raw < 9'd2 ? 8'd2 : new_xoff_raw > 9'd255 ? 8'd255 : new_xoff_raw[7:0];
  assign new_xoff = new_xoff_low > pool_shared ? pool_shared : new_xoff_low;
  assign new_xon_low = new_xon_raw < 9'd1 ? 8'd1 : new_xon_raw > 9'd255 ? 8'd255 : new_xon_raw[7:0];
  assign new_xon = new_xon_low < new_xoff ? new_xon_low : new_xoff - 8'd1;

  // A POOL write pulls the port thresholds under the new shared pool, or
  // port pause could never rise and the port would lose cells.
  logic [7:0] fitted_xoff;
  logic [7:0] fitted_xon;

  assign fitted_xoff = port_xoff > new_shared ? new_shared : port_xoff;
  assign fitted_xon = port_xon < fitted_xoff ? port_xon : fitted_xoff - 8'd1;

  logic config_enable;
  logic config_clk;

  assign config_enable = reset_q || write_pool || write_port_thresh || write_queue_thresh != '0;

  iba_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_enable),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset_q) begin
      pool_shared <= 8'd191;
      pool_headroom <= 8'd64;
      pool_limit <= 8'd255;
      port_xoff <= 8'd191;
      port_xon <= 8'd160;
      queue_xoff <= {8{8'd64}};
      queue_xon <= {8{8'd32}};
    end else begin
      if (write_pool) begin
        pool_shared <= new_shared;
        pool_headroom <= new_headroom;
        pool_limit <= new_shared + new_headroom;
        port_xoff <= fitted_xoff;
        port_xon <= fitted_xon;
      end

      if (write_port_thresh) begin
        port_xoff <= new_xoff;
        port_xon <= new_xon;
      end

      for (int q = 0; q < 8; q++) begin
        if (write_queue_thresh[q]) begin
          queue_xoff[q] <= new_xoff;
          queue_xon[q] <= new_xon;
        end
      end
    end
  end


  // Response
  // The data is non-zero only in the cycle after a read that hits, when
  // bus_rsp_hit is high, so the gate is open for its return to zero.
  logic response_enable;
  logic response_clk;

  assign response_enable = reset_q || selected || bus_rsp_hit;

  iba_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (response_enable),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge clk) begin
    if (reset_q) begin
      bus_rsp_hit <= 1'b0;
    end else begin
      bus_rsp_hit <= selected && (req_write_q ? write_pool || write_port_thresh || write_queue_thresh != '0 : read_hit);
    end
  end

  always_ff @(posedge response_clk) begin
    if (reset_q) begin
      bus_rsp_rdata <= '0;
    end else begin
      bus_rsp_rdata <= (selected && !req_write_q && read_hit) ? read_value : 32'h0;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      assert (!(alloc_take && total == 9'd256))
        else $error("admission: cell charged with all 256 cells held");
      assert (response_enable || bus_rsp_rdata == '0)
        else $error("admission %0d: response data held with its gate closed", PORT);
      assert (packets_enable || !((adm_admit && adm_first) || (adm_request && !adm_admit)))
        else $error("admission %0d: packet counted with its gate closed", PORT);
    end
  end

endmodule
