// Channel estimation and equalization of the FFT's tones, one tone every two cycles.
// The two long training symbols of a slot give H[k] = (Y1 + Y2) / 2 * L[k], scaled by the inverse of the
// slot's mean LTF1 power and kept per tone in u_chest_ram. A header or payload symbol is first read for its
// eight pilots, turned back by the phase slope carried from the slot's previous symbol, and a serial CORDIC
// takes the common phase from their sum and the change of slope from their neighbour products. Then its 96
// data tones are read in ascending order, multiplied by conj(H), turned back by the common phase plus the
// slope times the tone, and saturated to 8 bits.
module crx_equalizer
  import crx_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  // Test enable of the SRAM clock gates, low where a unit bench leaves it open
  input  logic            scan_en = 1'b0,

  // Finished FFT symbol, read by tone
  input  logic            sym_valid,
  input  desc_t           in_desc,
  output logic            tone_read,
  output logic [6:0]      tone_index,
  output logic            sym_done,
  input  logic            in_valid,
  input  logic [15:0]     in_i,
  input  logic [15:0]     in_q,

  input  logic [3:0][1:0] slot_frame_id,

  // Data tones, d = 0..95
  output logic            out_valid,
  output logic [7:0]      out_i,
  output logic [7:0]      out_q,
  output desc_t           out_desc,
  output logic            out_last
);

  localparam int DEPTH = 16;

  localparam logic [1:0] MODE_LTF1  = 2'd0;
  localparam logic [1:0] MODE_LTF2  = 2'd1;
  localparam logic [1:0] MODE_PILOT = 2'd2;
  localparam logic [1:0] MODE_DATA  = 2'd3;

  // LTF sign per FFT bin (1 = -1), bins 1..52 and 76..127
  localparam logic [127:0] LTF_NEGATIVE = 128'h24C2D3E7CC67900000097E074AA08594;

  // Product of Y and conj(H) for a clean unit symbol is 1811 after the 7-bit shift
  localparam int PRODUCT_SHIFT = 7;

  // Pilot positions of set s = 0..12, ascending
  function automatic logic [6:0] pilot_tone(input logic [3:0] set, input logic [2:0] p);
    logic [7:0][6:0] row;
    case (set)
      4'd0:    row = '{-7'sd38, -7'sd26, -7'sd14, -7'sd2, 7'sd10, 7'sd22, 7'sd34, 7'sd46};
      4'd1:    row = '{-7'sd46, -7'sd34, -7'sd22, -7'sd10, 7'sd2, 7'sd14, 7'sd26, 7'sd38};
      4'd2:    row = '{-7'sd42, -7'sd30, -7'sd18, -7'sd6, 7'sd6, 7'sd18, 7'sd30, 7'sd42};
      4'd3:    row = '{-7'sd50, -7'sd38, -7'sd26, -7'sd14, -7'sd2, 7'sd10, 7'sd22, 7'sd50};
      4'd4:    row = '{-7'sd46, -7'sd34, -7'sd22, -7'sd10, 7'sd2, 7'sd14, 7'sd34, 7'sd46};
      4'd5:    row = '{-7'sd42, -7'sd30, -7'sd18, -7'sd6, 7'sd6, 7'sd18, 7'sd26, 7'sd38};
      4'd6:    row = '{-7'sd50, -7'sd38, -7'sd26, -7'sd14, -7'sd2, 7'sd30, 7'sd42, 7'sd50};
      4'd7:    row = '{-7'sd46, -7'sd34, -7'sd22, -7'sd10, 7'sd10, 7'sd22, 7'sd34, 7'sd46};
      4'd8:    row = '{-7'sd42, -7'sd30, -7'sd18, -7'sd6, 7'sd2, 7'sd14, 7'sd26, 7'sd38};
      4'd9:    row = '{-7'sd50, -7'sd38, -7'sd26, 7'sd6, 7'sd18, 7'sd30, 7'sd42, 7'sd50};
      4'd10:   row = '{-7'sd46, -7'sd34, -7'sd14, -7'sd2, 7'sd10, 7'sd22, 7'sd34, 7'sd46};
      4'd11:   row = '{-7'sd42, -7'sd30, -7'sd22, -7'sd10, 7'sd2, 7'sd14, 7'sd26, 7'sd38};
      default: row = '{-7'sd50, -7'sd18, -7'sd6, 7'sd6, 7'sd18, 7'sd30, 7'sd42, 7'sd50};
    endcase
    return row[3'd7 - p];
  endfunction

  // Slope factor of a set, 2048 * 56 / span, and centre factor, 2048 * 7 * mean / span
  function automatic logic [11:0] slope_factor(input logic [3:0] set);
    logic [11:0] value;
    case (set)
      4'd0, 4'd1, 4'd2:          value = 12'd1365;
      4'd3, 4'd6, 4'd9, 4'd12:   value = 12'd1147;
      4'd4, 4'd7, 4'd10:         value = 12'd1247;
      default:                   value = 12'd1434;
    endcase
    return value;
  endfunction

  function automatic logic [11:0] centre_factor(input logic [3:0] set);
    logic [11:0] value;
    case (set)
      4'd0:    value = 12'sd683;
      4'd1:    value = -12'sd683;
      4'd2:    value = 12'sd0;
      4'd3:    value = -12'sd860;
      4'd4:    value = -12'sd312;
      4'd5:    value = -12'sd179;
      4'd6:    value = -12'sd143;
      4'd7:    value = 12'sd0;
      4'd8:    value = -12'sd358;
      4'd9:    value = 12'sd573;
      4'd10:   value = 12'sd312;
      4'd11:   value = -12'sd538;
      default: value = 12'sd1290;
    endcase
    return value;
  endfunction

  // Channel gain per mantissa of the LTF1 power: round(367.875 / (1 + (m + 0.5) / 16))
  function automatic logic [11:0] gain_mantissa(input logic [3:0] m);
    logic [11:0] value;
    case (m)
      4'd0:    value = 12'd357;
      4'd1:    value = 12'd336;
      4'd2:    value = 12'd318;
      4'd3:    value = 12'd302;
      4'd4:    value = 12'd287;
      4'd5:    value = 12'd274;
      4'd6:    value = 12'd262;
      4'd7:    value = 12'd250;
      4'd8:    value = 12'd240;
      4'd9:    value = 12'd231;
      4'd10:   value = 12'd222;
      4'd11:   value = 12'd214;
      4'd12:   value = 12'd207;
      4'd13:   value = 12'd200;
      4'd14:   value = 12'd193;
      default: value = 12'd187;
    endcase
    return value;
  endfunction

  // Quarter-wave cosine, round(2047 cos(2 pi j / 256)), j = 0..64
  function automatic logic [10:0] quarter_cosine(input logic [6:0] j);
    logic [10:0] value;
    case (j)
      7'd0:    value = 11'd2047;
      7'd1:    value = 11'd2046;
      7'd2:    value = 11'd2045;
      7'd3:    value = 11'd2041;
      7'd4:    value = 11'd2037;
      7'd5:    value = 11'd2032;
      7'd6:    value = 11'd2025;
      7'd7:    value = 11'd2017;
      7'd8:    value = 11'd2008;
      7'd9:    value = 11'd1997;
      7'd10:   value = 11'd1986;
      7'd11:   value = 11'd1973;
      7'd12:   value = 11'd1959;
      7'd13:   value = 11'd1944;
      7'd14:   value = 11'd1927;
      7'd15:   value = 11'd1910;
      7'd16:   value = 11'd1891;
      7'd17:   value = 11'd1871;
      7'd18:   value = 11'd1850;
      7'd19:   value = 11'd1828;
      7'd20:   value = 11'd1805;
      7'd21:   value = 11'd1781;
      7'd22:   value = 11'd1756;
      7'd23:   value = 11'd1729;
      7'd24:   value = 11'd1702;
      7'd25:   value = 11'd1674;
      7'd26:   value = 11'd1644;
      7'd27:   value = 11'd1614;
      7'd28:   value = 11'd1582;
      7'd29:   value = 11'd1550;
      7'd30:   value = 11'd1517;
      7'd31:   value = 11'd1483;
      7'd32:   value = 11'd1447;
      7'd33:   value = 11'd1411;
      7'd34:   value = 11'd1375;
      7'd35:   value = 11'd1337;
      7'd36:   value = 11'd1299;
      7'd37:   value = 11'd1259;
      7'd38:   value = 11'd1219;
      7'd39:   value = 11'd1179;
      7'd40:   value = 11'd1137;
      7'd41:   value = 11'd1095;
      7'd42:   value = 11'd1052;
      7'd43:   value = 11'd1009;
      7'd44:   value = 11'd965;
      7'd45:   value = 11'd920;
      7'd46:   value = 11'd875;
      7'd47:   value = 11'd830;
      7'd48:   value = 11'd783;
      7'd49:   value = 11'd737;
      7'd50:   value = 11'd690;
      7'd51:   value = 11'd642;
      7'd52:   value = 11'd594;
      7'd53:   value = 11'd546;
      7'd54:   value = 11'd497;
      7'd55:   value = 11'd449;
      7'd56:   value = 11'd399;
      7'd57:   value = 11'd350;
      7'd58:   value = 11'd300;
      7'd59:   value = 11'd251;
      7'd60:   value = 11'd201;
      7'd61:   value = 11'd151;
      7'd62:   value = 11'd100;
      7'd63:   value = 11'd50;
      default: value = 11'd0;
    endcase
    return value;
  endfunction

  // Cosine (or sine) of the binary angle a = 2 pi a / 256, scaled by 2047
  function automatic logic [11:0] trig(input logic [7:0] a, input logic sine);
    logic [7:0]  shifted;
    logic [6:0]  j;
    logic [10:0] magnitude;
    logic        negative;
    shifted = sine ? a - 8'd64 : a;
    j = shifted[6] ? 7'd64 - {1'b0, shifted[5:0]} : {1'b0, shifted[5:0]};
    negative = shifted[7] ^ shifted[6];
    magnitude = quarter_cosine(j);
    return negative ? -{1'b0, magnitude} : {1'b0, magnitude};
  endfunction

  // CORDIC arctangents, 2^16 per turn
  function automatic logic [15:0] arctangent(input logic [3:0] i);
    logic [15:0] value;
    case (i)
      4'd0:    value = 16'd8192;
      4'd1:    value = 16'd4836;
      4'd2:    value = 16'd2555;
      4'd3:    value = 16'd1297;
      4'd4:    value = 16'd651;
      4'd5:    value = 16'd326;
      4'd6:    value = 16'd163;
      4'd7:    value = 16'd81;
      4'd8:    value = 16'd41;
      4'd9:    value = 16'd20;
      4'd10:   value = 16'd10;
      4'd11:   value = 16'd5;
      4'd12:   value = 16'd3;
      default: value = 16'd1;
    endcase
    return value;
  endfunction

  // Saturation helpers
  function automatic logic [15:0] round_product(input logic signed [32:0] value);
    logic signed [25:0] shifted;
    shifted = 26'((value + 33'sd64) >>> PRODUCT_SHIFT);
    if (shifted > 26'sd32767) begin
      return 16'sd32767;
    end
    if (shifted < -26'sd32767) begin
      return -16'sd32767;
    end
    return shifted[15:0];
  endfunction

  // Shift right by amount - 5 with rounding (amount = 1..21), then saturate to 8 or 16 bits
  function automatic logic [15:0] round_output(input logic signed [28:0] value, input logic [4:0] amount,
                                               input logic narrow);
    logic signed [33:0] shifted;
    logic signed [33:0] rounded_value;
    logic signed [33:0] limit;
    shifted = $signed({value, 5'd0}) >>> (amount - 5'd1);
    rounded_value = (shifted + 34'sd1) >>> 1;
    limit = narrow ? 34'sd127 : 34'sd32767;
    if (rounded_value > limit) begin
      return 16'(limit);
    end
    if (rounded_value < -limit) begin
      return 16'(-limit);
    end
    return rounded_value[15:0];
  endfunction

  function automatic logic [11:0] pair_coefficient(input logic [15:0] value);
    logic signed [12:0] shifted;
    shifted = 13'($signed(value) >>> 3);
    if (shifted > 13'sd2047) begin
      return 12'sd2047;
    end
    if (shifted < -13'sd2047) begin
      return -12'sd2047;
    end
    return shifted[11:0];
  endfunction

  function automatic logic [16:0] cordic_input(input logic signed [35:0] value, input logic [3:0] shift);
    logic signed [35:0] shifted;
    shifted = value >>> shift;
    if (shifted > 36'sd65535) begin
      return 17'sd65535;
    end
    if (shifted < -36'sd65535) begin
      return -17'sd65535;
    end
    return shifted[16:0];
  endfunction

  // Per-slot state: channel gain from LTF1, pilot set, pilot generator and carried phase slope
  logic [3:0][8:0]  slot_gain;
  logic [3:0][4:0]  slot_shift;
  logic [3:0][3:0]  slot_set;
  logic [3:0][8:0]  slot_pilot_state;
  logic [3:0][15:0] slot_slope;

  // Sequencer
  typedef enum logic [3:0] {
    IDLE,
    LTF_ISSUE,
    PILOT_ISSUE,
    PILOT_DRAIN,
    ANGLE_COMMON,
    ANGLE_SLOPE,
    SCALE,
    DATA_ISSUE,
    RELEASE,
    NORMALIZE
  } state_t;

  state_t      state;
  logic [1:0]  mode;
  logic [1:0]  slot;
  desc_t       current_desc;
  logic [6:0]  tone;
  logic [6:0]  write_tone;
  logic [3:0]  pilot_count;
  logic [1:0]  pilot_wait;
  logic [3:0]  set;
  logic [8:0]  pilot_state;
  logic        issue_sign;
  logic        issue_last;
  logic        pipe_busy;
  logic        normalize_wait;

  logic [DEPTH:1]      tag_valid;
  logic [6:1]          tag_sign;
  logic [11:1]         tag_last;
  logic [4:1][6:0]     tag_tone;

  logic [6:0]  next_pilot;
  logic        next_is_skip;
  logic        next_is_pilot;
  logic [6:0]  next_tone;
  logic        pilot_bit;
  logic        stale;

  assign next_pilot = pilot_tone(set, pilot_count[2:0]);
  assign next_is_pilot = (mode == MODE_DATA) && !pilot_count[3] && (tone + 7'd1 == next_pilot);
  assign next_is_skip = (tone + 7'd1 == 7'd0) || next_is_pilot;
  assign next_tone = next_is_skip ? tone + 7'd2 : tone + 7'd1;
  assign pilot_bit = pilot_state[5] ^ pilot_state[0];
  assign stale = in_desc.frame_id != slot_frame_id[in_desc.slot];
  assign pipe_busy = tone_read || (|tag_valid);

  // CORDIC and scaling results
  logic signed [19:0] cordic_x;
  logic signed [19:0] cordic_y;
  logic [15:0]        cordic_angle;
  logic [3:0]         cordic_step;
  logic               cordic_done;
  logic [15:0]        common_angle;
  logic               scale_product;
  logic               scale_phase;

  assign cordic_done = (cordic_step == 4'd14);

  // Accumulators
  logic signed [39:0] power;
  logic [5:0]         normalize_count;
  logic signed [18:0] pilot_sum_re;
  logic signed [18:0] pilot_sum_im;
  logic signed [35:0] pair_sum_re;
  logic signed [35:0] pair_sum_im;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      tone_read <= 1'b0;
      sym_done <= 1'b0;
      normalize_wait <= 1'b0;
      scale_product <= 1'b0;
      slot_gain <= '0;
      slot_shift <= '0;
      slot_set <= '0;
      slot_pilot_state <= '0;
      slot_slope <= '0;
    end else begin
      tone_read <= 1'b0;
      sym_done <= 1'b0;
      scale_product <= 1'b0;
      case (state)
        IDLE: begin
          if (sym_valid && !pipe_busy) begin
            current_desc <= in_desc;
            slot <= in_desc.slot;
            tone <= -7'sd52;
            pilot_count <= 4'd0;
            pilot_wait <= 2'd0;
            if (stale) begin
              sym_done <= 1'b1;
              state <= RELEASE;
            end else if (in_desc.kind == KIND_LTF1) begin
              mode <= MODE_LTF1;
              state <= LTF_ISSUE;
            end else if (in_desc.kind == KIND_LTF2) begin
              mode <= MODE_LTF2;
              state <= LTF_ISSUE;
            end else begin
              mode <= MODE_PILOT;
              state <= PILOT_ISSUE;
              if (in_desc.kind == KIND_PHR && in_desc.first) begin
                set <= 4'd0;
                pilot_state <= 9'h1FF;
              end else begin
                set <= slot_set[in_desc.slot];
                pilot_state <= slot_pilot_state[in_desc.slot];
              end
            end
          end
        end

        LTF_ISSUE: begin
          if (!tone_read) begin
            tone_read <= 1'b1;
            tone_index <= tone;
            issue_sign <= LTF_NEGATIVE[tone];
            issue_last <= 1'b0;
            tone <= next_tone;
            if (tone == 7'sd52) begin
              sym_done <= 1'b1;
              normalize_wait <= (mode == MODE_LTF1);
              state <= RELEASE;
            end
          end
        end

        // Pilots go four cycles apart, so that each one's neighbour product fits between them
        PILOT_ISSUE: begin
          pilot_wait <= pilot_wait + 2'd1;
          if (pilot_wait == 2'd0) begin
            tone_read <= 1'b1;
            tone_index <= next_pilot;
            issue_sign <= pilot_bit;
            issue_last <= 1'b0;
            pilot_state <= {pilot_bit, pilot_state[8:1]};
            pilot_count <= pilot_count + 4'd1;
            if (pilot_count == 4'd7) begin
              state <= PILOT_DRAIN;
            end
          end
        end

        PILOT_DRAIN: begin
          pilot_count <= 4'd0;
          if (!pipe_busy) begin
            slot_set[slot] <= (set == 4'd12) ? 4'd0 : set + 4'd1;
            slot_pilot_state[slot] <= pilot_state;
            state <= ANGLE_COMMON;
          end
        end

        ANGLE_COMMON: begin
          if (cordic_done) begin
            common_angle <= cordic_angle;
            state <= ANGLE_SLOPE;
          end
        end

        ANGLE_SLOPE: begin
          if (cordic_done) begin
            state <= SCALE;
          end
        end

        SCALE: begin
          scale_product <= 1'b1;
          mode <= MODE_DATA;
          state <= DATA_ISSUE;
        end

        DATA_ISSUE: begin
          if (scale_phase) begin
            slot_slope[slot] <= slope_next;
          end
          if (!tone_read) begin
            tone_read <= 1'b1;
            tone_index <= tone;
            issue_sign <= 1'b0;
            issue_last <= (tone == 7'sd52);
            tone <= next_tone;
            if (next_is_pilot) begin
              pilot_count <= pilot_count + 4'd1;
            end
            if (tone == 7'sd52) begin
              sym_done <= 1'b1;
              state <= RELEASE;
            end
          end
        end

        RELEASE: begin
          state <= normalize_wait ? NORMALIZE : IDLE;
        end

        default: begin
          if (!pipe_busy && (power[39] || normalize_count == 6'd39)) begin
            slot_gain[slot] <= 9'(gain_mantissa(power[38:35]));
            if (normalize_count > 6'd27) begin
              slot_shift[slot] <= 5'd1;
            end else if (normalize_count < 6'd8) begin
              slot_shift[slot] <= 5'd20;
            end else begin
              slot_shift[slot] <= 5'(6'd28 - normalize_count);
            end
            normalize_wait <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Tone tags along the pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[DEPTH-1:1], tone_read};
    end
  end

  always_ff @(posedge clk) begin
    tag_sign <= {tag_sign[5:1], issue_sign};
    tag_last <= {tag_last[10:1], issue_last};
    tag_tone <= {tag_tone[3:1], tone_index};
  end

  // Channel estimate memory: reads at issue, LTF1 writes three and LTF2 writes eleven cycles later
  logic        chest_read;
  logic        chest_write;
  logic        chest_cs;
  logic [8:0]  chest_addr;
  logic [31:0] chest_wdata;
  logic [31:0] chest_rdata;
  logic [31:0] chest_data;
  logic [15:0] y_re;
  logic [15:0] y_im;
  logic [15:0] out_re;
  logic [15:0] out_im;

  assign chest_read = tone_read && mode != MODE_LTF1;
  assign chest_write = (mode == MODE_LTF1 && tag_valid[3]) || (mode == MODE_LTF2 && tag_valid[11]);
  assign chest_cs = chest_read || chest_write;
  assign chest_addr = chest_write ? {slot, write_tone} : {slot, tone_index};
  assign chest_wdata = (mode == MODE_LTF1) ? {y_re, y_im} : {out_re, out_im};

  crx_sram_512x32 u_chest_ram (
    .clk   (clk),
    .scan_en (scan_en),
    .cs    (chest_cs),
    .we    (chest_write),
    .addr  (chest_addr),
    .wdata (chest_wdata),
    .rdata (chest_rdata)
  );

  always_ff @(posedge clk) begin
    chest_data <= chest_rdata;
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && !pipe_busy) begin
      write_tone <= -7'sd52;
    end else if (chest_write) begin
      write_tone <= (write_tone == -7'sd1) ? 7'd1 : write_tone + 7'd1;
    end
  end

  // Operands: received tone and estimate (LTF1 squares the tone); later in the pilot pass, a turned
  // pilot and its predecessor, whose product goes through the same multipliers
  logic        pair_load;
  logic [15:0] h_re;
  logic [15:0] h_im;
  logic [31:0] previous_pilot;

  assign pair_load = mode == MODE_PILOT && tag_valid[12];

  always_ff @(posedge clk) begin
    if (tag_valid[2]) begin
      y_re <= in_i;
      y_im <= in_q;
      h_re <= (mode == MODE_LTF1) ? in_i : chest_data[31:16];
      h_im <= (mode == MODE_LTF1) ? in_q : chest_data[15:0];
    end else if (pair_load) begin
      y_re <= out_re;
      y_im <= out_im;
      h_re <= previous_pilot[31:16];
      h_im <= previous_pilot[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      previous_pilot <= '0;
    end else if (pair_load) begin
      previous_pilot <= {out_re, out_im};
    end
  end

  // Y times conj(H): real part first, imaginary part second; LTF2 forms 64 L (Y1 + Y2) instead
  logic               first_second;
  logic               multiply_first;
  logic signed [15:0] ltf_scale;
  logic signed [15:0] mult1_a;
  logic signed [15:0] mult1_b;
  logic signed [15:0] mult2_a;
  logic signed [15:0] mult2_b;
  logic signed [31:0] mult1;
  logic signed [31:0] mult2;
  logic signed [32:0] product;

  assign multiply_first = tag_valid[3] || (mode == MODE_PILOT && tag_valid[13]);
  assign first_second = tag_valid[4] || (mode == MODE_PILOT && tag_valid[14]);
  assign ltf_scale = (first_second ? tag_sign[4] : tag_sign[3]) ? -16'sd64 : 16'sd64;

  always_comb begin
    mult1_a = first_second ? y_im : y_re;
    if (mode == MODE_LTF2) begin
      mult1_b = ltf_scale;
      mult2_a = first_second ? h_im : h_re;
      mult2_b = first_second ? -ltf_scale : ltf_scale;
    end else begin
      mult1_b = h_re;
      mult2_a = first_second ? y_re : y_im;
      mult2_b = h_im;
    end
  end

  always_ff @(posedge clk) begin
    if (multiply_first || first_second) begin
      mult1 <= mult1_a * mult1_b;
      mult2 <= mult2_a * mult2_b;
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[4] || (mode == MODE_PILOT && tag_valid[14])) begin
      product <= 33'(mult1) + 33'(mult2);
    end else if (tag_valid[5] || (mode == MODE_PILOT && tag_valid[15])) begin
      product <= 33'(mult1) - 33'(mult2);
    end
  end

  // Rotation operands: the product scaled to 16 bits, signed by the pilot value
  logic        [15:0] product_re;
  logic signed [15:0] rotate_re;
  logic signed [15:0] rotate_im;
  logic        [15:0] rounded;
  logic               negate;

  assign rounded = round_product(product);
  assign negate = (mode == MODE_PILOT) && tag_sign[6];

  always_ff @(posedge clk) begin
    if (tag_valid[5]) begin
      product_re <= rounded;
    end
    if (tag_valid[6]) begin
      rotate_re <= negate ? -product_re : product_re;
      rotate_im <= negate ? -rounded : rounded;
    end else if (state == SCALE) begin
      rotate_re <= cordic_angle;
      rotate_im <= cordic_angle;
    end
  end

  // Tone phase, 2^16 a turn: offset plus slope times tone, the slope in eighths
  logic signed [15:0] slope;
  logic [15:0]        phase_offset;
  logic [7:0]         phase;
  logic signed [22:0] slope_product;
  logic [15:0]        slope_next;

  assign slope_product = slope * $signed(tag_tone[4]);

  // Rotation coefficients: cos and sin of the tone phase, the LTF gain, or the slope factors
  logic [11:0]        cosine_hold;
  logic [11:0]        trig_value;
  logic signed [11:0] coefficient_c;
  logic signed [11:0] coefficient_s;

  assign trig_value = trig(phase, tag_valid[6]);

  always_ff @(posedge clk) begin
    if (tag_valid[5]) begin
      cosine_hold <= trig_value;
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE && !pipe_busy) begin
      coefficient_c <= (in_desc.kind == KIND_LTF2) ? {3'd0, slot_gain[in_desc.slot]} : 12'd0;
      coefficient_s <= 12'd0;
    end else if (state == SCALE) begin
      coefficient_c <= slope_factor(set);
      coefficient_s <= centre_factor(set);
    end else if ((mode == MODE_DATA || mode == MODE_PILOT) && tag_valid[6]) begin
      coefficient_c <= cosine_hold;
      coefficient_s <= trig_value;
    end
  end

  // Rotation: real part first, imaginary part second
  logic               rotate_second;
  logic signed [15:0] mult3_a;
  logic signed [15:0] mult4_a;
  logic signed [27:0] mult3;
  logic signed [27:0] mult4;
  logic signed [28:0] rotated;

  assign rotate_second = tag_valid[8];
  assign mult3_a = rotate_second ? rotate_im : rotate_re;
  assign mult4_a = rotate_second ? rotate_re : rotate_im;

  always_ff @(posedge clk) begin
    if (tag_valid[7] || tag_valid[8] || scale_product) begin
      mult3 <= mult3_a * coefficient_c;
      mult4 <= mult4_a * coefficient_s;
    end
  end

  always_ff @(posedge clk) begin
    scale_phase <= scale_product;
  end

  always_ff @(posedge clk) begin
    if (tag_valid[8]) begin
      rotated <= 29'(mult3) + 29'(mult4);
    end else if (tag_valid[9]) begin
      rotated <= 29'(mult3) - 29'(mult4);
    end
  end

  // Slope and phase: the pilot pass turns by the carried slope alone; the data pass adds the slope
  // change and the common phase, moved from the pilots' centre to tone 0
  assign slope_next = 16'(slope + 16'(mult3 >>> 11));

  always_ff @(posedge clk) begin
    if (state == IDLE && !pipe_busy) begin
      slope <= (in_desc.kind == KIND_PHR && in_desc.first) ? 16'sd0 : slot_slope[in_desc.slot];
      phase_offset <= 16'd128;
    end else if (scale_phase) begin
      slope <= slope_next;
      phase_offset <= common_angle - 16'(mult4 >>> 11) + 16'd128;
    end
    if (tag_valid[4]) begin
      phase <= 8'((phase_offset + 16'(slope_product >>> 3)) >> 8);
    end
  end

  // Output scaling: 8-bit soft values, the 16-bit turned pilot, or the 16-bit estimate of LTF2
  logic [4:0]  output_shift;
  logic [15:0] scaled;

  always_comb begin
    case (mode)
      MODE_DATA:  output_shift = 5'd21;
      MODE_LTF2:  output_shift = slot_shift[slot];
      default:    output_shift = 5'd16;
    endcase
  end

  assign scaled = round_output(rotated, output_shift, mode == MODE_DATA);

  always_ff @(posedge clk) begin
    if (tag_valid[9]) begin
      out_re <= scaled;
    end
    if (tag_valid[10]) begin
      out_im <= scaled;
    end
  end

  assign out_valid = tag_valid[11] && mode == MODE_DATA;
  assign out_i = out_re[7:0];
  assign out_q = out_im[7:0];
  assign out_last = tag_last[11];
  assign out_desc = current_desc;

  // LTF1 power and its normalization
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      power <= '0;
      normalize_count <= 6'd0;
    end else if (mode == MODE_LTF1 && tag_valid[5]) begin
      power <= power + 40'(product);
    end else if (state == NORMALIZE && !pipe_busy && !power[39] && normalize_count != 6'd39) begin
      power <= power <<< 1;
      normalize_count <= normalize_count + 6'd1;
    end
  end

  // Pilot sums: turned pilots and their neighbour products
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      pilot_sum_re <= '0;
      pilot_sum_im <= '0;
      pair_sum_re <= '0;
      pair_sum_im <= '0;
    end else if (mode == MODE_PILOT) begin
      if (tag_valid[11]) begin
        pilot_sum_re <= pilot_sum_re + 19'($signed(out_re));
        pilot_sum_im <= pilot_sum_im + 19'($signed(out_im));
      end
      if (tag_valid[15]) begin
        pair_sum_re <= pair_sum_re + 36'(product);
      end
      if (tag_valid[16]) begin
        pair_sum_im <= pair_sum_im + 36'(product);
      end
    end
  end

  // Serial CORDIC in vectoring mode: the pilot sum, then the neighbour product sum
  logic               cordic_load;
  logic signed [16:0] cordic_in_x;
  logic signed [16:0] cordic_in_y;

  assign cordic_load = (state == PILOT_DRAIN && !pipe_busy) || (state == ANGLE_COMMON && cordic_done);
  assign cordic_in_x = (state == PILOT_DRAIN) ? cordic_input(36'(pilot_sum_re), 4'd2) : cordic_input(pair_sum_re, 4'd11);
  assign cordic_in_y = (state == PILOT_DRAIN) ? cordic_input(36'(pilot_sum_im), 4'd2) : cordic_input(pair_sum_im, 4'd11);

  always_ff @(posedge clk) begin
    if (rst) begin
      cordic_step <= 4'd14;
    end else if (cordic_load) begin
      cordic_step <= 4'd0;
    end else if (!cordic_done) begin
      cordic_step <= cordic_step + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (cordic_load) begin
      cordic_x <= cordic_in_x[16] ? -20'(cordic_in_x) : 20'(cordic_in_x);
      cordic_y <= cordic_in_x[16] ? -20'(cordic_in_y) : 20'(cordic_in_y);
      cordic_angle <= cordic_in_x[16] ? 16'h8000 : 16'h0000;
    end else if (!cordic_done) begin
      if (!cordic_y[19]) begin
        cordic_x <= cordic_x + (cordic_y >>> cordic_step);
        cordic_y <= cordic_y - (cordic_x >>> cordic_step);
        cordic_angle <= cordic_angle + arctangent(cordic_step);
      end else begin
        cordic_x <= cordic_x - (cordic_y >>> cordic_step);
        cordic_y <= cordic_y + (cordic_x >>> cordic_step);
        cordic_angle <= cordic_angle - arctangent(cordic_step);
      end
    end
  end

  // Protocol checks
  assert property (@(posedge clk) disable iff (rst) tag_valid[2] == in_valid);
  assert property (@(posedge clk) disable iff (rst) !(chest_read && chest_write));
  assert property (@(posedge clk) disable iff (rst) sym_valid && state == IDLE |-> !normalize_wait);

  // Estimate follows its read
  chest_data_read : assert property (@(posedge clk) disable iff (rst)
    tag_valid[2] && mode != MODE_LTF1 |-> $past(chest_cs && !chest_write, 2));

endmodule
