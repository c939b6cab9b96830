// Viterbi decoder for the K = 7, rate 1/2 code (generators 133 and 171 octal), shared by the four slots.
// ACS_COUNT add-compare-select units update the 64 path metrics, held in flops, in 64 / ACS_COUNT cycles a
// trellis step, and each step's 64 decisions go to the survivor memories. After each symbol a traceback from
// state 0 releases the bits older than 48 steps, and after the last symbol of a field a second one flushes the rest.
// When a symbol of another slot comes in, the loaded slot's metrics and step position are parked in the survivor
// memories and the new slot's are fetched, while the survivor tails stay in each slot's own ring.
module crx_viterbi
  import crx_pkg::*;
#(
  parameter int ACS_COUNT = 16
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  // Soft bits, one trellis step a beat
  input  logic            in_valid,
  input  logic [3:0]      in_soft0,
  input  logic [3:0]      in_soft1,
  input  desc_t           in_desc,
  input  logic            in_last,
  output logic            in_ready,

  input  logic [3:0][1:0] slot_frame_id,
  input  logic [15:0]     core_cycle,

  // Decoded bits
  output logic            out_valid,
  output logic            out_bit,
  output desc_t           out_desc,
  output logic            out_end,

  // Symbol latency
  output logic            lat_valid,
  output logic [15:0]     lat_cycles
);

  // Metrics are 9 bits. Every state is six steps from any other and a branch metric spans -14..14, so two metrics
  // never differ by more than 6 x 28 = 168 and two candidates by more than 196, which the modulo compare resolves.
  localparam int WIDTH = 9;
  localparam int BRANCH_WIDTH = 5;
  localparam int GROUPS = 64 / ACS_COUNT;
  localparam int PAIRS = ACS_COUNT / 2;
  localparam int PHASE_BITS = $clog2(GROUPS);
  localparam logic [PHASE_BITS-1:0] PHASE_LAST = PHASE_BITS'(GROUPS - 1);
  localparam logic [7:0] TAIL_STEPS = 8'd48;
  localparam logic [3:0] CONTEXT_WORDS = 4'd10;
  localparam logic [3:0] METRIC_WORDS = 4'd9;

  // Survivor memory map, the same in both memories: rings of 96 steps at slot * 96, the first half of every
  // MCS3 symbol at 384, and ten context words a slot at 448 + slot * 16 (nine of metrics, one of step position)
  localparam logic [8:0] WIDE_AREA = 9'd384;

  function automatic logic [8:0] ring_address(
    input logic [1:0] slot,
    input logic [6:0] position,
    input logic       parity,
    input logic       wide
  );
    logic [8:0] base;
    logic [6:0] offset;

    base = {1'b0, slot, 6'd0} + {2'b0, slot, 5'd0};
    offset = position;
    if (wide && !parity) begin
      offset = position - 7'd48;
    end
    if (wide && position < 7'd48) begin
      return WIDE_AREA + 9'(position);
    end
    return base + 9'(offset);
  endfunction

  // Control states
  typedef enum logic [3:0] {
    STATE_IDLE,
    STATE_DROP,
    STATE_SAVE,
    STATE_RESTORE,
    STATE_CLEAR,
    STATE_RUN,
    STATE_FINISH,
    STATE_TRACE_WAIT,
    STATE_TRACE_WALK
  } control_state_t;

  control_state_t state;

  // Symbol in progress
  desc_t      symbol_desc;
  logic [1:0] symbol_slot;
  logic       symbol_psdu;
  logic       symbol_wide;
  logic       symbol_live;
  logic       symbol_started;
  logic       start_full;

  assign symbol_slot = symbol_desc.slot;
  assign symbol_psdu = symbol_desc.kind == KIND_PSDU;
  assign symbol_wide = symbol_psdu && (symbol_desc.mcs == 2'd3);
  assign symbol_live = symbol_desc.frame_id == slot_frame_id[symbol_slot];

  // Field context of the loaded slot
  logic [6:0] position;
  logic       parity;
  logic [7:0] pending;

  // Slot bookkeeping
  logic [3:0]      context_valid;
  logic [3:0][1:0] context_frame;
  logic [3:0]      context_psdu;
  logic            loaded_valid;
  logic [1:0]      loaded_slot;

  // Incoming symbol checks
  logic in_live;
  logic in_coded;
  logic in_resumable;
  logic loaded_here;
  logic save_needed;

  assign in_live = in_desc.frame_id == slot_frame_id[in_desc.slot];
  assign in_coded = (in_desc.kind == KIND_PHR) || (in_desc.kind == KIND_PSDU);
  assign in_resumable = context_valid[in_desc.slot]
                     && (context_frame[in_desc.slot] == in_desc.frame_id)
                     && (context_psdu[in_desc.slot] == (in_desc.kind == KIND_PSDU));
  assign loaded_here = loaded_valid && (loaded_slot == in_desc.slot);
  assign save_needed = loaded_valid
                    && !loaded_here
                    && (context_frame[loaded_slot] == slot_frame_id[loaded_slot]);

  // Step sequencing
  logic                  step_active;
  logic                  step_last;
  logic [PHASE_BITS-1:0] phase;
  logic                  step_end;
  logic                  accept;
  logic                  keep_top;

  assign in_ready = (state == STATE_DROP)
                 || ((state == STATE_RUN) && (!step_active || ((phase == PHASE_LAST) && !step_last)));
  assign accept = in_valid && in_ready && (state == STATE_RUN);
  assign step_end = step_active && (phase == PHASE_LAST);

  // The first six steps of a field come from state 0, so only the upper predecessor is taken
  assign keep_top = pending < 8'd6;

  // Context transfer
  logic [3:0] context_index;
  logic       context_issue;
  logic       restore_delayed;
  logic [3:0] restore_delayed_index;
  logic       restore_ready;
  logic [3:0] restore_ready_index;
  logic       chain_shift;

  assign context_issue = (state == STATE_RESTORE) && (context_index != CONTEXT_WORDS);
  assign chain_shift = ((state == STATE_SAVE) && (context_index != METRIC_WORDS))
                    || (restore_ready && (restore_ready_index != METRIC_WORDS));

  // Clock of the metric bank
  logic metric_clock;
  logic metric_clock_enable;

  assign metric_clock_enable = (state == STATE_SAVE)
                            || (state == STATE_RESTORE)
                            || (state == STATE_CLEAR)
                            || (state == STATE_RUN);

  crx_clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (metric_clock_enable),
    .test_enable (scan_en),
    .gclk        (metric_clock)
  );

  // Branch metrics of the step
  // The code bits of a unit's branch are its own constant bits XORed with bits that depend only on the phase, so
  // four registers hold the four branch metrics already permuted for the phase and each unit reads fixed ones.
  logic [BRANCH_WIDTH-1:0]      soft0;
  logic [BRANCH_WIDTH-1:0]      soft1;
  logic [3:0][BRANCH_WIDTH-1:0] branch_in;
  logic [3:0][BRANCH_WIDTH-1:0] branch_base;
  logic [3:0][BRANCH_WIDTH-1:0] branch_phase;
  logic [PHASE_BITS-1:0]        phase_following;
  logic [1:0]                   phase_flip;

  // A soft value of -8 is taken as -7 to keep the metric bound
  assign soft0 = (in_soft0 == 4'b1000) ? 5'b11001 : BRANCH_WIDTH'(signed'(in_soft0));
  assign soft1 = (in_soft1 == 4'b1000) ? 5'b11001 : BRANCH_WIDTH'(signed'(in_soft1));

  // Correlation with the code bits {A, B}: 00 sum, 01 difference, 10 negated difference, 11 negated sum
  assign branch_in[0] = soft0 + soft1;
  assign branch_in[1] = soft0 - soft1;
  assign branch_in[2] = soft1 - soft0;
  assign branch_in[3] = -(soft0 + soft1);

  assign phase_following = phase + PHASE_BITS'(1);
  assign phase_flip = {^((6'(phase_following) * 6'(PAIRS)) & 6'h16), ^((6'(phase_following) * 6'(PAIRS)) & 6'h07)};

  always_ff @(posedge metric_clock) begin
    if (accept) begin
      branch_base <= branch_in;
      branch_phase <= branch_in;
    end else if (step_active) begin
      for (int code = 0; code < 4; code++) begin
        branch_phase[code] <= branch_base[2'(code) ^ phase_flip];
      end
    end
  end

  // Path metrics and the add-compare-select array
  logic [63:0][WIDTH-1:0]                   metric;
  logic [GROUPS-2:0][ACS_COUNT-1:0][WIDTH-1:0] metric_next;
  logic [GROUPS-1:0][ACS_COUNT-1:0]         decision_word;
  logic [ACS_COUNT-1:0][WIDTH-1:0]          acs_metric;
  logic [ACS_COUNT-1:0]                     acs_decision;

  for (genvar unit = 0; unit < ACS_COUNT; unit++) begin : g_acs
    localparam int PAIR = unit / 2;
    localparam int INPUT_BIT = unit % 2;
    localparam logic CODE_A = 1'(($countones(PAIR & 'h16) + INPUT_BIT) % 2);
    localparam logic CODE_B = 1'(($countones(PAIR & 'h07) + INPUT_BIT) % 2);
    localparam logic [1:0] CODE = {CODE_A, CODE_B};

    crx_viterbi_acs #(
      .WIDTH        (WIDTH),
      .BRANCH_WIDTH (BRANCH_WIDTH)
    ) u_acs (
      .metric_top    (metric[PAIR]),
      .metric_bottom (metric[PAIR + 32]),
      .branch_top    (branch_phase[CODE]),
      .branch_bottom (branch_phase[~CODE]),
      .keep_top      (keep_top),
      .metric_new    (acs_metric[unit]),
      .decision      (acs_decision[unit])
    );
  end

  logic [63:0] surv_word;
  logic [287:0] metric_low;
  logic [287:0] metric_high;

  assign metric_low = metric[31:0];
  assign metric_high = metric[63:32];

  // Each half of the bank turns by PAIRS places a phase, so the units always read the first PAIRS metrics of
  // each half and no multiplexer stands in the loop
  always_ff @(posedge metric_clock) begin
    if (state == STATE_CLEAR) begin
      metric <= '0;
    end else if (chain_shift) begin
      metric[31:0] <= {surv_word[31:0], metric_low[287:32]};
      metric[63:32] <= {surv_word[63:32], metric_high[287:32]};
    end else if (step_end) begin
      for (int group = 0; group < GROUPS - 1; group++) begin
        metric[group * ACS_COUNT +: ACS_COUNT] <= metric_next[group];
      end
      metric[(GROUPS - 1) * ACS_COUNT +: ACS_COUNT] <= acs_metric;
    end else if (step_active) begin
      metric[31:0] <= {metric[PAIRS - 1:0], metric[31:PAIRS]};
      metric[63:32] <= {metric[32 + PAIRS - 1:32], metric[63:32 + PAIRS]};
    end
  end

  always_ff @(posedge metric_clock) begin
    for (int group = 0; group < GROUPS - 1; group++) begin
      if (step_active && (phase == PHASE_BITS'(group))) begin
        metric_next[group] <= acs_metric;
      end
    end
  end

  always_ff @(posedge metric_clock) begin
    if (step_active) begin
      decision_word[phase] <= acs_decision;
    end
  end

  // Step and survivor write sequencing
  logic       write_pending;
  logic [6:0] write_position;
  logic       write_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_active <= 1'b0;
      write_pending <= 1'b0;
    end else begin
      write_pending <= step_end;
      if (step_end) begin
        step_active <= accept;
      end else if (accept) begin
        step_active <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      phase <= '0;
      step_last <= in_last;
    end else if (step_active) begin
      phase <= phase + PHASE_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (step_end) begin
      write_position <= position;
      write_parity <= parity;
    end
  end

  // Survivor memories and the context word
  logic        surv_select0;
  logic        surv_select1;
  logic        surv_write;
  logic [8:0]  surv_address;
  logic [31:0] surv_wdata0;
  logic [31:0] surv_wdata1;
  logic [31:0] surv_rdata0;
  logic [31:0] surv_rdata1;
  logic [31:0] context_word;
  logic        trace_read;
  logic [6:0]  trace_position;
  logic        trace_parity;

  assign context_word = {18'd0, position, parity, pending[5:0]};

  always_comb begin
    surv_select0 = 1'b0;
    surv_select1 = 1'b0;
    surv_write = 1'b0;
    surv_address = ring_address(symbol_slot, write_position, write_parity, symbol_wide);
    surv_wdata0 = decision_word[GROUPS / 2 - 1:0];
    surv_wdata1 = decision_word[GROUPS - 1:GROUPS / 2];
    case (state)
      STATE_SAVE: begin
        surv_select0 = 1'b1;
        surv_select1 = context_index != METRIC_WORDS;
        surv_write = 1'b1;
        surv_address = {3'b111, loaded_slot, context_index};
        surv_wdata0 = (context_index == METRIC_WORDS) ? context_word : metric_low[31:0];
        surv_wdata1 = metric_high[31:0];
      end
      STATE_RESTORE: begin
        surv_select0 = context_issue;
        surv_select1 = context_issue && (context_index != METRIC_WORDS);
        surv_address = {3'b111, symbol_slot, context_index};
      end
      STATE_TRACE_WALK: begin
        surv_select0 = trace_read;
        surv_select1 = trace_read;
        surv_address = ring_address(symbol_slot, trace_position, trace_parity, symbol_wide);
      end
      default: begin
        surv_select0 = write_pending;
        surv_select1 = write_pending;
        surv_write = write_pending;
      end
    endcase
  end

  crx_sram_512x32 u_surv_ram0 (
    .clk   (clk),
    .scan_en (scan_en),
    .cs    (surv_select0),
    .we    (surv_write),
    .addr  (surv_address),
    .wdata (surv_wdata0),
    .rdata (surv_rdata0)
  );

  crx_sram_512x32 u_surv_ram1 (
    .clk   (clk),
    .scan_en (scan_en),
    .cs    (surv_select1),
    .we    (surv_write),
    .addr  (surv_address),
    .wdata (surv_wdata1),
    .rdata (surv_rdata1)
  );

  // Read capture
  always_ff @(posedge clk) begin
    surv_word <= {surv_rdata1, surv_rdata0};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      restore_delayed <= 1'b0;
      restore_ready <= 1'b0;
    end else begin
      restore_delayed <= context_issue;
      restore_ready <= restore_delayed;
    end
  end

  always_ff @(posedge clk) begin
    restore_delayed_index <= context_index;
    restore_ready_index <= restore_delayed_index;
  end

  // Traceback requests
  logic        trace_start;
  logic        trace_ready;
  logic        trace_walking;
  logic        trace_regular;
  logic        trace_tail;
  logic        trace_skip;
  logic [6:0]  trace_count;
  logic        trace_full;
  logic [2:0]  symbols_back;
  logic [10:0] origin_symbol;
  logic [6:0]  origin_offset;

  assign trace_start = (state == STATE_TRACE_WAIT) && trace_ready;
  assign trace_skip = trace_regular;
  assign trace_count = trace_regular ? 7'(pending - TAIL_STEPS)
                     : (pending < TAIL_STEPS) ? 7'(pending)
                     : 7'(TAIL_STEPS);

  // Oldest released bit: the field's first while fewer than 48 steps were held, else 48 steps before the
  // start of the symbol (the regular walk) or of the next one (the tail walk)
  assign trace_full = trace_regular ? start_full : (pending >= TAIL_STEPS);
  assign symbols_back = (symbol_wide ? 3'd1 : (3'd4 >> symbol_desc.mcs)) - {2'b00, !trace_regular};

  always_comb begin
    origin_offset = 7'd0;
    if (!trace_full) begin
      origin_symbol = symbol_psdu ? 11'd5 : 11'd2;
    end else begin
      origin_symbol = symbol_desc.sym_index - 11'(symbols_back);
      if (symbol_wide) begin
        origin_offset = 7'd48;
      end
    end
  end

  crx_viterbi_traceback u_traceback (
    .clk            (clk),
    .rst            (rst),
    .start          (trace_start),
    .start_position (position),
    .start_parity   (parity),
    .start_skip     (trace_skip),
    .start_count    (trace_count),
    .start_desc     (symbol_desc),
    .start_symbol   (origin_symbol),
    .start_offset   (origin_offset),
    .start_end      (!trace_regular),
    .ready          (trace_ready),
    .walking        (trace_walking),
    .read           (trace_read),
    .read_position  (trace_position),
    .read_parity    (trace_parity),
    .read_word      (surv_word),
    .slot_frame_id  (slot_frame_id),
    .out_valid      (out_valid),
    .out_bit        (out_bit),
    .out_desc       (out_desc),
    .out_end        (out_end)
  );

  // Control sequence
  logic        trace_done;
  logic        lat_pending;
  logic [15:0] last_step_cycle;

  assign trace_done = (state == STATE_TRACE_WALK) && !trace_walking;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      context_valid <= '0;
      loaded_valid <= 1'b0;
      lat_valid <= 1'b0;
      lat_pending <= 1'b0;
    end else begin
      lat_valid <= lat_pending;
      lat_pending <= 1'b0;
      case (state)
        STATE_IDLE: begin
          // A loaded slot whose frame went stale is forgotten rather than saved
          if (in_valid && loaded_valid && !save_needed && !loaded_here) begin
            context_valid[loaded_slot] <= 1'b0;
            loaded_valid <= 1'b0;
          end
          if (in_valid) begin
            if (!in_live || !in_coded || (!in_desc.first && !in_resumable)) begin
              state <= STATE_DROP;
            end else if (save_needed) begin
              state <= STATE_SAVE;
            end else if (in_desc.first) begin
              state <= STATE_CLEAR;
            end else if (loaded_here) begin
              state <= STATE_RUN;
            end else begin
              state <= STATE_RESTORE;
            end
          end
        end

        STATE_DROP: begin
          if (in_valid && in_last) begin
            state <= STATE_IDLE;
          end
        end

        STATE_SAVE: begin
          if (context_index == CONTEXT_WORDS - 4'd1) begin
            loaded_valid <= 1'b0;
            state <= symbol_desc.first ? STATE_CLEAR : STATE_RESTORE;
          end
        end

        STATE_RESTORE: begin
          if (restore_ready && (restore_ready_index == METRIC_WORDS)) begin
            loaded_valid <= 1'b1;
            loaded_slot <= symbol_slot;
            state <= STATE_RUN;
          end
        end

        STATE_CLEAR: begin
          context_valid[symbol_slot] <= 1'b1;
          context_frame[symbol_slot] <= symbol_desc.frame_id;
          context_psdu[symbol_slot] <= symbol_psdu;
          loaded_valid <= 1'b1;
          loaded_slot <= symbol_slot;
          state <= STATE_RUN;
        end

        STATE_RUN: begin
          if (step_end && step_last) begin
            lat_pending <= 1'b1;
            state <= STATE_FINISH;
          end
        end

        STATE_FINISH: begin
          if (!symbol_live) begin
            context_valid[symbol_slot] <= 1'b0;
            loaded_valid <= 1'b0;
            state <= STATE_IDLE;
          end else if ((pending > TAIL_STEPS) || symbol_desc.last) begin
            state <= STATE_TRACE_WAIT;
          end else begin
            state <= STATE_IDLE;
          end
        end

        STATE_TRACE_WAIT: begin
          if (trace_ready) begin
            state <= STATE_TRACE_WALK;
          end
        end

        STATE_TRACE_WALK: begin
          if (trace_done) begin
            if (trace_regular && trace_tail) begin
              state <= STATE_TRACE_WAIT;
            end else begin
              if (trace_tail) begin
                context_valid[symbol_slot] <= 1'b0;
                loaded_valid <= 1'b0;
              end
              state <= STATE_IDLE;
            end
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Traceback plan: a regular walk when more than 48 steps are held, a tail walk after a field's last symbol
  always_ff @(posedge clk) begin
    if (state == STATE_FINISH) begin
      trace_regular <= pending > TAIL_STEPS;
      trace_tail <= symbol_desc.last;
    end else if (trace_done) begin
      trace_regular <= 1'b0;
    end
  end

  // Symbol descriptor and context registers
  always_ff @(posedge clk) begin
    if ((state == STATE_IDLE) && in_valid) begin
      symbol_desc <= in_desc;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE) begin
      symbol_started <= 1'b0;
    end else if (accept) begin
      symbol_started <= 1'b1;
    end
    if (accept && !symbol_started) begin
      start_full <= pending == TAIL_STEPS;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_CLEAR) begin
      position <= '0;
      parity <= 1'b0;
      pending <= '0;
    end else if (restore_ready && (restore_ready_index == METRIC_WORDS)) begin
      position <= surv_word[13:7];
      parity <= surv_word[6];
      pending <= {2'b00, surv_word[5:0]};
    end else if (step_end) begin
      pending <= pending + 8'd1;
      if (position == 7'd95) begin
        position <= '0;
        parity <= ~parity;
      end else begin
        position <= position + 7'd1;
      end
    end else if (trace_done && !(trace_regular && trace_tail) && (pending > TAIL_STEPS)) begin
      pending <= TAIL_STEPS;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == STATE_IDLE) || (state == STATE_CLEAR)) begin
      context_index <= '0;
    end else if ((state == STATE_SAVE) && (context_index == CONTEXT_WORDS - 4'd1)) begin
      context_index <= '0;
    end else if ((state == STATE_SAVE) || context_issue) begin
      context_index <= context_index + 4'd1;
    end
  end

  // Latency of the symbol, taken at its last step and subtracted a cycle later
  always_ff @(posedge clk) begin
    if (step_end && step_last) begin
      last_step_cycle <= core_cycle;
    end
    if (lat_pending) begin
      lat_cycles <= last_step_cycle - symbol_desc.stamp;
    end
  end

  // Survivor port users never meet
  assert property (@(posedge clk) disable iff (rst) write_pending |-> (state == STATE_RUN) || (state == STATE_FINISH));
  assert property (@(posedge clk) disable iff (rst) trace_read |-> state == STATE_TRACE_WALK);

  // Survivor words follow selected reads
  surv_word0_read : assert property (@(posedge clk) disable iff (rst)
    restore_ready || $past(trace_read, 2) |-> $past(surv_select0 && !surv_write, 2));
  surv_word1_read : assert property (@(posedge clk) disable iff (rst)
    (restore_ready && restore_ready_index != METRIC_WORDS) || $past(trace_read, 2)
      |-> $past(surv_select1 && !surv_write, 2));

endmodule
