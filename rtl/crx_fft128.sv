// 128-point FFT engine on a two-half work memory.
// A symbol is written into a free half in bit-reversed order and transformed in place by seven
// decimation-in-time radix-2 stages, one butterfly every two cycles. Port 1 reads B then A, port 0 writes
// A' then B' seven cycles later, and each stage halves with rounding, so X[k] = DFT / 128. The equalizer
// then reads the finished half tone by tone on port 1 while the other half loads on port 0.
module crx_fft128
  import crx_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // Symbol load, sample n in natural order
  input  logic        ld_valid,
  input  logic [6:0]  ld_addr,
  input  logic [31:0] ld_data,
  input  desc_t       ld_desc,
  output logic        ld_ready,

  // Finished symbol, read by tone
  output logic        sym_valid,
  output desc_t       out_desc,
  input  logic        tone_read,
  input  logic [6:0]  tone_index,
  input  logic        sym_done,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  localparam logic [1:0] HALF_FREE    = 2'd0;
  localparam logic [1:0] HALF_LOADING = 2'd1;
  localparam logic [1:0] HALF_FULL    = 2'd2;
  localparam logic [1:0] HALF_DONE    = 2'd3;

  localparam int PIPE_DEPTH = 7;

  // Address helpers
  function automatic logic [6:0] bit_reverse(input logic [6:0] value);
    logic [6:0] reversed;
    for (int n = 0; n < 7; n++) begin
      reversed[n] = value[6 - n];
    end
    return reversed;
  endfunction

  // Upper address of butterfly m at stage s: a zero inserted at bit s, then bit s set
  function automatic logic [6:0] pair_address(input logic [5:0] m, input logic [2:0] s, input logic upper);
    logic [6:0] wide;
    logic [6:0] low_mask;
    logic [6:0] high_mask;
    wide = {1'b0, m};
    low_mask = (7'd1 << s) - 7'd1;
    high_mask = ~((7'd2 << s) - 7'd1);
    return ((wide << 1) & high_mask) | (wide & low_mask) | ({6'd0, upper} << s);
  endfunction

  // Quarter-wave cosine, round(32768 cos(2 pi n / 128)) with n = 0 clipped
  function automatic logic [15:0] quarter_cosine(input logic [5:0] n);
    logic [15:0] value;
    case (n)
      6'd0:    value = 16'd32767;
      6'd1:    value = 16'd32729;
      6'd2:    value = 16'd32610;
      6'd3:    value = 16'd32413;
      6'd4:    value = 16'd32138;
      6'd5:    value = 16'd31786;
      6'd6:    value = 16'd31357;
      6'd7:    value = 16'd30853;
      6'd8:    value = 16'd30274;
      6'd9:    value = 16'd29622;
      6'd10:   value = 16'd28899;
      6'd11:   value = 16'd28106;
      6'd12:   value = 16'd27246;
      6'd13:   value = 16'd26320;
      6'd14:   value = 16'd25330;
      6'd15:   value = 16'd24279;
      6'd16:   value = 16'd23170;
      6'd17:   value = 16'd22006;
      6'd18:   value = 16'd20788;
      6'd19:   value = 16'd19520;
      6'd20:   value = 16'd18205;
      6'd21:   value = 16'd16846;
      6'd22:   value = 16'd15447;
      6'd23:   value = 16'd14010;
      6'd24:   value = 16'd12540;
      6'd25:   value = 16'd11039;
      6'd26:   value = 16'd9512;
      6'd27:   value = 16'd7962;
      6'd28:   value = 16'd6393;
      6'd29:   value = 16'd4808;
      6'd30:   value = 16'd3212;
      6'd31:   value = 16'd1608;
      default: value = 16'd0;
    endcase
    return value;
  endfunction

  // Half bookkeeping
  logic [1:0][1:0] half_state;
  desc_t [1:0]     half_desc;
  logic            load_half;
  logic            load_accept;
  logic            done_half;
  logic            transforming;
  logic            work_half;
  logic            start;
  logic            finish;

  assign load_half = (half_state[0] == HALF_LOADING) ? 1'b0
                   : (half_state[1] == HALF_LOADING) ? 1'b1
                   : (half_state[0] != HALF_FREE);

  assign ld_ready = (half_state[0] == HALF_LOADING) || (half_state[1] == HALF_LOADING)
                 || (!transforming && half_state[0] != HALF_FULL && half_state[1] != HALF_FULL
                     && (half_state[0] == HALF_FREE || half_state[1] == HALF_FREE));

  assign load_accept = ld_valid && ld_ready;

  assign done_half = (half_state[1] == HALF_DONE);

  assign sym_valid = (half_state[0] == HALF_DONE) || (half_state[1] == HALF_DONE);

  assign out_desc = half_desc[done_half];

  // A loaded half is transformed once the other half is free, so both ports are ours
  assign start = !transforming
              && ((half_state[0] == HALF_FULL && half_state[1] == HALF_FREE)
               || (half_state[1] == HALF_FULL && half_state[0] == HALF_FREE));

  always_ff @(posedge clk) begin
    if (rst) begin
      half_state <= {HALF_FREE, HALF_FREE};
      transforming <= 1'b0;
      work_half <= 1'b0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (load_accept && load_half == h[0]) begin
          half_state[h] <= (ld_addr == 7'd127) ? HALF_FULL : HALF_LOADING;
        end
        if (finish && work_half == h[0]) begin
          half_state[h] <= HALF_DONE;
        end
        if (sym_done && half_state[h] == HALF_DONE) begin
          half_state[h] <= HALF_FREE;
        end
      end
      if (start) begin
        transforming <= 1'b1;
        work_half <= (half_state[1] == HALF_FULL);
      end else if (finish) begin
        transforming <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_accept) begin
      half_desc[load_half] <= ld_desc;
    end
  end

  // Read sequence: step = {stage, butterfly, phase}, B on phase 0 and A on phase 1
  logic       read_run;
  logic [9:0] read_step;
  logic [2:0] read_stage;
  logic [5:0] read_butterfly;
  logic [6:0] read_address;
  logic [5:0] read_exponent;

  assign read_stage = read_step[9:7];
  assign read_butterfly = read_step[6:1];
  assign read_address = pair_address(read_butterfly, read_stage, ~read_step[0]);
  assign read_exponent = 6'((read_butterfly << (3'd6 - read_stage)));

  always_ff @(posedge clk) begin
    if (rst) begin
      read_run <= 1'b0;
      read_step <= 10'd0;
    end else begin
      if (start) begin
        read_run <= 1'b1;
      end else if (read_run && read_step == 10'd895) begin
        read_run <= 1'b0;
      end
      if (read_run) begin
        read_step <= (read_step == 10'd895) ? 10'd0 : read_step + 10'd1;
      end
    end
  end

  // Pipeline valid and phase
  logic [PIPE_DEPTH:1]   pipe_valid;
  logic [PIPE_DEPTH-1:1] pipe_phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid <= '0;
      pipe_phase <= '0;
    end else begin
      pipe_valid <= {pipe_valid[PIPE_DEPTH-1:1], read_run};
      pipe_phase <= {pipe_phase[PIPE_DEPTH-2:1], read_step[0]};
    end
  end

  // Write sequence, the read sequence seven cycles late
  logic       write_run;
  logic [9:0] write_step;
  logic [6:0] write_address;

  assign write_run = pipe_valid[7];
  assign write_address = pair_address(write_step[6:1], write_step[9:7], write_step[0]);
  assign finish = write_run && write_step == 10'd895;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_step <= 10'd0;
    end else if (write_run) begin
      write_step <= (write_step == 10'd895) ? 10'd0 : write_step + 10'd1;
    end
  end

  // Work memory
  logic        mem_cs;
  logic [7:0]  mem_addr;
  logic [31:0] mem_wdata;
  logic [31:0] mem_rdata_unused;
  logic        mem_cs1;
  logic [7:0]  mem_addr1;
  logic [31:0] mem_rdata1;
  logic [31:0] result;

  assign mem_cs = write_run || load_accept;
  assign mem_addr = write_run ? {work_half, write_address} : {load_half, bit_reverse(ld_addr)};
  assign mem_wdata = write_run ? result : ld_data;
  assign mem_cs1 = read_run || tone_read;
  assign mem_addr1 = read_run ? {work_half, read_address} : {done_half, tone_index};

  crx_sram_256x32 #(
    .USE_PORT1 (1'b1)
  ) u_work_ram (
    .clk    (clk),
    .scan_en (scan_en),
    .cs     (mem_cs),
    .we     (1'b1),
    .addr   (mem_addr),
    .wdata  (mem_wdata),
    .rdata  (mem_rdata_unused),
    .cs1    (mem_cs1),
    .addr1  (mem_addr1),
    .rdata1 (mem_rdata1)
  );

  // Port 1 capture, shared by butterflies and tone reads
  logic [31:0] read_data;
  logic [1:0]  tone_pending;

  always_ff @(posedge clk) begin
    read_data <= mem_rdata1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tone_pending <= 2'b00;
    end else begin
      tone_pending <= {tone_pending[0], tone_read};
    end
  end

  assign out_valid = tone_pending[1];
  assign out_i = read_data[31:16];
  assign out_q = read_data[15:0];

  // Butterfly datapath clock, stopped between transforms
  logic datapath_clk;

  crx_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (read_run || (|pipe_valid)),
    .test_enable (scan_en),
    .gclk        (datapath_clk)
  );

  // Twiddle lookup: cosine on phase 0, minus sine on phase 1
  logic [5:0]         exponent_d1;
  logic [5:0]         exponent_d2;
  logic [5:0]         twiddle_index;
  logic               twiddle_negative;
  logic [15:0]        twiddle_magnitude;
  logic signed [15:0] twiddle;

  always_ff @(posedge datapath_clk) begin
    exponent_d1 <= read_exponent;
    exponent_d2 <= exponent_d1;
  end

  always_comb begin
    if (!pipe_phase[2]) begin
      twiddle_negative = exponent_d2 > 6'd32;
      twiddle_index = twiddle_negative ? 6'(7'd64 - {1'b0, exponent_d2}) : exponent_d2;
    end else begin
      twiddle_negative = 1'b1;
      twiddle_index = (exponent_d2 > 6'd32) ? exponent_d2 - 6'd32 : 6'd32 - exponent_d2;
    end
    twiddle_magnitude = quarter_cosine(twiddle_index);
  end

  always_ff @(posedge datapath_clk) begin
    twiddle <= twiddle_negative ? -$signed(twiddle_magnitude) : $signed(twiddle_magnitude);
  end

  // Operand capture
  logic [31:0] operand_b;
  logic [31:0] operand_a;
  logic [31:0] operand_a_hold;

  always_ff @(posedge datapath_clk) begin
    if (pipe_valid[2] && !pipe_phase[2]) begin
      operand_b <= read_data;
    end
    if (pipe_valid[2] && pipe_phase[2]) begin
      operand_a <= read_data;
    end
  end

  // Products: B times cosine, then B times minus sine
  logic signed [31:0] product_re;
  logic signed [31:0] product_im;
  logic signed [31:0] product_re_prev;
  logic signed [31:0] product_im_prev;

  always_ff @(posedge datapath_clk) begin
    product_re <= $signed(operand_b[31:16]) * twiddle;
    product_im <= $signed(operand_b[15:0]) * twiddle;
    product_re_prev <= product_re;
    product_im_prev <= product_im;
  end

  // Twiddled B, scale 2^15
  logic signed [31:0] twiddled_re;
  logic signed [31:0] twiddled_im;

  always_ff @(posedge datapath_clk) begin
    if (pipe_valid[5] && !pipe_phase[5]) begin
      twiddled_re <= product_re_prev - product_im;
      twiddled_im <= product_im_prev + product_re;
      operand_a_hold <= operand_a;
    end
  end

  // A plus or minus twiddled B, halved with rounding and saturated
  function automatic logic [15:0] butterfly_half(input logic [15:0] a, input logic signed [31:0] t, input logic subtract);
    logic signed [32:0] a_scaled;
    logic signed [32:0] t_term;
    logic signed [16:0] sum;
    a_scaled = 33'($signed(a)) <<< 15;
    t_term = subtract ? ~33'(t) : 33'(t);
    sum = 17'((a_scaled + t_term + 33'(subtract) + 33'sd32768) >>> 16);
    if (sum[16] != sum[15]) begin
      return sum[16] ? 16'h8000 : 16'h7FFF;
    end
    return sum[15:0];
  endfunction

  always_ff @(posedge datapath_clk) begin
    if (pipe_valid[6]) begin
      result[31:16] <= butterfly_half(operand_a_hold[31:16], twiddled_re, pipe_phase[6]);
      result[15:0] <= butterfly_half(operand_a_hold[15:0], twiddled_im, pipe_phase[6]);
    end
  end

  // Protocol checks
  assert property (@(posedge clk) disable iff (rst) ld_valid |-> ld_ready);
  assert property (@(posedge clk) disable iff (rst) tone_read |-> sym_valid && !read_run);
  assert property (@(posedge clk) disable iff (rst) sym_done |-> sym_valid);
  assert property (@(posedge clk) disable iff (rst) !(write_run && load_accept));

  // Port 1 captures follow selected reads
  tone_data_read : assert property (@(posedge clk) disable iff (rst) tone_pending[1] |-> $past(mem_cs1, 2));
  operand_data_read : assert property (@(posedge clk) disable iff (rst) pipe_valid[2] |-> $past(mem_cs1, 2));

endmodule
