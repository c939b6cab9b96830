// Short training field detector of one slot. Samples scaled to 8 bits in 6 dB gain steps pass through an 80-sample
// line, from which we keep exact 64-sample window sums of the correlation with the samples 16 earlier (C) and of the
// power now and 16 samples ago (P, P16), and the STF counts as seen once |C| * 128 >= threshold * max(P, P16) holds
// on full windows for 32 samples in a row. In LOCK the ratio must go on passing until a 16-sample correlation turns
// against C for 12 to 20 samples, the negated end of the STF, from which found is timed; anything else relaunches
// the search. Two multipliers and one CORDIC share the 24 cycles of a sample, and C summed on from the lock gives
// the frequency estimate.
module crx_stf_detect (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        arm,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic [7:0]  threshold,
  output logic        found,
  output logic [15:0] freq,
  output logic [7:0]  ltf_offset
);

  typedef enum logic [2:0] {
    IDLE,
    SEARCH,
    LOCK,
    DOWN,
    WAIT,
    DONE
  } state_t;

  localparam logic [3:0] GAIN_START   = 4'd4;
  localparam logic [5:0] RUN_LENGTH   = 6'd32;
  localparam logic [4:0] LAST_STEP    = 5'd24;
  localparam logic [9:0] LOCK_TIMEOUT = 10'd767;
  localparam logic [6:0] LINE_FULL    = 7'd81;

  // Decisions in LOCK without a ratio pass before the search is relaunched
  localparam logic [4:0] LAPSE_LIMIT = 5'd16;

  // Negative runs: up to 3 decisions are noise, and the negated half gives 16 (frame samples 576 to 591, while the
  // negated peak of sample 576 is in the short window)
  localparam logic [5:0] RUN_NOISE    = 6'd3;
  localparam logic [5:0] RUN_SHORTEST = 6'd12;
  localparam logic [5:0] RUN_LONGEST  = 6'd20;

  // Decisions from the end of the run to the LTF start, plus half the run
  localparam logic [9:0] LTF_DISTANCE = 10'd56;

  // The whole detector sleeps while it is not armed
  logic detect_clk;
  logic arm_seen;

  crx_clock_gate u_detect_gate (
    .clk         (clk),
    .enable      (arm | arm_seen | rst),
    .test_enable (scan_en),
    .gclk        (detect_clk)
  );

  state_t     state;
  logic [4:0] step;
  logic       held_valid;
  logic       start;
  logic       active;
  logic       decide;
  logic       arm_rise;
  logic [3:0] gain;
  logic       gain_up;
  logic       gain_down;
  logic       restart;

  assign arm_rise = arm & ~arm_seen;
  assign active   = state == SEARCH || state == LOCK || state == DOWN || state == WAIT;
  assign start    = active && held_valid && step == 5'd0;
  assign decide   = step == LAST_STEP;
  assign restart  = arm_rise || gain_up || gain_down;

  // Gain stage, symmetric saturation to 8 bits
  function automatic logic [7:0] scale(input logic [15:0] value, input logic [3:0] shift);
    logic signed [15:0] shifted;
    shifted = $signed(value) >>> shift;
    if (shifted > 16'sd127)
      return 8'sd127;
    else if (shifted < -16'sd127)
      return -8'sd127;
    else
      return shifted[7:0];
  endfunction

  // Input hold register, so that a sample may arrive while the one before it is processed
  logic       held_clk;
  logic [7:0] held_i;
  logic [7:0] held_q;

  crx_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (arm & in_valid),
    .test_enable (scan_en),
    .gclk        (held_clk)
  );

  // The gain register takes the start gain only at the arming edge, so the sample of the arming cycle takes it
  // here. The register loads only while arm is high, and the arming cycle is then the one with arm_seen low.
  logic [3:0] held_gain;

  assign held_gain = arm_seen ? gain : GAIN_START;

  always_ff @(posedge held_clk) begin
    held_i <= scale(in_i, held_gain);
    held_q <= scale(in_q, held_gain);
  end

  // Newest sample and the 80 before it, shifted as each sample starts
  logic              line_clk;
  logic [7:0]        current_i;
  logic [7:0]        current_q;
  logic [79:0][15:0] line;

  crx_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (line_clk)
  );

  always_ff @(posedge line_clk) begin
    current_i <= held_i;
    current_q <= held_q;
    line      <= {line[78:0], current_i, current_q};
  end

  // Window fill: samples taken since arming or the last gain step. A tap reads as zero until its sample came after
  // that point, so each term leaves the windows exactly as it entered them. A sample already held at a gain step was
  // scaled with the old gain and stays out (stale).
  logic [6:0] fill;
  logic       stale;
  logic       full;

  assign full = fill == LINE_FULL;

  always_ff @(posedge detect_clk) begin
    if (rst) begin
      fill  <= '0;
      stale <= 1'b0;
    end else if (restart) begin
      fill  <= '0;
      stale <= !arm_rise && (held_valid || in_valid);
    end else if (start) begin
      stale <= 1'b0;
      if (!stale && !full)
        fill <= fill + 7'd1;
    end
  end

  // Taps 0, 16, 32, 64 and 80 samples back
  logic [7:0] tap0_i;
  logic [7:0] tap0_q;
  logic [7:0] tap16_i;
  logic [7:0] tap16_q;
  logic [7:0] tap32_i;
  logic [7:0] tap32_q;
  logic [7:0] tap64_i;
  logic [7:0] tap64_q;
  logic [7:0] tap80_i;
  logic [7:0] tap80_q;

  assign tap0_i  = fill != 7'd0 ? current_i : 8'd0;
  assign tap0_q  = fill != 7'd0 ? current_q : 8'd0;
  assign tap16_i = fill > 7'd16 ? line[15][15:8] : 8'd0;
  assign tap16_q = fill > 7'd16 ? line[15][7:0] : 8'd0;
  assign tap32_i = fill > 7'd32 ? line[31][15:8] : 8'd0;
  assign tap32_q = fill > 7'd32 ? line[31][7:0] : 8'd0;
  assign tap64_i = fill > 7'd64 ? line[63][15:8] : 8'd0;
  assign tap64_q = fill > 7'd64 ? line[63][7:0] : 8'd0;
  assign tap80_i = full ? line[79][15:8] : 8'd0;
  assign tap80_q = full ? line[79][7:0] : 8'd0;

  // Datapath registers
  logic signed [21:0] correlation_i;
  logic signed [21:0] correlation_q;
  logic signed [19:0] short_i;
  logic signed [19:0] short_q;
  logic        [20:0] power;
  logic        [20:0] power_early;
  logic signed [25:0] total_i;
  logic signed [25:0] total_q;
  logic        [20:0] energy;
  logic signed [26:0] work;
  logic signed [25:0] product;
  logic signed [15:0] square;
  logic signed [17:0] cordic_x;
  logic signed [17:0] cordic_y;
  logic        [15:0] cordic_z;
  logic               cordic_normalized;
  logic               negative;

  // The larger of the power now and 16 samples ago, registered once both sums are complete
  logic [20:0] power_max;

  always_ff @(posedge detect_clk) begin
    if (step == 5'd18)
      power_max <= power > power_early ? power : power_early;
  end

  // C scaled to the multiplier's narrow port for the projection
  function automatic logic [9:0] narrow(input logic signed [21:0] value);
    logic signed [13:0] shifted;
    shifted = 14'(value >>> 8);
    if (shifted > 14'sd511)
      return 10'sd511;
    else if (shifted < -14'sd511)
      return -10'sd511;
    else
      return shifted[9:0];
  endfunction

  // Main multiplier operands by step
  logic [9:0]  operand_a;
  logic [15:0] operand_b;
  logic [7:0]  tap16_q_negated;

  assign tap16_q_negated = 8'd0 - tap16_q;

  always_comb begin
    case (step)
      5'd1: begin
        operand_a = {{2{tap0_i[7]}}, tap0_i};
        operand_b = {{8{tap16_i[7]}}, tap16_i};
      end
      5'd2: begin
        operand_a = {{2{tap0_q[7]}}, tap0_q};
        operand_b = {{8{tap16_q[7]}}, tap16_q};
      end
      5'd3: begin
        operand_a = {{2{tap0_q[7]}}, tap0_q};
        operand_b = {{8{tap16_i[7]}}, tap16_i};
      end
      5'd4: begin
        operand_a = {{2{tap0_i[7]}}, tap0_i};
        operand_b = {{8{tap16_q_negated[7]}}, tap16_q_negated};
      end
      5'd10: begin
        operand_a = narrow(correlation_i);
        operand_b = 16'(short_i >>> 4);
      end
      5'd11: begin
        operand_a = narrow(correlation_q);
        operand_b = 16'(short_q >>> 4);
      end
      5'd21: begin
        // 128 / K = 77.73 = 311 / 4 for the ratio test; 5 / (9 * 16) = 284 / 2^13 for the NCO step
        operand_a = state == WAIT ? 10'sd284 : 10'sd311;
        operand_b = state == WAIT ? cordic_z : cordic_x[17:2];
      end
      5'd22: begin
        operand_a = {2'b00, threshold};
        operand_b = {1'b0, power_max[20:6]};
      end
      default: begin
        operand_a = '0;
        operand_b = '0;
      end
    endcase
  end

  always_ff @(posedge detect_clk) begin
    product <= 26'($signed(operand_a) * $signed(operand_b));
  end

  // Second multiplier, 8 by 8 bits: the terms leaving the windows, then the squares
  logic [7:0] factor_a;
  logic [7:0] factor_b;
  logic [7:0] tap32_q_negated;
  logic [7:0] tap80_q_negated;

  assign tap32_q_negated = 8'd0 - tap32_q;
  assign tap80_q_negated = 8'd0 - tap80_q;

  always_comb begin
    case (step)
      5'd1:    {factor_a, factor_b} = {tap64_i, tap80_i};
      5'd2:    {factor_a, factor_b} = {tap64_q, tap80_q};
      5'd3:    {factor_a, factor_b} = {tap64_q, tap80_i};
      5'd4:    {factor_a, factor_b} = {tap64_i, tap80_q_negated};
      5'd5:    {factor_a, factor_b} = {tap16_i, tap32_i};
      5'd6:    {factor_a, factor_b} = {tap16_q, tap32_q};
      5'd7:    {factor_a, factor_b} = {tap16_q, tap32_i};
      5'd8:    {factor_a, factor_b} = {tap16_i, tap32_q_negated};
      5'd9:    {factor_a, factor_b} = {tap0_i, tap0_i};
      5'd10:   {factor_a, factor_b} = {tap0_q, tap0_q};
      5'd11:   {factor_a, factor_b} = {tap64_i, tap64_i};
      5'd12:   {factor_a, factor_b} = {tap64_q, tap64_q};
      5'd13:   {factor_a, factor_b} = {tap16_i, tap16_i};
      5'd14:   {factor_a, factor_b} = {tap16_q, tap16_q};
      5'd15:   {factor_a, factor_b} = {tap80_i, tap80_i};
      5'd16:   {factor_a, factor_b} = {tap80_q, tap80_q};
      default: {factor_a, factor_b} = '0;
    endcase
  end

  always_ff @(posedge detect_clk) begin
    square <= $signed(factor_a) * $signed(factor_b);
  end

  // Gain steps of 6 dB keep the mean power between 256 and 1536 while searching
  logic [2:0] holdoff;

  assign gain_up   = state == SEARCH && decide && holdoff == 3'd0 && energy >= 21'd98304 && gain != 4'd8;
  assign gain_down = state == SEARCH && decide && holdoff == 3'd0 && energy < 21'd16384 && gain != 4'd0;

  always_ff @(posedge detect_clk) begin
    if (rst || arm_rise) begin
      gain    <= GAIN_START;
      holdoff <= '0;
    end else if (gain_up) begin
      gain    <= gain + 4'd1;
      holdoff <= 3'd7;
    end else if (gain_down) begin
      gain    <= gain - 4'd1;
      holdoff <= 3'd7;
    end else if (state == SEARCH && decide && holdoff != 3'd0) begin
      holdoff <= holdoff - 3'd1;
    end
  end

  // The gain loop's power is a 64-sample exponential average, scaled with each step so that it follows at once
  always_ff @(posedge detect_clk) begin
    if (rst || arm_rise)
      energy <= '0;
    else if (step == 5'd10)
      energy <= energy + 21'(square) - (energy >> 6);
    else if (step == 5'd11)
      energy <= energy + 21'(square);
    else if (gain_up)
      energy <= energy >> 2;
    else if (gain_down)
      energy <= energy << 2;
  end

  // Window sums: C and the 16-sample S take the newest term from the main multiplier, and C, S, P and P16 drop the
  // term leaving them from the second one
  always_ff @(posedge detect_clk) begin
    if (rst || restart) begin
      correlation_i <= '0;
      correlation_q <= '0;
      short_i       <= '0;
      short_q       <= '0;
      power         <= '0;
      power_early   <= '0;
    end else begin
      case (step)
        5'd2, 5'd3: begin
          correlation_i <= correlation_i + 22'(product) - 22'(square);
          short_i       <= short_i + 20'(product);
        end
        5'd4, 5'd5: begin
          correlation_q <= correlation_q + 22'(product) - 22'(square);
          short_q       <= short_q + 20'(product);
        end
        5'd6, 5'd7:   short_i     <= short_i - 20'(square);
        5'd8, 5'd9:   short_q     <= short_q - 20'(square);
        5'd10, 5'd11: power       <= power + 21'(square);
        5'd12, 5'd13: power       <= power - 21'(square);
        5'd14, 5'd15: power_early <= power_early + 21'(square);
        5'd16, 5'd17: power_early <= power_early - 21'(square);
        default: ;
      endcase
    end
  end

  // C summed on from the lock for the frequency estimate, and normalized while waiting for the LTF
  logic lock_entry;
  logic total_normalized;

  assign total_normalized = (total_i[25] != total_i[24]) || (total_q[25] != total_q[24]);

  always_ff @(posedge detect_clk) begin
    if (lock_entry) begin
      total_i <= 26'(correlation_i);
      total_q <= 26'(correlation_q);
    end else if (state == LOCK && (step == 5'd2 || step == 5'd3)) begin
      total_i <= total_i + 26'(product);
    end else if (state == LOCK && (step == 5'd4 || step == 5'd5)) begin
      total_q <= total_q + 26'(product);
    end else if (state == WAIT && !total_normalized) begin
      total_i <= total_i <<< 1;
      total_q <= total_q <<< 1;
    end
  end

  // Projection of S on C, then the ratio test or the NCO step
  always_ff @(posedge detect_clk) begin
    case (step)
      5'd11: work <= 27'(product);
      5'd12: work <= work + 27'(product);
      5'd22: begin
        if (state == SEARCH || state == LOCK || state == WAIT)
          work <= 27'(product);
      end
      5'd23: begin
        if (state == SEARCH || state == LOCK)
          work <= work - 27'(product);
      end
      default: ;
    endcase
  end

  // A decision is negative when the projection falls below an eighth of the largest one since the lock, negated.
  // The sign change gives a quarter to a half of it, where the LTF's stretches stay nearer zero.
  logic        [25:0] reference;
  logic signed [26:0] margin;

  assign margin = work + 27'(reference >> 3);

  always_ff @(posedge detect_clk) begin
    if (arm_rise)
      reference <= '0;
    else if (step == 5'd13 && state == SEARCH && !work[26])
      reference <= work[25:0];
    else if (step == 5'd13 && state == LOCK && !work[26] && work[25:0] > reference)
      reference <= work[25:0];
  end

  always_ff @(posedge detect_clk) begin
    if (step == 5'd13)
      negative <= margin[26];
  end

  // CORDIC vectoring: magnitude times 1.6468 in x, angle in z (2^-16 cycle)
  logic [3:0]         iteration;
  logic signed [17:0] shifted_x;
  logic signed [17:0] shifted_y;
  logic        [15:0] arctangent;
  logic signed [15:0] source_i;
  logic signed [15:0] source_q;

  assign iteration = 4'(step - 5'd9);
  assign shifted_x = cordic_x >>> iteration;
  assign shifted_y = cordic_y >>> iteration;
  assign source_i  = state == WAIT ? total_i[25:10] : correlation_i[21:6];
  assign source_q  = state == WAIT ? total_q[25:10] : correlation_q[21:6];

  always_comb begin
    case (iteration)
      4'd0:    arctangent = 16'd8192;
      4'd1:    arctangent = 16'd4836;
      4'd2:    arctangent = 16'd2555;
      4'd3:    arctangent = 16'd1297;
      4'd4:    arctangent = 16'd651;
      4'd5:    arctangent = 16'd326;
      4'd6:    arctangent = 16'd163;
      4'd7:    arctangent = 16'd81;
      4'd8:    arctangent = 16'd41;
      4'd9:    arctangent = 16'd20;
      4'd10:   arctangent = 16'd10;
      default: arctangent = 16'd5;
    endcase
  end

  always_ff @(posedge detect_clk) begin
    if (step == 5'd8) begin
      cordic_normalized <= total_normalized;
      if (source_i < 0) begin
        cordic_x <= -18'(source_i);
        cordic_y <= -18'(source_q);
        cordic_z <= 16'h8000;
      end else begin
        cordic_x <= 18'(source_i);
        cordic_y <= 18'(source_q);
        cordic_z <= 16'h0000;
      end
    end else if (step >= 5'd9 && step <= 5'd20) begin
      if (cordic_y < 0) begin
        cordic_x <= cordic_x - shifted_y;
        cordic_y <= cordic_y + shifted_x;
        cordic_z <= cordic_z - arctangent;
      end else begin
        cordic_x <= cordic_x + shifted_y;
        cordic_y <= cordic_y - shifted_x;
        cordic_z <= cordic_z + arctangent;
      end
    end
  end

  // Sequence
  always_ff @(posedge detect_clk) begin
    if (rst)
      arm_seen <= 1'b0;
    else
      arm_seen <= arm;
  end

  always_ff @(posedge detect_clk) begin
    if (rst)
      held_valid <= 1'b0;
    else if (arm_rise)
      held_valid <= in_valid;
    else
      held_valid <= in_valid | (held_valid & ~start);
  end

  always_ff @(posedge detect_clk) begin
    if (rst || arm_rise)
      step <= '0;
    else if (start)
      step <= 5'd1;
    else if (decide)
      step <= '0;
    else if (step != 5'd0)
      step <= step + 5'd1;
  end

  // Decisions, once a sample
  logic [5:0] run;
  logic [1:0] received;
  logic [9:0] count;
  logic [5:0] span;
  logic [5:0] distance;
  logic [4:0] lapse;
  logic       pass;

  assign pass       = full && !work[26] && power_max >= 21'd4096;
  assign ltf_offset = {6'd0, received};
  assign distance   = span + 6'd1;
  assign lock_entry = decide && state == SEARCH && pass && run == RUN_LENGTH - 6'd1;

  always_ff @(posedge detect_clk) begin
    if (rst) begin
      state    <= IDLE;
      run      <= '0;
      count    <= '0;
      span     <= '0;
      lapse    <= '0;
      found    <= 1'b0;
      freq     <= '0;
      received <= '0;
    end else if (arm_rise) begin
      state <= SEARCH;
      run   <= '0;
      found <= 1'b0;
      freq  <= '0;
    end else begin
      found <= 1'b0;
      if (decide) begin
        case (state)
          SEARCH: begin
            run <= pass ? run + 6'd1 : 6'd0;
            if (lock_entry) begin
              state <= LOCK;
              count <= '0;
              lapse <= '0;
            end
          end
          // The STF's periodicity must last until the run starts
          LOCK: begin
            count <= count + 10'd1;
            lapse <= pass ? 5'd0 : lapse + 5'd1;
            if (negative) begin
              state <= DOWN;
              span  <= '0;
            end else if (count == LOCK_TIMEOUT || (!pass && lapse == LAPSE_LIMIT - 5'd1)) begin
              state <= SEARCH;
              run   <= '0;
            end
          end
          DOWN: begin
            span <= distance;
            if (negative && distance == RUN_LONGEST) begin
              state <= SEARCH;
              run   <= '0;
            end else if (!negative && distance <= RUN_NOISE) begin
              state <= LOCK;
            end else if (!negative && distance < RUN_SHORTEST) begin
              state <= SEARCH;
              run   <= '0;
            end else if (!negative) begin
              state <= WAIT;
              count <= LTF_DISTANCE - 10'(distance >> 1);
            end
          end
          WAIT: begin
            if (cordic_normalized)
              freq <= 16'(-((work + 27'sd4096) >>> 13));
            count <= count - 10'd1;
            if (count == 10'd1) begin
              state    <= DONE;
              found    <= 1'b1;
              received <= (held_valid || in_valid) ? 2'd2 : 2'd1;
            end
          end
          default: ;
        endcase
      end
    end
  end

  // At most one sample may wait while another is processed. The arming edge reloads held_valid from in_valid and
  // drops a sample left from before the detector slept, so the arming cycle is exempt.
  assert property (@(posedge clk) disable iff (rst) !(arm && !arm_rise && in_valid && held_valid && !start));

endmodule
