// Eight-branch polyphase filter, decimation 4, 96-tap prototype, two blocks in one pass.
// Samples go into the delay line banks (even samples in u_bank0, odd in u_bank1) the cycle after they arrive, and the
// newest four of each eight also stay in flops. After every eighth sample one pass computes blocks m and m+1: four
// groups of 12 reads on both banks at once, each read feeding a MAC of block m and one of block m+1, so 4 lanes of
// complex-by-real MACs. Block m leaves as its groups finish and block m+1 follows from a buffer.
module crx_pfb (
  input  logic        clk,
  input  logic        rst,
  // Test enable of the SRAM clock gates, low where a unit bench leaves it open
  input  logic        scan_en = 1'b0,
  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  output logic        out_valid,
  output logic [2:0]  out_branch,
  output logic [15:0] out_i,
  output logic [15:0] out_q,
  output logic        out_block_odd
);

  // Prototype coefficients c[0] to c[47] in Q1.15, mirrored for c[48] to c[95]. The table is printed by
  // model/pfb_coeffs.py.
  function automatic logic signed [15:0] coefficient(input logic signed [7:0] index);
    logic [6:0] folded;
    logic signed [15:0] value;
    folded = (index > 8'sd47) ? 7'(8'sd95 - index) : index[6:0];
    case (folded)
      7'd0:    value = 16'sd69;
      7'd1:    value = 16'sd58;
      7'd2:    value = 16'sd37;
      7'd3:    value = 16'sd7;
      7'd4:    value = -16'sd31;
      7'd5:    value = -16'sd72;
      7'd6:    value = -16'sd108;
      7'd7:    value = -16'sd132;
      7'd8:    value = -16'sd134;
      7'd9:    value = -16'sd107;
      7'd10:   value = -16'sd48;
      7'd11:   value = 16'sd40;
      7'd12:   value = 16'sd145;
      7'd13:   value = 16'sd249;
      7'd14:   value = 16'sd326;
      7'd15:   value = 16'sd352;
      7'd16:   value = 16'sd309;
      7'd17:   value = 16'sd186;
      7'd18:   value = -16'sd9;
      7'd19:   value = -16'sd249;
      7'd20:   value = -16'sd494;
      7'd21:   value = -16'sd692;
      7'd22:   value = -16'sd788;
      7'd23:   value = -16'sd740;
      7'd24:   value = -16'sd527;
      7'd25:   value = -16'sd157;
      7'd26:   value = 16'sd324;
      7'd27:   value = 16'sd840;
      7'd28:   value = 16'sd1291;
      7'd29:   value = 16'sd1571;
      7'd30:   value = 16'sd1585;
      7'd31:   value = 16'sd1277;
      7'd32:   value = 16'sd641;
      7'd33:   value = -16'sd264;
      7'd34:   value = -16'sd1316;
      7'd35:   value = -16'sd2337;
      7'd36:   value = -16'sd3117;
      7'd37:   value = -16'sd3444;
      7'd38:   value = -16'sd3138;
      7'd39:   value = -16'sd2084;
      7'd40:   value = -16'sd258;
      7'd41:   value = 16'sd2260;
      7'd42:   value = 16'sd5287;
      7'd43:   value = 16'sd8553;
      7'd44:   value = 16'sd11735;
      7'd45:   value = 16'sd14496;
      7'd46:   value = 16'sd16531;
      7'd47:   value = 16'sd17611;
      default: value = 16'sd0;
    endcase
    if (index < 8'sd0 || index > 8'sd95) begin
      value = 16'sd0;
    end
    return value;
  endfunction

  // Sample intake
  logic [6:0]  sample_count;
  logic        write_now;
  logic        write_bank;
  logic [5:0]  write_address;
  logic [23:0] write_sample;
  logic [23:0] recent [4];
  logic        pass_request;
  logic [5:0]  next_base;

  assign pass_request = in_valid && (sample_count[2:0] == 3'd7);

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_count <= 7'd0;
      write_now    <= 1'b0;
    end else begin
      if (in_valid) begin
        sample_count <= sample_count + 7'd1;
      end
      write_now <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      write_bank    <= sample_count[0];
      write_address <= sample_count[6:1];
      write_sample  <= {in_i, in_q};
    end

    if (in_valid && sample_count[2]) begin
      recent[sample_count[1:0]] <= {in_i, in_q};
    end

    // First word of the pass: sample P - 100 with P the count after this sample, at word (P / 2 - 50) mod 64
    if (pass_request) begin
      next_base <= sample_count[6:1] + 6'd15;
    end
  end

  // Pass sequencer. Groups 0 and 1 begin with tap 12, the newest sample, which comes from the flops.
  logic       pass_active;
  logic       pass_pending;
  logic [5:0] pass_base;
  logic [3:0] pass_age;
  logic [3:0] passes_seen;
  logic [1:0] group;
  logic [3:0] tap;
  logic       issue;
  logic       group_done;
  logic       pass_done;
  logic       pass_start;
  logic       read_now;
  logic [5:0] read_address;

  assign issue      = pass_active && !write_now;
  assign group_done = issue && (tap == 4'd11);
  assign pass_done  = group_done && (group == 2'd3);
  assign pass_start = pass_pending && (!pass_active || pass_done);
  assign read_now   = issue && (tap != 4'd12);
  assign read_address = pass_base + {4'd0, group} + {tap, 2'b00};

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_active  <= 1'b0;
      pass_pending <= 1'b0;
      passes_seen  <= 4'd0;
    end else begin
      if (pass_start) begin
        pass_active <= 1'b1;
      end else if (pass_done) begin
        pass_active <= 1'b0;
      end

      if (pass_request) begin
        pass_pending <= 1'b1;
      end else if (pass_start) begin
        pass_pending <= 1'b0;
      end

      if (pass_start && passes_seen != 4'd12) begin
        passes_seen <= passes_seen + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      pass_base <= next_base;
      pass_age  <= passes_seen;
      group     <= 2'd0;
      tap       <= 4'd12;
    end else if (issue) begin
      if (tap == 4'd11) begin
        group <= group + 2'd1;
        tap   <= (group == 2'd0) ? 4'd12 : 4'd0;
      end else if (tap == 4'd12) begin
        tap <= 4'd0;
      end else begin
        tap <= tap + 4'd1;
      end
    end
  end

  // Delay line banks
  logic [31:0] bank0_rdata;
  logic [31:0] bank1_rdata;
  logic [31:0] unused_rdata0;
  logic [31:0] unused_rdata1;
  logic [7:0]  unused_top0;
  logic [7:0]  unused_top1;

  assign unused_top0 = bank0_rdata[31:24];
  assign unused_top1 = bank1_rdata[31:24];

  crx_sram_256x32 u_bank0 (
    .clk    (clk),
    .scan_en (scan_en),
    .cs     (read_now || (write_now && !write_bank)),
    .we     (write_now),
    .addr   ({2'b00, write_now ? write_address : read_address}),
    .wdata  ({8'd0, write_sample}),
    .rdata  (bank0_rdata),
    .cs1    (1'b0),
    .addr1  (8'd0),
    .rdata1 (unused_rdata0)
  );

  crx_sram_256x32 u_bank1 (
    .clk    (clk),
    .scan_en (scan_en),
    .cs     (read_now || (write_now && write_bank)),
    .we     (write_now),
    .addr   ({2'b00, write_now ? write_address : read_address}),
    .wdata  ({8'd0, write_sample}),
    .rdata  (bank1_rdata),
    .cs1    (1'b0),
    .addr1  (8'd0),
    .rdata1 (unused_rdata1)
  );

  // Step control through the MAC pipeline
  logic       step1_valid;
  logic       step1_first;
  logic       step1_last;
  logic [1:0] step1_group;
  logic [3:0] step1_tap;
  logic       step1_recent;
  logic       step1_live;
  logic       step2_valid;
  logic       step2_first;
  logic       step2_last;
  logic [1:0] step2_group;
  logic       step2_recent;
  logic       step2_live;
  logic       step3_valid;
  logic       step3_first;
  logic       step3_last;
  logic [1:0] step3_group;
  logic       step4_last;
  logic [1:0] step4_group;
  logic [4:0] age_plus_tap;

  // The banks are not cleared after reset. A tap whose sample came before the reset is masked to zero instead, and
  // sample P - 100 + q + 8 tap exists once 8 (age + tap) + q >= 92, age being the passes since reset.
  assign age_plus_tap = {1'b0, pass_age} + {1'b0, tap};

  always_ff @(posedge clk) begin
    if (rst) begin
      step1_valid <= 1'b0;
      step2_valid <= 1'b0;
      step3_valid <= 1'b0;
      step4_last  <= 1'b0;
    end else begin
      step1_valid <= issue;
      step2_valid <= step1_valid;
      step3_valid <= step2_valid;
      step4_last  <= step3_valid && step3_last;
    end
  end

  always_ff @(posedge clk) begin
    step1_first  <= (tap == 4'd12) || (group[1] && tap == 4'd0);
    step1_last   <= (tap == 4'd11);
    step1_group  <= group;
    step1_tap    <= tap;
    step1_recent <= (tap == 4'd12);
    step1_live   <= (age_plus_tap >= 5'd12) || (age_plus_tap == 5'd11 && group[1]);

    step2_first  <= step1_first;
    step2_last   <= step1_last;
    step2_group  <= step1_group;
    step2_recent <= step1_recent;
    step2_live   <= step1_live;

    step3_first  <= step2_first;
    step3_last   <= step2_last;
    step3_group  <= step2_group;

    step4_group  <= step3_group;
  end

  // Read data and coefficients. Block m weighs the tap with c[2 group + 8 tap], block m+1 with the one four below.
  logic [23:0]        bank0_sample;
  logic [23:0]        bank1_sample;
  logic signed [7:0]  tap_index;
  logic signed [15:0] coef_now0;
  logic signed [15:0] coef_now1;
  logic signed [15:0] coef_next0;
  logic signed [15:0] coef_next1;

  assign tap_index = {1'b0, step1_tap, step1_group, 1'b0};

  always_ff @(posedge clk) begin
    bank0_sample <= bank0_rdata[23:0];
    bank1_sample <= bank1_rdata[23:0];
  end

  always_ff @(posedge clk) begin
    coef_now0  <= coefficient(tap_index);
    coef_now1  <= coefficient(tap_index + 8'sd1);
    coef_next0 <= coefficient(tap_index - 8'sd4);
    coef_next1 <= coefficient(tap_index - 8'sd3);
  end

  // Products
  logic [23:0]        lane0_sample;
  logic [23:0]        lane1_sample;
  logic signed [26:0] product_now0_i;
  logic signed [26:0] product_now0_q;
  logic signed [26:0] product_now1_i;
  logic signed [26:0] product_now1_q;
  logic signed [26:0] product_next0_i;
  logic signed [26:0] product_next0_q;
  logic signed [26:0] product_next1_i;
  logic signed [26:0] product_next1_q;

  // Tap 12 of group g is sample P - 4 + 2g (lane 0) or P - 3 + 2g (lane 1), held in recent[]
  always_comb begin
    if (!step2_live) begin
      lane0_sample = 24'd0;
      lane1_sample = 24'd0;
    end else if (step2_recent) begin
      lane0_sample = step2_group[0] ? recent[2] : recent[0];
      lane1_sample = step2_group[0] ? recent[3] : recent[1];
    end else begin
      lane0_sample = bank0_sample;
      lane1_sample = bank1_sample;
    end
  end

  always_ff @(posedge clk) begin
    product_now0_i  <= 27'($signed(lane0_sample[23:12]) * coef_now0);
    product_now0_q  <= 27'($signed(lane0_sample[11:0]) * coef_now0);
    product_now1_i  <= 27'($signed(lane1_sample[23:12]) * coef_now1);
    product_now1_q  <= 27'($signed(lane1_sample[11:0]) * coef_now1);
    product_next0_i <= 27'($signed(lane0_sample[23:12]) * coef_next0);
    product_next0_q <= 27'($signed(lane0_sample[11:0]) * coef_next0);
    product_next1_i <= 27'($signed(lane1_sample[23:12]) * coef_next1);
    product_next1_q <= 27'($signed(lane1_sample[11:0]) * coef_next1);
  end

  // Accumulators start at 1024, so the result needs only the shift by 11
  logic signed [26:0] sum_now0_i;
  logic signed [26:0] sum_now0_q;
  logic signed [26:0] sum_now1_i;
  logic signed [26:0] sum_now1_q;
  logic signed [26:0] sum_next0_i;
  logic signed [26:0] sum_next0_q;
  logic signed [26:0] sum_next1_i;
  logic signed [26:0] sum_next1_q;

  localparam logic signed [26:0] ROUNDING = 27'sd1024;

  always_ff @(posedge clk) begin
    if (step3_valid) begin
      sum_now0_i  <= (step3_first ? ROUNDING : sum_now0_i) + product_now0_i;
      sum_now0_q  <= (step3_first ? ROUNDING : sum_now0_q) + product_now0_q;
      sum_now1_i  <= (step3_first ? ROUNDING : sum_now1_i) + product_now1_i;
      sum_now1_q  <= (step3_first ? ROUNDING : sum_now1_q) + product_now1_q;
      sum_next0_i <= (step3_first ? ROUNDING : sum_next0_i) + product_next0_i;
      sum_next0_q <= (step3_first ? ROUNDING : sum_next0_q) + product_next0_q;
      sum_next1_i <= (step3_first ? ROUNDING : sum_next1_i) + product_next1_i;
      sum_next1_q <= (step3_first ? ROUNDING : sum_next1_q) + product_next1_q;
    end
  end

  // Results. Group g ends branches 2g and 2g+1 of block m and branches 2g^4 and 2g^4+1 of block m+1.
  logic [31:0] second_result;
  logic        second_pending;
  logic [2:0]  second_branch;
  logic [31:0] late_result [8];
  logic        late_active;
  logic [2:0]  late_branch;
  logic [2:0]  result_branch;
  logic [2:0]  late_slot;

  assign result_branch = {step4_group, 1'b0};
  assign late_slot     = result_branch ^ 3'd4;

  always_ff @(posedge clk) begin
    if (step4_last) begin
      second_result <= {sum_now1_i[26:11], sum_now1_q[26:11]};
      second_branch <= result_branch + 3'd1;
      late_result[late_slot]        <= {sum_next0_i[26:11], sum_next0_q[26:11]};
      late_result[late_slot + 3'd1] <= {sum_next1_i[26:11], sum_next1_q[26:11]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      second_pending <= 1'b0;
      late_active    <= 1'b0;
      late_branch    <= 3'd0;
      out_valid      <= 1'b0;
      out_block_odd  <= 1'b0;
    end else begin
      second_pending <= step4_last;
      out_valid      <= step4_last || second_pending || late_active;

      if (second_pending && second_branch == 3'd7) begin
        late_active <= 1'b1;
      end else if (late_branch == 3'd7) begin
        late_active <= 1'b0;
      end

      if (late_active) begin
        late_branch <= late_branch + 3'd1;
      end

      if (step4_last || second_pending) begin
        out_block_odd <= 1'b0;
      end else if (late_active) begin
        out_block_odd <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step4_last) begin
      out_branch <= result_branch;
      out_i      <= sum_now0_i[26:11];
      out_q      <= sum_now0_q[26:11];
    end else if (second_pending) begin
      out_branch <= second_branch;
      {out_i, out_q} <= second_result;
    end else if (late_active) begin
      out_branch <= late_branch;
      {out_i, out_q} <= late_result[late_branch];
    end
  end

  // The stream allows one output a cycle, and a pass must end before the one after it is due
  assert property (@(posedge clk) disable iff (rst) step4_last |-> !second_pending && !late_active);
  assert property (@(posedge clk) disable iff (rst) pass_request |-> !pass_pending);

  // Bank samples follow selected reads
  bank_samples_read : assert property (@(posedge clk) disable iff (rst)
    step2_valid && step2_live && !step2_recent |-> $past(read_now && !write_now, 2));

endmodule
