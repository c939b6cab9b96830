// Short training field detector of one slot, using one multiplier and one CORDIC in turn over the 24 cycles
// of each sample. Samples scaled to 8 bits in 6 dB gain steps are correlated with those 16 earlier into a
// 64-sample exponential correlation C and power E, and the STF counts as seen once |C| * 128 >= threshold * E
// holds for 32 samples in a row. The gain then stays, C sums on for the frequency estimate, and the sign change
// of an 8-sample correlation against C marks the negated end of the STF, from which found is timed.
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
  localparam logic [5:0] DOWN_TIMEOUT = 6'd40;

  // The samples from the LTF start back to the middle of the sign change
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
  logic       relaunch;
  logic [3:0] gain;

  assign arm_rise = arm & ~arm_seen;
  assign active   = state == SEARCH || state == LOCK || state == DOWN || state == WAIT;
  assign start    = active && held_valid && step == 5'd0;
  assign decide   = step == LAST_STEP;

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

  // Newest sample and the 16 before it, shifted as each sample starts
  logic              line_clk;
  logic [7:0]        current_i;
  logic [7:0]        current_q;
  logic [15:0][15:0] line;

  crx_clock_gate u_line_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (line_clk)
  );

  always_ff @(posedge line_clk) begin
    current_i <= held_i;
    current_q <= held_q;
    line      <= {line[14:0], current_i, current_q};
  end

  // The line reads as zero until 16 samples have passed since arming
  logic [4:0] fill;
  logic [7:0] delayed_i;
  logic [7:0] delayed_q;
  logic [7:0] negated_q;

  assign delayed_i = fill == 5'd17 ? line[15][15:8] : 8'd0;
  assign delayed_q = fill == 5'd17 ? line[15][7:0] : 8'd0;
  assign negated_q = 8'd0 - delayed_q;

  always_ff @(posedge detect_clk) begin
    if (rst || arm_rise)
      fill <= '0;
    else if (start && fill != 5'd17)
      fill <= fill + 5'd1;
  end

  // Datapath registers
  logic signed [25:0] correlation_i;
  logic signed [25:0] correlation_q;
  logic        [20:0] energy;
  logic signed [18:0] short_i;
  logic signed [18:0] short_q;
  logic signed [26:0] work;
  logic signed [25:0] product;
  logic signed [17:0] cordic_x;
  logic signed [17:0] cordic_y;
  logic        [15:0] cordic_z;
  logic               cordic_normalized;

  // Short correlation scaled to the multiplier's narrow port
  function automatic logic [9:0] narrow(input logic signed [18:0] value);
    logic signed [11:0] shifted;
    shifted = 12'(value >>> 7);
    if (shifted > 12'sd511)
      return 10'sd511;
    else if (shifted < -12'sd511)
      return -10'sd511;
    else
      return shifted[9:0];
  endfunction

  // Multiplier operands by step
  logic [9:0]  operand_a;
  logic [15:0] operand_b;

  always_comb begin
    case (step)
      5'd1: begin
        operand_a = {{2{current_i[7]}}, current_i};
        operand_b = {{8{delayed_i[7]}}, delayed_i};
      end
      5'd2: begin
        operand_a = {{2{current_q[7]}}, current_q};
        operand_b = {{8{delayed_q[7]}}, delayed_q};
      end
      5'd3: begin
        operand_a = {{2{current_q[7]}}, current_q};
        operand_b = {{8{delayed_i[7]}}, delayed_i};
      end
      5'd4: begin
        operand_a = {{2{current_i[7]}}, current_i};
        operand_b = {{8{negated_q[7]}}, negated_q};
      end
      5'd5: begin
        operand_a = {{2{current_i[7]}}, current_i};
        operand_b = {{8{current_i[7]}}, current_i};
      end
      5'd6: begin
        operand_a = {{2{current_q[7]}}, current_q};
        operand_b = {{8{current_q[7]}}, current_q};
      end
      5'd7: begin
        operand_a = narrow(short_i);
        operand_b = correlation_i[25:10];
      end
      5'd8: begin
        operand_a = narrow(short_q);
        operand_b = correlation_q[25:10];
      end
      5'd21: begin
        // 128 / K = 77.73 = 311 / 4 for the ratio test; 5 / (9 * 16) = 284 / 2^13 for the NCO step
        operand_a = state == WAIT ? 10'sd284 : 10'sd311;
        operand_b = state == WAIT ? cordic_z : cordic_x[17:2];
      end
      5'd22: begin
        operand_a = {2'b00, threshold};
        operand_b = {1'b0, energy[20:6]};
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

  // Gain steps of 6 dB keep the mean power between 256 and 1536 while searching
  logic [2:0] holdoff;
  logic       gain_up;
  logic       gain_down;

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

  // Correlations with the sample 16 earlier, fed one product a step. C is a 64-sample exponential window
  // while searching and sums without loss from the lock on; S is an 8-sample exponential window.
  logic               sum_step;
  logic               first_part;
  logic               total_normalized;
  logic signed [25:0] correlation_leak;
  logic signed [18:0] short_leak;
  logic        [20:0] energy_leak;

  assign sum_step         = step >= 5'd2 && step <= 5'd5;
  assign first_part       = !step[0];
  assign total_normalized = (correlation_i[25] != correlation_i[24]) || (correlation_q[25] != correlation_q[24]);
  assign correlation_leak        = first_part && state == SEARCH ? (step[2] ? correlation_q : correlation_i) >>> 6 : 26'sd0;
  assign short_leak       = first_part ? (step[2] ? short_q : short_i) >>> 3 : 19'sd0;
  assign energy_leak      = step == 5'd6 ? energy >> 6 : 21'd0;

  always_ff @(posedge detect_clk) begin
    if (arm_rise || relaunch) begin
      correlation_i <= '0;
      correlation_q <= '0;
    end else if (sum_step && (state == SEARCH || state == LOCK)) begin
      if (step[2])
        correlation_q <= correlation_q + 26'(product) - correlation_leak;
      else
        correlation_i <= correlation_i + 26'(product) - correlation_leak;
    end else if (gain_up) begin
      correlation_i <= correlation_i >>> 2;
      correlation_q <= correlation_q >>> 2;
    end else if (gain_down) begin
      correlation_i <= correlation_i <<< 2;
      correlation_q <= correlation_q <<< 2;
    end else if (state == WAIT && !total_normalized) begin
      correlation_i <= correlation_i <<< 1;
      correlation_q <= correlation_q <<< 1;
    end
  end

  always_ff @(posedge detect_clk) begin
    if (arm_rise || relaunch) begin
      short_i <= '0;
      short_q <= '0;
    end else if (sum_step) begin
      if (step[2])
        short_q <= short_q + 19'(product) - short_leak;
      else
        short_i <= short_i + 19'(product) - short_leak;
    end
  end

  always_ff @(posedge detect_clk) begin
    if (arm_rise || relaunch)
      energy <= '0;
    else if (step == 5'd6 || step == 5'd7)
      energy <= energy + 21'(product) - energy_leak;
    else if (gain_up)
      energy <= energy >> 2;
    else if (gain_down)
      energy <= energy << 2;
  end

  // Projection of S on C, then the ratio test or the NCO step
  always_ff @(posedge detect_clk) begin
    case (step)
      5'd8: work <= 27'(product);
      5'd9: work <= work + 27'(product);
      5'd22: begin
        if (state == SEARCH || state == WAIT)
          work <= 27'(product);
      end
      5'd23: begin
        if (state == SEARCH)
          work <= work - 27'(product);
      end
      default: ;
    endcase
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
  assign source_i  = state == WAIT ? correlation_i[25:10] : correlation_i[21:6];
  assign source_q  = state == WAIT ? correlation_q[25:10] : correlation_q[21:6];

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
  logic       pass;
  logic       negative;

  assign pass       = !work[26] && energy >= 21'd4096;
  assign ltf_offset = {6'd0, received};
  assign negative   = work[26];
  assign distance   = span + 6'd1;
  assign relaunch = decide && ((state == LOCK && !negative && count == LOCK_TIMEOUT)
                               || (state == DOWN && negative && distance == DOWN_TIMEOUT));

  always_ff @(posedge detect_clk) begin
    if (rst) begin
      state      <= IDLE;
      run        <= '0;
      count      <= '0;
      span       <= '0;
      found      <= 1'b0;
      freq       <= '0;
      received   <= '0;
    end else if (arm_rise) begin
      state <= SEARCH;
      run   <= '0;
      found <= 1'b0;
      freq  <= '0;
    end else if (relaunch) begin
      state <= SEARCH;
      run   <= '0;
    end else begin
      found <= 1'b0;
      if (decide) begin
        case (state)
          SEARCH: begin
            run <= pass ? run + 6'd1 : 6'd0;
            if (pass && run == RUN_LENGTH - 6'd1) begin
              state <= LOCK;
              count <= '0;
            end
          end
          LOCK: begin
            count <= count + 10'd1;
            if (negative) begin
              state <= DOWN;
              span  <= '0;
            end
          end
          DOWN: begin
            span <= distance;
            if (!negative && distance < 6'd4) begin
              state <= LOCK;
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
              state      <= DONE;
              found      <= 1'b1;
              received   <= (held_valid || in_valid) ? 2'd2 : 2'd1;
            end
          end
          default: ;
        endcase
      end
    end
  end

  // At most one sample may wait while another is processed
  assert property (@(posedge clk) disable iff (rst) !(arm && in_valid && held_valid && !start));

endmodule
