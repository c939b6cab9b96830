// Frame output: header check, descrambling, byte packing and the AXI4-Stream packets
//
// Decoded bits arrive tagged with their slot. Each slot collects its 36 header bits, and a header
// that passes its check opens a packet on the slot's TID with a header beat and reports the frame
// to the scheduler. PSDU bits are descrambled and packed LSB first into words that enter the
// output FIFO, and the frame end is reported with the last word. The decoder is never held up: a beat
// that finds the FIFO full drops its frame and leaves a closing beat owed to the slot, which is sent
// before the slot's next header.
module crx_frame_out
  import crx_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  input  logic            in_valid,
  input  logic            in_bit,
  input  desc_t           in_desc,
  input  logic            in_end,

  input  logic [3:0][1:0] slot_frame_id,
  input  logic [3:0]      slot_abort,
  input  logic [1:0]      abort_status,

  output logic            phr_valid,
  output logic [1:0]      phr_slot,
  output logic            phr_ok,
  output logic [1:0]      phr_mcs,
  output logic [10:0]     phr_nsym,
  output logic [3:0]      frame_closed,

  output logic [31:0]     m_axis_tdata,
  output logic [3:0]      m_axis_tkeep,
  output logic [1:0]      m_axis_tid,
  output logic [1:0]      m_axis_tuser,
  output logic            m_axis_tlast,
  output logic            m_axis_tvalid,
  input  logic            m_axis_tready,

  output logic            ev_frame_ok,
  output logic            ev_hcs_error,
  output logic            ev_aborted,
  output logic            ev_overflow
);

  localparam logic [1:0] STATUS_OK = 2'd0;
  localparam logic [1:0] STATUS_OVERFLOW = 2'd2;
  localparam logic [1:0] USER_HEADER = 2'd1;
  localparam logic [4:0] HEADER_KEPT = 5'd30;

  // Bit stage

  logic [3:0][31:0] gather;
  logic [3:0][4:0]  position;
  logic [3:0][10:0] bytes_left;
  logic [3:0][8:0]  scrambler;
  logic [3:0][1:0]  gather_id;

  logic [1:0]  bit_slot;
  logic        bit_fresh;
  logic        bit_header;
  logic        bit_payload;
  logic        restart;
  logic [4:0]  bit_position;
  logic        scrambler_bit;
  logic        data_bit;
  logic        bit_taken;
  logic [31:0] gather_next;
  logic        byte_done;
  logic        word_done;
  logic        frame_done;
  logic [31:0] word_masked;
  logic [3:0]  word_bytes;

  assign bit_slot = in_desc.slot;
  assign bit_fresh = in_valid & (in_desc.frame_id == slot_frame_id[bit_slot]);
  assign bit_header = bit_fresh & (in_desc.kind == KIND_PHR);
  assign bit_payload = bit_fresh & (in_desc.kind == KIND_PSDU);

  // A header bit with a new frame number starts a new header even if the old one was cut short
  assign restart = bit_header & (in_desc.frame_id != gather_id[bit_slot]);
  assign bit_position = restart ? 5'd0 : position[bit_slot];

  assign scrambler_bit = scrambler[bit_slot][5] ^ scrambler[bit_slot][0];
  assign data_bit = bit_payload ? in_bit ^ scrambler_bit : in_bit;
  assign bit_taken = bit_header ? bit_position < HEADER_KEPT : bit_payload & (bytes_left[bit_slot] != 11'd0);

  always_comb begin
    gather_next = gather[bit_slot];
    gather_next[bit_position] = data_bit;
  end

  assign byte_done = bit_payload & bit_taken & (bit_position[2:0] == 3'd7);
  assign word_done = byte_done & ((bit_position[4:3] == 2'd3) | (bytes_left[bit_slot] == 11'd1));
  assign frame_done = byte_done & (bytes_left[bit_slot] == 11'd1);

  // Bytes above the last one written are zero
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      word_bytes[b] = b <= bit_position[4:3];
      word_masked[8*b +: 8] = word_bytes[b] ? gather_next[8*b +: 8] : 8'h00;
    end
  end

  // Header fields decoded from the collected bits
  logic        header_go;
  logic        header_cancel;
  logic [1:0]  header_slot;
  logic [1:0]  header_id;
  logic        header_whole;
  logic [29:0] header_bits;
  logic [1:0]  header_seed_index;
  logic [10:0] header_length;
  logic [1:0]  header_mcs;
  logic [4:0]  header_rate;
  logic [7:0]  header_check;
  logic        header_good;
  logic        header_live;
  logic [8:0]  header_seed;

  // Per-slot packing state
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst) begin
        position[s] <= '0;
        bytes_left[s] <= '0;
        gather_id[s] <= '0;
      end else if (header_live && header_good && header_slot == 2'(s)) begin
        bytes_left[s] <= header_length;
      end else if (slot_abort[s]) begin
        position[s] <= '0;
        bytes_left[s] <= '0;
      end else if ((bit_header || bit_payload) && bit_slot == 2'(s)) begin
        // The scheduler steps the frame number at the last word, so the tail and pad bits after it are
        // stale and their end bit never clears the position
        if (in_end || frame_done) begin
          position[s] <= '0;
        end else if (bit_taken) begin
          position[s] <= bit_position + 5'd1;
        end
        if (byte_done) begin
          bytes_left[s] <= bytes_left[s] - 11'd1;
        end
        if (bit_header) begin
          gather_id[s] <= in_desc.frame_id;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (header_live && header_good && header_slot == 2'(s)) begin
        scrambler[s] <= header_seed;
      end else if (bit_payload && bit_taken && bit_slot == 2'(s)) begin
        scrambler[s] <= {scrambler_bit, scrambler[s][8:1]};
      end
      if ((bit_header || bit_payload) && bit_taken && bit_slot == 2'(s)) begin
        gather[s] <= gather_next;
      end
    end
  end

  // Word and header registers

  logic        word_valid;
  logic [1:0]  word_slot;
  logic [31:0] word_data;
  logic [3:0]  word_keep;
  logic        word_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      header_go <= 1'b0;
      frame_closed <= '0;
    end else begin
      word_valid <= word_done;
      header_go <= bit_header & in_end;
      for (int s = 0; s < 4; s++) begin
        frame_closed[s] <= frame_done & (bit_slot == 2'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_done) begin
      word_slot <= bit_slot;
      word_data <= word_masked;
      word_keep <= word_bytes;
      word_last <= bytes_left[bit_slot] == 11'd1;
    end
    if (bit_header && in_end) begin
      header_slot <= bit_slot;
      header_id <= in_desc.frame_id;
      header_bits <= gather[bit_slot][29:0];
      header_whole <= bit_position == HEADER_KEPT;
      header_cancel <= slot_abort[bit_slot];
    end
  end

  // Header check

  // CRC-8, x^8 + x^2 + x + 1, preset to ones, sent complemented
  function automatic logic [7:0] header_crc(input logic [21:0] bits);
    logic [7:0] crc;
    logic       feedback;
    crc = 8'hFF;
    for (int i = 0; i < 22; i++) begin
      feedback = bits[i] ^ crc[7];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return ~crc;
  endfunction

  // Fields are sent MSB first from bit 0
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      header_rate[4 - i] = header_bits[i];
    end
    for (int i = 0; i < 11; i++) begin
      header_length[10 - i] = header_bits[6 + i];
    end
    for (int i = 0; i < 8; i++) begin
      header_check[7 - i] = header_bits[22 + i];
    end
    header_seed_index = {header_bits[19], header_bits[20]};
  end

  assign header_mcs = header_rate[1:0];
  assign header_good = header_whole & (header_crc(header_bits[21:0]) == header_check) & (header_rate < 5'd4)
    & (header_length != 11'd0);
  assign header_live = header_go & ~header_cancel & ~slot_abort[header_slot]
    & (header_id == slot_frame_id[header_slot]);

  always_comb begin
    case (header_seed_index)
      2'd0: header_seed = 9'h017;
      2'd1: header_seed = 9'h01C;
      2'd2: header_seed = 9'h177;
      default: header_seed = 9'h17C;
    endcase
  end

  // PSDU symbol count, ceil((8 length + 6) / (12 << mcs)), by a serial divide by 3

  logic [13:0] coded_bits;
  logic [14:0] rounded_bits;
  logic [12:0] quarter_count;
  logic        divide_busy;
  logic [3:0]  divide_step;
  logic [12:0] divide_work;
  logic [1:0]  divide_remainder;
  logic [2:0]  divide_trial;
  logic        divide_bit;
  logic [1:0]  remainder_next;
  logic [1:0]  result_slot;
  logic        result_ok;
  logic [1:0]  result_mcs;

  assign coded_bits = {header_length, 3'b110};

  always_comb begin
    case (header_mcs)
      2'd0: rounded_bits = {1'b0, coded_bits} + 15'd3;
      2'd1: rounded_bits = {1'b0, coded_bits} + 15'd7;
      2'd2: rounded_bits = {1'b0, coded_bits} + 15'd15;
      default: rounded_bits = {1'b0, coded_bits} + 15'd31;
    endcase
    quarter_count = 13'(rounded_bits >> ({1'b0, header_mcs} + 3'd2));
  end

  assign divide_trial = {divide_remainder, divide_work[12]};
  assign divide_bit = divide_trial >= 3'd3;
  assign remainder_next = divide_bit ? 2'(divide_trial - 3'd3) : divide_trial[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      divide_busy <= 1'b0;
      phr_valid <= 1'b0;
    end else begin
      phr_valid <= divide_busy && divide_step == 4'd12;
      if (header_live) begin
        divide_busy <= 1'b1;
      end else if (divide_step == 4'd12) begin
        divide_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_live) begin
      divide_step <= '0;
      divide_work <= quarter_count;
      divide_remainder <= '0;
      result_slot <= header_slot;
      result_ok <= header_good;
      result_mcs <= header_mcs;
    end else if (divide_busy) begin
      divide_step <= divide_step + 4'd1;
      divide_work <= {divide_work[11:0], divide_bit};
      divide_remainder <= remainder_next;
    end
    if (divide_busy && divide_step == 4'd12) begin
      phr_slot <= result_slot;
      phr_ok <= result_ok;
      phr_mcs <= result_mcs;
      phr_nsym <= 11'({divide_work[11:0], divide_bit} + 13'(remainder_next != 2'd0));
    end
  end

  // Packet state and FIFO writes

  logic [3:0]      open;
  logic [3:0]      owed;
  logic [3:0][1:0] owed_status;
  logic            head_pending;
  logic [1:0]      head_slot;
  logic [1:0]      head_mcs;
  logic [10:0]     head_length;

  logic [3:0]      open_next;
  logic [3:0]      owed_next;
  logic [3:0][1:0] owed_status_next;
  logic            head_pending_next;
  logic            full;
  logic            push;
  logic [31:0]     push_data;
  logic [3:0]      push_keep;
  logic [1:0]      push_id;
  logic [1:0]      push_user;
  logic            push_last;
  logic            data_due;
  logic            port_taken;
  logic            close_found;
  logic [1:0]      close_slot;
  logic            frame_ok_now;
  logic            overflow_now;
  logic            aborted_now;

  assign data_due = word_valid & open[word_slot] & ~(slot_abort[word_slot] & ~word_last);

  always_comb begin
    close_found = 1'b0;
    close_slot = 2'd0;
    for (int s = 3; s >= 0; s--) begin
      if (owed[s]) begin
        close_found = 1'b1;
        close_slot = 2'(s);
      end
    end
  end

  always_comb begin
    open_next = open;
    owed_next = owed;
    owed_status_next = owed_status;
    head_pending_next = head_pending;
    push = 1'b0;
    push_data = word_data;
    push_keep = word_keep;
    push_id = word_slot;
    push_user = STATUS_OK;
    push_last = word_last;
    port_taken = data_due;
    frame_ok_now = 1'b0;
    overflow_now = 1'b0;
    aborted_now = 1'b0;

    // Data word, whose last beat wins over an abort in the same cycle
    if (data_due) begin
      if (full) begin
        open_next[word_slot] = 1'b0;
        owed_next[word_slot] = 1'b1;
        owed_status_next[word_slot] = STATUS_OVERFLOW;
        overflow_now = 1'b1;
      end else begin
        push = 1'b1;
        if (word_last) begin
          open_next[word_slot] = 1'b0;
          frame_ok_now = 1'b1;
        end
      end
    end

    // Aborts close open packets
    for (int s = 0; s < 4; s++) begin
      if (slot_abort[s] && open_next[s]) begin
        open_next[s] = 1'b0;
        owed_next[s] = 1'b1;
        owed_status_next[s] = abort_status;
      end
    end
    if (head_pending && slot_abort[head_slot]) begin
      head_pending_next = 1'b0;
    end

    // Owed closing beats, then the waiting header
    if (!port_taken) begin
      if (close_found && !full) begin
        push = 1'b1;
        push_data = '0;
        push_keep = '0;
        push_id = close_slot;
        push_user = owed_status[close_slot];
        push_last = 1'b1;
        owed_next[close_slot] = 1'b0;
        aborted_now = owed_status[close_slot][0];
      end else if (head_pending && !slot_abort[head_slot]) begin
        if (full) begin
          head_pending_next = 1'b0;
          owed_next[head_slot] = 1'b1;
          if (!owed[head_slot]) begin
            owed_status_next[head_slot] = STATUS_OVERFLOW;
          end
          overflow_now = 1'b1;
        end else if (!owed[head_slot]) begin
          push = 1'b1;
          push_data = {8'hC5, 2'b00, head_slot, 2'b00, head_mcs, 5'b00000, head_length};
          push_keep = 4'hF;
          push_id = head_slot;
          push_user = USER_HEADER;
          push_last = 1'b0;
          head_pending_next = 1'b0;
          open_next[head_slot] = 1'b1;
        end
      end
    end

    // A checked header waits for its beat
    if (header_live && header_good) begin
      head_pending_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open <= '0;
      owed <= '0;
      head_pending <= 1'b0;
      ev_frame_ok <= 1'b0;
      ev_overflow <= 1'b0;
      ev_aborted <= 1'b0;
      ev_hcs_error <= 1'b0;
    end else begin
      open <= open_next;
      owed <= owed_next;
      head_pending <= head_pending_next;
      ev_frame_ok <= frame_ok_now;
      ev_overflow <= overflow_now;
      ev_aborted <= aborted_now;
      ev_hcs_error <= divide_busy && divide_step == 4'd12 && !result_ok;
    end
  end

  always_ff @(posedge clk) begin
    owed_status <= owed_status_next;
    if (header_live && header_good) begin
      head_slot <= header_slot;
      head_mcs <= header_mcs;
      head_length <= header_length;
    end
  end

  crx_frame_fifo u_fifo (
    .clk           (clk),
    .rst           (rst),
    .push          (push),
    .push_data     (push_data),
    .push_keep     (push_keep),
    .push_id       (push_id),
    .push_user     (push_user),
    .push_last     (push_last),
    .full          (full),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  // Invariants
  one_header_at_a_time : assert property (@(posedge clk) disable iff (rst)
    header_live && header_good |-> !head_pending);
  no_overlapping_divides : assert property (@(posedge clk) disable iff (rst)
    header_live |-> !divide_busy);
  header_before_data : assert property (@(posedge clk) disable iff (rst)
    word_valid |-> !(head_pending && head_slot == word_slot));
  payload_after_header_result : assert property (@(posedge clk) disable iff (rst)
    bit_payload |-> !(header_go && header_slot == bit_slot) && !(divide_busy && result_slot == bit_slot));

endmodule
