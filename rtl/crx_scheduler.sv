// Slot controller and FFT loader.
// Each slot runs OFF, SEARCH, HEADER (LTF and PHR) and PAYLOAD: it takes its channel when it starts
// searching, captures from the detector's found pulse, waits for the decoded PHR before it lets payload
// symbols through, and re-arms the search once the last payload symbol is captured. Disables, aborts,
// header errors and frame ends step the slot's frame number so that every engine drops the old work.
// Ready symbols of the slots are loaded into the FFT in round robin, 128 samples from the symbol buffer's
// read port, with their descriptor.
module crx_scheduler
  import crx_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  // Configuration and commands
  input  logic [3:0]       slot_enable,
  input  logic [3:0][2:0]  slot_bin_cfg,
  input  logic [3:0]       abort_cmd,
  input  logic             rx_in_reset,

  // Detectors and symbol buffer
  input  logic [3:0]       found,
  input  logic [3:0]       sym_ready,
  input  logic [3:0]       sym_bank,
  input  logic [3:0][10:0] sym_index,
  input  logic [3:0][1:0]  sym_frame_id,
  input  logic [3:0][15:0] sym_stamp,
  output logic [3:0]       sym_taken,
  input  logic [3:0]       overrun,
  output logic             rd_req,
  output logic             rd_bank,
  output logic [8:0]       rd_addr,
  input  logic             rd_gnt,
  input  logic [31:0]      rd_data,

  // Frame output
  input  logic             phr_valid,
  input  logic [1:0]       phr_slot,
  input  logic             phr_ok,
  input  logic [1:0]       phr_mcs,
  input  logic [10:0]      phr_nsym,
  input  logic [3:0]       frame_closed,
  output logic [3:0]       slot_abort,
  output logic [1:0]       abort_status,

  // Slot control
  output logic [3:0]       slot_on,
  output logic [3:0]       arm,
  output logic [3:0]       slot_capture,
  output logic [3:0][1:0]  slot_frame_id,
  output logic [3:0][2:0]  slot_bin,
  output logic [3:0]       slot_restart,
  output logic [3:0][1:0]  slot_state,
  output logic [15:0]      core_cycle,

  // FFT load stream
  output logic             ld_valid,
  output logic [6:0]       ld_addr,
  output logic [31:0]      ld_data,
  output desc_t            ld_desc,
  input  logic             ld_ready
);

  localparam logic [1:0] STATE_OFF     = 2'd0;
  localparam logic [1:0] STATE_SEARCH  = 2'd1;
  localparam logic [1:0] STATE_HEADER  = 2'd2;
  localparam logic [1:0] STATE_PAYLOAD = 2'd3;

  localparam logic [1:0] STATUS_ABORTED     = 2'd1;
  localparam logic [1:0] STATUS_SAMPLE_LOSS = 2'd3;

  localparam logic [10:0] LAST_HEADER_INDEX = 11'd4;

  // Free-running cycle count for the symbol stamps
  always_ff @(posedge clk) begin
    if (rst) begin
      core_cycle <= 16'd0;
    end else begin
      core_cycle <= core_cycle + 16'd1;
    end
  end

  // rx reset is acted on when it is first seen
  logic rx_reset_seen;
  logic rx_reset_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_reset_seen <= 1'b0;
    end else begin
      rx_reset_seen <= rx_in_reset;
    end
  end

  assign rx_reset_start = rx_in_reset && !rx_reset_seen;

  // Per-slot frame state
  logic [3:0]       payload_open;
  logic [3:0][1:0]  payload_mcs;
  logic [3:0][10:0] last_index;
  logic [3:0]       abort_pending;
  logic [3:0][1:0]  abort_reason;
  logic [3:0]       fresh;
  logic [3:0]       allowed;
  logic [3:0]       eligible;
  logic [3:0]       discard;
  logic [3:0]       capture_end;
  logic [3:0]       header_error;
  logic [3:0]       stopped;
  logic             loading;
  logic [1:0]       load_slot;
  logic [1:0]       selected_status;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      fresh[s] = sym_frame_id[s] == slot_frame_id[s];
      allowed[s] = (sym_index[s] <= LAST_HEADER_INDEX) || (payload_open[s] && sym_index[s] <= last_index[s]);
      eligible[s] = sym_ready[s] && fresh[s] && allowed[s] && !sym_taken[s];
      discard[s] = sym_ready[s] && !sym_taken[s] && !(loading && load_slot == 2'(s))
                && (!fresh[s] || (payload_open[s] && sym_index[s] > last_index[s]));
      capture_end[s] = slot_state[s] == STATE_PAYLOAD && sym_ready[s] && fresh[s] && sym_index[s] >= last_index[s];
    end
  end

  // Frame number steps
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      header_error[s] = slot_state[s] == STATE_HEADER && phr_valid && phr_slot == 2'(s) && !phr_ok;
      stopped[s] = slot_state[s] != STATE_OFF
                && (!slot_enable[s] || abort_cmd[s] || overrun[s] || rx_reset_start || header_error[s]);
    end
  end

  // The lowest slot with an abort pending chooses the status; slots with the same status go together
  always_comb begin
    selected_status = STATUS_ABORTED;
    for (int s = 3; s >= 0; s--) begin
      if (abort_pending[s]) begin
        selected_status = abort_reason[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_state <= {4{STATE_OFF}};
      slot_capture <= '0;
      slot_frame_id <= '0;
      slot_bin <= '0;
      slot_restart <= '0;
      payload_open <= '0;
      abort_pending <= '0;
      slot_abort <= '0;
      abort_status <= STATUS_ABORTED;
    end else begin
      slot_restart <= '0;

      // Abort notices to the frame output
      slot_abort <= '0;
      abort_status <= selected_status;
      for (int s = 0; s < 4; s++) begin
        if (abort_pending[s] && abort_reason[s] == selected_status) begin
          slot_abort[s] <= 1'b1;
          abort_pending[s] <= 1'b0;
        end
      end

      // A frame end is reported with the frame's last data beat, in whatever state the slot is by then,
      // and steps the number on top of a stop in the same cycle. A frame found before it still takes the
      // new number, because its first symbol is tagged only when its first LTF window closes, more than
      // 7,000 cycles after found.
      for (int s = 0; s < 4; s++) begin
        slot_frame_id[s] <= slot_frame_id[s] + 2'(stopped[s]) + 2'(frame_closed[s]);
      end

      for (int s = 0; s < 4; s++) begin
        if (!slot_enable[s]) begin
          // Disable acts at once, in any state
          if (slot_state[s] != STATE_OFF) begin
            abort_pending[s] <= 1'b1;
            abort_reason[s] <= STATUS_ABORTED;
          end
          slot_state[s] <= STATE_OFF;
          slot_capture[s] <= 1'b0;
          payload_open[s] <= 1'b0;
        end else if (slot_state[s] == STATE_OFF) begin
          slot_state[s] <= STATE_SEARCH;
          slot_bin[s] <= slot_bin_cfg[s];
          slot_restart[s] <= 1'b1;
        end else if (abort_cmd[s] || overrun[s] || rx_reset_start) begin
          abort_pending[s] <= 1'b1;
          abort_reason[s] <= abort_cmd[s] ? STATUS_ABORTED : STATUS_SAMPLE_LOSS;
          slot_capture[s] <= 1'b0;
          payload_open[s] <= 1'b0;
          if (slot_state[s] != STATE_SEARCH) begin
            slot_state[s] <= STATE_SEARCH;
            slot_bin[s] <= slot_bin_cfg[s];
            slot_restart[s] <= 1'b1;
          end
        end else if (slot_state[s] == STATE_SEARCH) begin
          if (found[s] && !rx_in_reset) begin
            slot_state[s] <= STATE_HEADER;
            slot_capture[s] <= 1'b1;
            payload_open[s] <= 1'b0;
          end
        end else if (slot_state[s] == STATE_HEADER) begin
          if (phr_valid && phr_slot == 2'(s)) begin
            if (phr_ok) begin
              slot_state[s] <= STATE_PAYLOAD;
              payload_open[s] <= 1'b1;
              payload_mcs[s] <= phr_mcs;
              last_index[s] <= LAST_HEADER_INDEX + phr_nsym;
            end else begin
              // Header error: no packet was opened, so no abort notice
              slot_state[s] <= STATE_SEARCH;
              slot_capture[s] <= 1'b0;
              slot_bin[s] <= slot_bin_cfg[s];
              slot_restart[s] <= 1'b1;
            end
          end
        end else if (capture_end[s]) begin
          // Last payload symbol captured: search again while the frame finishes in the engines
          slot_state[s] <= STATE_SEARCH;
          slot_capture[s] <= 1'b0;
          slot_bin[s] <= slot_bin_cfg[s];
          slot_restart[s] <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      slot_on[s] = slot_state[s] != STATE_OFF;
      arm[s] = slot_state[s] == STATE_SEARCH;
    end
  end

  // Round robin over the slots with a symbol to load
  logic       pick_valid;
  logic [1:0] pick_slot;
  logic [1:0] last_served;

  always_comb begin
    pick_valid = 1'b0;
    pick_slot = last_served;
    for (int offset = 4; offset >= 1; offset--) begin
      if (eligible[2'(last_served + 2'(offset))]) begin
        pick_valid = 1'b1;
        pick_slot = 2'(last_served + 2'(offset));
      end
    end
  end

  // Load: read 128 samples, retrying refused reads; data comes two cycles after the grant
  logic       reading;
  logic [6:0] read_sample;
  logic [1:0] read_granted;
  logic [6:0] granted_sample [2];
  logic       load_end;
  logic       last_grant;

  assign last_grant = reading && rd_gnt && read_sample == 7'd127;
  assign rd_req = reading;
  assign rd_addr = {load_slot, read_sample};

  always_ff @(posedge clk) begin
    if (rst) begin
      loading <= 1'b0;
      reading <= 1'b0;
      last_served <= 2'd3;
      sym_taken <= '0;
    end else begin
      sym_taken <= discard;
      if (!loading) begin
        if (pick_valid && ld_ready) begin
          loading <= 1'b1;
          reading <= 1'b1;
          load_slot <= pick_slot;
          last_served <= pick_slot;
          read_sample <= 7'd0;
        end
      end else begin
        if (reading && rd_gnt) begin
          read_sample <= read_sample + 7'd1;
        end
        if (last_grant) begin
          reading <= 1'b0;
          sym_taken[load_slot] <= 1'b1;
        end
        if (load_end) begin
          loading <= 1'b0;
        end
      end
    end
  end

  // Descriptor of the symbol being loaded
  always_ff @(posedge clk) begin
    if (!loading && pick_valid && ld_ready) begin
      rd_bank <= sym_bank[pick_slot];
      ld_desc.slot <= pick_slot;
      ld_desc.frame_id <= sym_frame_id[pick_slot];
      ld_desc.sym_index <= sym_index[pick_slot];
      ld_desc.bank <= sym_bank[pick_slot];
      ld_desc.stamp <= sym_stamp[pick_slot];
      ld_desc.spare <= 2'd0;
      if (sym_index[pick_slot] == 11'd0) begin
        ld_desc.kind <= KIND_LTF1;
        ld_desc.mcs <= 2'd0;
        ld_desc.first <= 1'b1;
        ld_desc.last <= 1'b0;
      end else if (sym_index[pick_slot] == 11'd1) begin
        ld_desc.kind <= KIND_LTF2;
        ld_desc.mcs <= 2'd0;
        ld_desc.first <= 1'b0;
        ld_desc.last <= 1'b1;
      end else if (sym_index[pick_slot] <= LAST_HEADER_INDEX) begin
        ld_desc.kind <= KIND_PHR;
        ld_desc.mcs <= 2'd0;
        ld_desc.first <= sym_index[pick_slot] == 11'd2;
        ld_desc.last <= sym_index[pick_slot] == LAST_HEADER_INDEX;
      end else begin
        ld_desc.kind <= KIND_PSDU;
        ld_desc.mcs <= payload_mcs[pick_slot];
        ld_desc.first <= sym_index[pick_slot] == 11'd5;
        ld_desc.last <= sym_index[pick_slot] == last_index[pick_slot];
      end
    end
  end

  // Read data into the load stream
  always_ff @(posedge clk) begin
    if (rst) begin
      read_granted <= 2'b00;
      ld_valid <= 1'b0;
    end else begin
      read_granted <= {read_granted[0], reading && rd_gnt};
      ld_valid <= read_granted[1];
    end
  end

  always_ff @(posedge clk) begin
    granted_sample[0] <= read_sample;
    granted_sample[1] <= granted_sample[0];
    ld_addr <= granted_sample[1];
    ld_data <= rd_data;
  end

  // The load ends once its last sample is in the FFT, so ld_ready is current again
  assign load_end = ld_valid && ld_addr == 7'd127;

  // Protocol checks
  assert property (@(posedge clk) disable iff (rst) ld_valid |-> ld_ready);

endmodule
