// Ingress of one MAC port, from the pins to the write register.
module iba_ingress #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         ready,
  input  logic         phase,

  // MAC PINS
  input  logic         mac_valid,
  input  logic         mac_start,
  input  logic         mac_end,
  input  logic [3:0]   mac_bytes,
  input  logic [2:0]   mac_prio,
  input  logic [127:0] mac_data,
  output logic         mac_credit,

  // ADMISSION AND FREE MAP
  output logic         adm_request,
  output logic         adm_first,
  output logic [2:0]   adm_queue,
  input  logic         adm_admit,
  input  logic         adm_closing,
  input  logic [7:0]   alloc_cell,

  // CONFIGURATION RECORDS
  output logic         rec_valid,
  output logic [63:0]  rec_data,
  input  logic         result_valid,
  input  logic [1:0]   result_op,
  input  logic [7:0]   result_status,
  input  logic [31:0]  result_data,

  // WRITE REGISTER
  output logic         wr_valid,
  output logic [7:0]   wr_cell,
  output logic [2:0]   wr_queue,
  output logic [4:0]   wr_length,
  output logic         wr_start,
  output logic         wr_end,
  output logic         wr_error,
  output logic [255:0] wr_data
);

  localparam int DEPTH = PORT == 0 ? 12 : 8;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int FILL_BITS = $clog2(DEPTH + 1);

  typedef struct packed {
    logic [127:0] data;
    logic [3:0]   bytes;
    logic         start;
    logic         last;
    logic         closing;
    logic [2:0]   prio;
    logic [7:0]   address;
  } beat_entry_t;

  logic reset_q;

  // Kept per unit so that each reset register sits beside its unit; synthesis
  // would otherwise merge them into one register that drives the whole die.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  // INPUT REGISTER
  logic         in_valid;
  logic         in_ready;            // ready as the MAC saw it with this beat
  logic         in_start;
  logic         in_end;
  logic [3:0]   in_bytes;
  logic [2:0]   in_prio;
  logic [127:0] in_data;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      in_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      in_valid <= mac_valid;
      in_ready <= ready;
    end
  end

  always_ff @(posedge clk) begin
    in_start <= mac_start;
    in_end <= mac_end;
    in_bytes <= mac_bytes;
    in_prio <= mac_prio;
    in_data <= mac_data;
  end

  // CLASSIFICATION
  logic       in_packet;             // inside a packet whose cells are kept
  logic       awaiting_second;       // next kept beat completes its cell
  logic [2:0] packet_queue;
  logic [7:0] packet_cell;
  logic       beat_ok;
  logic       completes_cell;
  logic       store;
  logic       discard;

  assign beat_ok = in_valid && in_ready && !reset_q;
  assign adm_request = beat_ok && (in_start || (in_packet && !awaiting_second));
  assign adm_first = in_start;
  assign adm_queue = in_start ? in_prio : packet_queue;
  assign completes_cell = beat_ok && !in_start && in_packet && awaiting_second;
  assign store = adm_admit || adm_closing || completes_cell;
  assign discard = beat_ok && !store;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      in_packet <= 1'b0;
      awaiting_second <= 1'b0;
    end else if (adm_request) begin
      in_packet <= adm_admit && !in_end;
      awaiting_second <= adm_admit && !in_end;
    end else if (completes_cell) begin
      in_packet <= !in_end;
      awaiting_second <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (adm_request) begin
      packet_queue <= adm_queue;
      packet_cell <= alloc_cell;
    end
  end

  beat_entry_t arrival;

  assign arrival.data = in_data;
  assign arrival.bytes = in_bytes;
  assign arrival.start = in_start;
  assign arrival.last = in_end;
  assign arrival.closing = adm_closing;
  assign arrival.prio = adm_queue;
  assign arrival.address = completes_cell ? packet_cell : alloc_cell;

  // FIFO INPUT
  logic        fifo_offer;           // a beat may be written at the write index
  logic        fifo_push;            // and is kept
  beat_entry_t fifo_beat;

  if (PORT == 0) begin : g_records

    // RECORD PACKETS
    logic record_packet;
    logic ethertype_match;

    assign ethertype_match = in_data[103:96] == 8'h88 && in_data[111:104] == 8'hB5;

    always_ff @(posedge clk) begin
      if (reset_q) begin
        record_packet <= 1'b0;
      end else if (beat_ok && in_start) begin
        record_packet <= ethertype_match && !in_end;
      end else if (beat_ok && in_end) begin
        record_packet <= 1'b0;
      end
    end

    assign rec_valid = beat_ok && !in_start && record_packet && in_bytes >= 4'd7;
    assign rec_data = in_data[63:0];

    // DELAY LINE
    // Four stages match the register bus read latency, so the result of a
    // record lines up with its own beat in the last stage.
    logic [3:0]  delay_valid;
    beat_entry_t delay_beat [4];
    beat_entry_t merged;

    always_ff @(posedge clk) begin
      if (reset_q) begin
        delay_valid <= '0;
      end else begin
        delay_valid <= {delay_valid[2:0], store};
      end
    end

    always_ff @(posedge clk) begin
      delay_beat[0] <= arrival;
      delay_beat[1] <= delay_beat[0];
      delay_beat[2] <= delay_beat[1];
      delay_beat[3] <= delay_beat[2];
    end

    always_comb begin
      merged = delay_beat[3];
      if (result_valid && result_op != 2'd0) begin
        merged.data[15:8] = result_status;
      end
      if (result_valid && result_op == 2'd2) begin
        merged.data[63:32] = result_data;
      end
    end

    assign fifo_offer = delay_valid[3];
    assign fifo_push = delay_valid[3];
    assign fifo_beat = merged;

  end else begin : g_direct

    assign rec_valid = 1'b0;
    assign rec_data = '0;
    assign fifo_offer = beat_ok;
    assign fifo_push = store;
    assign fifo_beat = arrival;

  end

  // BEAT FIFO
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [INDEX_BITS-1:0] read_index_next;
  logic [INDEX_BITS-1:0] read_index_after;
  logic [FILL_BITS-1:0]  fill;
  logic                  full;
  beat_entry_t           entry [DEPTH];
  beat_entry_t           head;
  beat_entry_t           follower;

  assign full = fill == FILL_BITS'(DEPTH);

  // Every offered beat is written, kept or not, so that the clock gate
  // enables come from registers alone. A dropped beat is overwritten later.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    iba_clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_offer && !full && write_index == INDEX_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    beat_entry_t stored;

    always_ff @(posedge entry_clk) begin
      stored <= fifo_beat;
    end

    assign entry[i] = stored;
  end

  assign read_index_next = read_index == INDEX_BITS'(DEPTH - 1) ? '0 : read_index + 1'b1;
  assign read_index_after = read_index_next == INDEX_BITS'(DEPTH - 1) ? '0 : read_index_next + 1'b1;

  // Head and follower always sit in entries of opposite parity, so each
  // parity bank is read once and the two views are swapped on the read
  // index parity. This halves the read multiplexers.
  localparam int ROWS = DEPTH / 2;

  logic [INDEX_BITS-1:0] even_index;
  logic [INDEX_BITS-1:0] odd_index;
  beat_entry_t           even_view;
  beat_entry_t           odd_view;

  assign even_index = read_index[0] ? read_index_next : read_index;
  assign odd_index = read_index[0] ? read_index : read_index_next;

  always_comb begin
    even_view = entry[0];
    odd_view = entry[1];
    for (int row = 1; row < ROWS; row++) begin
      if (even_index[INDEX_BITS-1:1] == (INDEX_BITS-1)'(row)) begin
        even_view = entry[2 * row];
      end
      if (odd_index[INDEX_BITS-1:1] == (INDEX_BITS-1)'(row)) begin
        odd_view = entry[2 * row + 1];
      end
    end
  end

  assign head = read_index[0] ? odd_view : even_view;
  assign follower = read_index[0] ? even_view : odd_view;

  // WRITE REGISTER LOAD
  logic write_slot;
  logic single;
  logic cell_ready;
  logic load;

  assign write_slot = phase == 1'(PORT % 2);
  assign single = head.last || head.closing;
  assign cell_ready = fill >= FILL_BITS'(2) || (fill != '0 && single);
  assign load = !reset_q && !write_slot && cell_ready;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      write_index <= '0;
      read_index <= '0;
      fill <= '0;
    end else begin
      if (fifo_push) begin
        write_index <= write_index == INDEX_BITS'(DEPTH - 1) ? '0 : write_index + 1'b1;
      end
      if (load) begin
        read_index <= single ? read_index_next : read_index_after;
      end
      fill <= fill + FILL_BITS'(fifo_push) - (load ? (single ? FILL_BITS'(1) : FILL_BITS'(2)) : '0);
    end
  end

  logic write_clk;

  iba_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    wr_data <= {follower.data, head.data};
    wr_cell <= head.address;
    wr_queue <= head.prio;
    wr_length <= head.closing ? 5'd0 : single ? {1'b0, head.bytes} : {1'b1, follower.bytes};
    wr_start <= head.start;
    wr_end <= single || follower.last;
    wr_error <= head.closing;
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= load;
    end
  end

  // CREDITS
  // Discarded beats return their credit at once, kept beats when their cell
  // leaves for the write register.
  logic [FILL_BITS-1:0] credit_count;
  logic [FILL_BITS-1:0] credit_sum;
  logic                 credit_send;

  assign credit_sum = credit_count
                    + FILL_BITS'(discard)
                    + (load ? (single ? FILL_BITS'(1) : FILL_BITS'(2)) : '0);
  assign credit_send = ready && credit_sum != '0;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      credit_count <= FILL_BITS'(DEPTH);
      mac_credit <= 1'b0;
    end else begin
      credit_count <= credit_sum - FILL_BITS'(credit_send);
      mac_credit <= credit_send;
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      assert (!(fifo_push && full))
        else $error("ingress %0d: beat FIFO overflow", PORT);
    end
  end

endmodule
