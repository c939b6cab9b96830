// Soft demapper, repetition combiner and deinterleaver in front of the decoder.
// Each data tone's soft bits (4 bits, positive for bit 0) are written to the slot's half of the deinterleaver memory
// that the symbol's bank selects, two a word. Once a symbol is complete it is read back in coded-bit order, every
// copy of a repeated bit is fetched and the copies are added, and each trellis step (two coded bits) is offered to
// the decoder.
module crx_demapper
  import crx_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  // Test enable of the SRAM clock gates, low where a unit bench leaves it open
  input  logic            scan_en = 1'b0,

  // Equalized data tones
  input  logic            in_valid,
  input  logic [7:0]      in_i,
  input  logic [7:0]      in_q,
  input  desc_t           in_desc,
  input  logic            in_last,

  input  logic [3:0][1:0] slot_frame_id,

  // Soft bits, one trellis step a beat
  output logic            out_valid,
  output logic [3:0]      out_soft0,
  output logic [3:0]      out_soft1,
  output desc_t           out_desc,
  output logic            out_last,
  input  logic            out_ready
);

  // Soft value of a received component: negated, divided by 8 with rounding and limited to -7..+7
  function automatic logic [3:0] soft_value(input logic [7:0] component);
    logic signed [9:0] scaled;

    scaled = (10'sd4 - 10'(signed'(component))) >>> 3;
    if (scaled > 10'sd7) begin
      return 4'd7;
    end
    if (scaled < -10'sd7) begin
      return 4'b1001;
    end
    return scaled[3:0];
  endfunction

  // Interleaver: coded bit k = row + N_row * column sits at (N_cbps / N_row) * row + column
  function automatic logic [7:0] interleaved_position(
    input logic       sixteen_columns,
    input logic [3:0] row,
    input logic [3:0] column
  );
    if (sixteen_columns) begin
      return {row, column};
    end
    return {1'b0, row, column[2:0]};
  endfunction

  // Repetition: value v goes on data tones v + r * (96 / SF)
  function automatic logic [6:0] copy_tone(
    input logic [1:0] mcs,
    input logic [6:0] value,
    input logic [1:0] copy
  );
    case (mcs)
      2'd0: return value + 7'(copy) * 7'd24;
      2'd3: return value;
      default: return value + (copy[0] ? 7'd48 : 7'd0);
    endcase
  endfunction

  function automatic logic [3:0] row_count(input logic [1:0] mcs);
    case (mcs)
      2'd0: return 4'd3;
      2'd3: return 4'd12;
      default: return 4'd6;
    endcase
  endfunction

  function automatic logic [1:0] last_copy_index(input logic [1:0] mcs);
    case (mcs)
      2'd0: return 2'd3;
      2'd3: return 2'd0;
      default: return 2'd1;
    endcase
  endfunction

  // Input side
  logic [6:0] tone;
  desc_t      write_desc;
  logic       write_live;
  logic [3:0] pair_soft;
  logic       new_symbol;
  logic [6:0] tone_now;
  logic       live_now;
  logic [1:0] slot_now;
  logic       bank_now;
  logic       bpsk_now;
  logic [3:0] soft_i;
  logic [3:0] soft_q;

  assign new_symbol = (tone == 7'd0)
                   || (in_desc.slot != write_desc.slot)
                   || (in_desc.sym_index != write_desc.sym_index)
                   || (in_desc.frame_id != write_desc.frame_id);
  assign tone_now = new_symbol ? 7'd0 : tone;
  assign slot_now = new_symbol ? in_desc.slot : write_desc.slot;
  assign bank_now = new_symbol ? in_desc.bank : write_desc.bank;
  assign live_now = new_symbol
                  ? (in_desc.frame_id == slot_frame_id[in_desc.slot])
                    && ((in_desc.kind == KIND_PHR) || (in_desc.kind == KIND_PSDU))
                  : write_live;
  assign bpsk_now = new_symbol ? !in_desc.mcs[1] : !write_desc.mcs[1];
  assign soft_i = soft_value(in_i);
  assign soft_q = soft_value(in_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      tone <= '0;
    end else if (in_valid) begin
      tone <= in_last ? 7'd0 : tone_now + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && new_symbol) begin
      write_desc <= in_desc;
    end
    if (in_valid) begin
      write_live <= live_now;
    end
    if (in_valid && bpsk_now && !tone_now[0]) begin
      pair_soft <= soft_i;
    end
  end

  // Memory writes one cycle behind the tones, BPSK tones in pairs
  logic       write_enable;
  logic [9:0] write_address;
  logic [7:0] write_data;
  logic       write_push;
  logic [6:0] write_entry;

  assign write_entry = bpsk_now ? {1'b0, tone_now[6:1]} : tone_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable <= 1'b0;
      write_push <= 1'b0;
    end else begin
      write_enable <= in_valid && live_now && (!bpsk_now || tone_now[0]);
      write_push <= in_valid && live_now && in_last;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= {slot_now, bank_now, write_entry};
    write_data <= bpsk_now ? {soft_i, pair_soft} : {soft_q, soft_i};
  end

  // Queue of complete symbols, the head being the one read
  desc_t      queue [2];
  logic [1:0] queue_count;
  logic       queue_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + {1'b0, write_push} - {1'b0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue[0] <= queue[1];
    end
    if (write_push) begin
      queue[1'(queue_count - {1'b0, queue_pop})] <= write_desc;
    end
  end

  // Read sequencing over steps, coded bits and copies
  desc_t      head;
  logic       head_live;
  logic       read_active;
  logic       read_issued_all;
  logic [3:0] row;
  logic [3:0] column;
  logic [1:0] copy;
  logic       bit_odd;
  logic [6:0] step;
  logic [6:0] step_final;
  logic       step_open;
  logic [1:0] in_flight;
  logic [1:0] fifo_count;
  logic       read_want;
  logic       read_issue;
  logic       copy_final;
  logic [7:0] position;
  logic [6:0] value;
  logic [6:0] read_tone;
  logic [6:0] read_entry;
  logic       read_nibble;
  logic       head_bpsk;

  assign head = queue[0];
  assign head_live = head.frame_id == slot_frame_id[head.slot];
  assign head_bpsk = !head.mcs[1];
  assign step_final = 7'((12 << head.mcs) - 1);
  assign copy_final = copy == last_copy_index(head.mcs);

  assign position = interleaved_position(head.mcs[1], row, column);
  assign value = head_bpsk ? position[6:0] : position[7:1];
  assign read_tone = copy_tone(head.mcs, value, copy);
  assign read_entry = head_bpsk ? {1'b0, read_tone[6:1]} : read_tone;
  assign read_nibble = head_bpsk ? read_tone[0] : position[0];

  // A step starts only when the output buffer has room for it and every step in flight
  assign read_want = read_active
                  && !read_issued_all
                  && (step_open || (({1'b0, fifo_count} + {1'b0, in_flight}) < 3'd2));
  assign read_issue = read_want && !write_enable;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
    end else if (queue_pop) begin
      read_active <= 1'b0;
    end else if (!read_active && (queue_count != 2'd0) && head_live) begin
      read_active <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!read_active) begin
      row <= '0;
      column <= '0;
      copy <= '0;
      bit_odd <= 1'b0;
      step <= '0;
      step_open <= 1'b0;
      read_issued_all <= 1'b0;
    end else if (read_issue) begin
      if (!copy_final) begin
        copy <= copy + 2'd1;
        step_open <= 1'b1;
      end else begin
        copy <= '0;
        bit_odd <= !bit_odd;
        step_open <= !bit_odd;
        if (row == row_count(head.mcs) - 4'd1) begin
          row <= '0;
          column <= column + 4'd1;
        end else begin
          row <= row + 4'd1;
        end
        if (bit_odd) begin
          step <= step + 7'd1;
          read_issued_all <= step == step_final;
        end
      end
    end
  end

  // Memory port: tone writes always win
  logic       ram_select;
  logic [9:0] ram_address;
  logic [7:0] ram_rdata;

  assign ram_select = write_enable || read_issue;
  assign ram_address = write_enable ? write_address : {head.slot, head.bank, read_entry};

  crx_sram_1024x8 u_deint_ram (
    .clk   (clk),
    .scan_en (scan_en),
    .cs    (ram_select),
    .we    (write_enable),
    .addr  (ram_address),
    .wdata (write_data),
    .rdata (ram_rdata)
  );

  // Read return: data is captured one cycle after the read and summed the cycle after
  logic [7:0] read_data;
  logic [1:0] tag_valid;
  logic [1:0] tag_nibble;
  logic [1:0] tag_first;
  logic [1:0] tag_last_copy;
  logic [1:0] tag_odd;
  logic [1:0] tag_final;

  always_ff @(posedge clk) begin
    read_data <= ram_rdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[0], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_nibble <= {tag_nibble[0], read_nibble};
    tag_first <= {tag_first[0], copy == 2'd0};
    tag_last_copy <= {tag_last_copy[0], copy_final};
    tag_odd <= {tag_odd[0], bit_odd};
    tag_final <= {tag_final[0], step == step_final};
  end

  // Copy combining
  logic signed [5:0] accumulate;
  logic signed [5:0] total;
  logic signed [3:0] copy_value;
  logic [3:0]        combined;
  logic [3:0]        soft0_held;
  logic              push;

  assign copy_value = tag_nibble[1] ? read_data[7:4] : read_data[3:0];
  assign total = (tag_first[1] ? 6'sd0 : accumulate) + 6'(copy_value);
  assign combined = (total > 6'sd7) ? 4'd7 : ((total < -6'sd7) ? 4'b1001 : total[3:0]);
  assign push = tag_valid[1] && tag_last_copy[1] && tag_odd[1];

  always_ff @(posedge clk) begin
    if (tag_valid[1]) begin
      accumulate <= total;
    end
    if (tag_valid[1] && tag_last_copy[1] && !tag_odd[1]) begin
      soft0_held <= combined;
    end
  end

  // Output buffer of two steps
  logic [1:0][8:0] fifo;
  logic            fifo_pop;

  assign fifo_pop = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      fifo[0] <= fifo[1];
    end
    if (push) begin
      fifo[1'(fifo_count - {1'b0, fifo_pop})] <= {tag_final[1], combined, soft0_held};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_count <= '0;
      in_flight <= '0;
    end else begin
      fifo_count <= fifo_count + {1'b0, push} - {1'b0, fifo_pop};
      in_flight <= in_flight + {1'b0, read_issue && !step_open} - {1'b0, push};
    end
  end

  assign out_valid = fifo_count != 2'd0;
  assign out_soft0 = fifo[0][3:0];
  assign out_soft1 = fifo[0][7:4];
  assign out_last = fifo[0][8];
  assign out_desc = head;

  // The head leaves after its last step is taken, or at once when its frame is stale
  assign queue_pop = (fifo_pop && out_last) || (!read_active && (queue_count != 2'd0) && !head_live);

  // Two complete symbols at most wait, and the tone writer never meets the symbol being read
  assert property (@(posedge clk) disable iff (rst) write_push |-> (queue_count != 2'd2) || queue_pop);
  assert property (@(posedge clk) disable iff (rst)
                   write_enable && read_active |-> write_address[9:7] != {head.slot, head.bank});
  assert property (@(posedge clk) disable iff (rst) in_valid && in_last |-> tone_now == 7'd95);

  // Copies follow selected reads
  ram_data_read : assert property (@(posedge clk) disable iff (rst)
    tag_valid[1] |-> $past(ram_select && !write_enable, 2));

endmodule
