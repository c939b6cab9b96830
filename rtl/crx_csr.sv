// Register block: AXI4-Lite slave, configuration, interrupt and the internal resets
//
// The slave takes one access at a time, a write when address and data are both valid and a read
// otherwise, with registered ready outputs. Registers held in clk_ctl answer at once, and core-backed
// addresses go through a request to the core side, which answers one clk_ctl cycle later. A core reset
// request first stops core-backed accesses, waits for one in progress, and only then asserts core_rst.
module crx_csr (
  input  logic             clk_ctl,
  input  logic             clk_core,
  input  logic             rst_ctl_n,
  input  logic             rst_core_n,
  input  logic             test_mode,
  output logic             ctl_rst,
  output logic             core_rst,

  input  logic [11:0]      s_axil_awaddr,
  input  logic             s_axil_awvalid,
  output logic             s_axil_awready,
  input  logic [31:0]      s_axil_wdata,
  input  logic [3:0]       s_axil_wstrb,
  input  logic             s_axil_wvalid,
  output logic             s_axil_wready,
  output logic [1:0]       s_axil_bresp,
  output logic             s_axil_bvalid,
  input  logic             s_axil_bready,
  input  logic [11:0]      s_axil_araddr,
  input  logic             s_axil_arvalid,
  output logic             s_axil_arready,
  output logic [31:0]      s_axil_rdata,
  output logic [1:0]       s_axil_rresp,
  output logic             s_axil_rvalid,
  input  logic             s_axil_rready,
  output logic             irq,

  output logic [7:0]       stf_threshold,
  output logic [15:0]      bin_period,
  output logic [3:0]       slot_enable,
  output logic [3:0][2:0]  slot_bin_cfg,
  output logic [3:0][31:0] cca_threshold,

  output logic [3:0]       abort_cmd,
  input  logic [3:0][1:0]  slot_state,
  input  logic [3:0][1:0]  slot_frame_id,
  input  logic [3:0]       cca_clear,
  output logic [2:0]       bin_rd_index,
  input  logic [47:0]      bin_rd_power,
  input  logic             bin_latch_event,
  input  logic             ev_frame_ok,
  input  logic             ev_hcs_error,
  input  logic             ev_aborted,
  input  logic             ev_overflow,
  input  logic             ev_rx_frame_error,
  input  logic             ev_rx_sample_lost,
  input  logic             rx_in_reset,
  input  logic             lat_valid,
  input  logic [15:0]      lat_cycles
);

  localparam logic [31:0] BLOCK_ID = 32'h4352_5801;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    CLASS_CONTROL,
    CLASS_CORE,
    CLASS_UNMAPPED
  } address_class_t;

  typedef enum logic [2:0] {
    IDLE,
    WRITE_TAKE,
    READ_TAKE,
    CORE_WAIT,
    WRITE_RESPONSE,
    READ_RESPONSE
  } slave_state_t;

  function automatic address_class_t address_class(input logic [9:0] word);
    if (word <= 10'h004) begin
      return CLASS_CONTROL;
    end else if (word >= 10'h008 && word <= 10'h017) begin
      return word[1] ? CLASS_CORE : CLASS_CONTROL;
    end else if (word >= 10'h020 && word <= 10'h036) begin
      return CLASS_CORE;
    end else if (word == 10'h03F) begin
      return CLASS_CONTROL;
    end
    return CLASS_UNMAPPED;
  endfunction

  // Reset synchronizers, bypassed in test mode
  logic ctl_reset_n_sync;
  logic core_reset_n_sync;
  logic core_request_reset;
  logic core_rst_q;

  crx_sync2 u_ctl_reset_sync (
    .clk (clk_ctl),
    .d   (rst_ctl_n),
    .q   (ctl_reset_n_sync)
  );

  crx_sync2 u_core_reset_sync (
    .clk (clk_ctl),
    .d   (rst_core_n),
    .q   (core_reset_n_sync)
  );

  // Each pin enters the bypass only through a kept term that test_mode gates. Written as a plain select,
  // synthesis may add the consensus term (pin and functional side), which leaves the pin a live path into
  // the reset logic while test_mode is low.
  (* keep *) logic ctl_reset_forced;
  (* keep *) logic core_reset_forced;

  assign ctl_reset_forced = test_mode & ~rst_ctl_n;
  assign core_reset_forced = test_mode & ~rst_core_n;
  assign ctl_rst = ctl_reset_forced | (~test_mode & ~ctl_reset_n_sync);
  assign core_request_reset = core_reset_forced | (~test_mode & ~core_reset_n_sync);
  assign core_rst = core_reset_forced | (~test_mode & core_rst_q);

  // Slave state
  slave_state_t   state;
  logic [9:0]     access_word;
  logic [31:0]    access_data;
  logic [3:0]     access_strobe;
  logic           access_write;
  address_class_t access_class;
  logic           write_ready;
  logic           read_ready;
  logic           core_request;
  logic           core_response;
  logic [31:0]    core_response_data;
  logic [4:0]     irq_event;
  logic           core_blocked;
  logic           core_busy;
  logic           write_accept;
  logic           read_accept;

  assign access_class = address_class(access_word);
  assign core_blocked = core_request_reset | core_rst_q;
  assign core_busy = ((state == WRITE_TAKE || state == READ_TAKE) && access_class == CLASS_CORE)
    || state == CORE_WAIT;
  assign write_accept = s_axil_awvalid & s_axil_wvalid
    & ~(address_class(s_axil_awaddr[11:2]) == CLASS_CORE && core_blocked);
  assign read_accept = s_axil_arvalid & ~(address_class(s_axil_araddr[11:2]) == CLASS_CORE && core_blocked);

  // Core reset sequencing
  always_ff @(posedge clk_ctl) begin
    if (ctl_rst) begin
      core_rst_q <= core_request_reset;
    end else begin
      core_rst_q <= core_request_reset & (core_rst_q | ~core_busy);
    end
  end

  // Configuration registers
  logic [4:0]  irq_enable;
  logic [4:0]  irq_status;
  logic [4:0]  irq_clear;
  logic        control_write;

  assign control_write = state == WRITE_TAKE && access_class == CLASS_CONTROL;
  assign irq_clear = (control_write && access_word == 10'h004 && access_strobe[0]) ? access_data[4:0] : 5'd0;

  always_ff @(posedge clk_ctl) begin
    if (ctl_rst) begin
      stf_threshold <= 8'h40;
      bin_period <= 16'h0960;
      irq_enable <= '0;
      irq_status <= '0;
      slot_enable <= '0;
      slot_bin_cfg <= '0;
      cca_threshold <= '1;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_event;
      if (control_write) begin
        if (access_word == 10'h001 && access_strobe[0]) begin
          stf_threshold <= access_data[7:0];
        end
        if (access_word == 10'h002) begin
          for (int b = 0; b < 2; b++) begin
            if (access_strobe[b]) begin
              bin_period[8*b +: 8] <= access_data[8*b +: 8];
            end
          end
        end
        if (access_word == 10'h003 && access_strobe[0]) begin
          irq_enable <= access_data[4:0];
        end
        for (int s = 0; s < 4; s++) begin
          if (access_word == 10'(8 + 4 * s) && access_strobe[0]) begin
            slot_enable[s] <= access_data[0];
            slot_bin_cfg[s] <= access_data[6:4];
          end
          if (access_word == 10'(9 + 4 * s)) begin
            for (int b = 0; b < 4; b++) begin
              if (access_strobe[b]) begin
                cca_threshold[s][8*b +: 8] <= access_data[8*b +: 8];
              end
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (ctl_rst) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // REVISION (0x0FC) names the release: [15:8] major, [7:0] minor, so release 1.4 reads 0x00000104. Each bit
  // is a constant module of its own (u_revision_NN), which the layout makes a tie cell of the same name.
  logic [31:0] revision;

  crx_revision_one  u_revision_00 (.value (revision[0]));
  crx_revision_zero u_revision_01 (.value (revision[1]));
  crx_revision_one  u_revision_02 (.value (revision[2]));
  crx_revision_zero u_revision_03 (.value (revision[3]));
  crx_revision_zero u_revision_04 (.value (revision[4]));
  crx_revision_zero u_revision_05 (.value (revision[5]));
  crx_revision_zero u_revision_06 (.value (revision[6]));
  crx_revision_zero u_revision_07 (.value (revision[7]));
  crx_revision_one  u_revision_08 (.value (revision[8]));
  crx_revision_zero u_revision_09 (.value (revision[9]));
  crx_revision_zero u_revision_10 (.value (revision[10]));
  crx_revision_zero u_revision_11 (.value (revision[11]));
  crx_revision_zero u_revision_12 (.value (revision[12]));
  crx_revision_zero u_revision_13 (.value (revision[13]));
  crx_revision_zero u_revision_14 (.value (revision[14]));
  crx_revision_zero u_revision_15 (.value (revision[15]));
  crx_revision_zero u_revision_16 (.value (revision[16]));
  crx_revision_zero u_revision_17 (.value (revision[17]));
  crx_revision_zero u_revision_18 (.value (revision[18]));
  crx_revision_zero u_revision_19 (.value (revision[19]));
  crx_revision_zero u_revision_20 (.value (revision[20]));
  crx_revision_zero u_revision_21 (.value (revision[21]));
  crx_revision_zero u_revision_22 (.value (revision[22]));
  crx_revision_zero u_revision_23 (.value (revision[23]));
  crx_revision_zero u_revision_24 (.value (revision[24]));
  crx_revision_zero u_revision_25 (.value (revision[25]));
  crx_revision_zero u_revision_26 (.value (revision[26]));
  crx_revision_zero u_revision_27 (.value (revision[27]));
  crx_revision_zero u_revision_28 (.value (revision[28]));
  crx_revision_zero u_revision_29 (.value (revision[29]));
  crx_revision_zero u_revision_30 (.value (revision[30]));
  crx_revision_zero u_revision_31 (.value (revision[31]));

  // Read data of clk_ctl registers
  logic [31:0] control_value;
  logic [1:0]  control_slot;

  assign control_slot = 2'(access_word[5:2] - 4'd2);

  always_comb begin
    control_value = '0;
    case (access_word)
      10'h000: control_value = BLOCK_ID;
      10'h001: control_value = {24'd0, stf_threshold};
      10'h002: control_value = {16'd0, bin_period};
      10'h003: control_value = {27'd0, irq_enable};
      10'h004: control_value = {27'd0, irq_status};
      10'h03F: control_value = revision;
      default: begin
        if (access_word[0]) begin
          control_value = cca_threshold[control_slot];
        end else begin
          control_value = {25'd0, slot_bin_cfg[control_slot], 3'd0, slot_enable[control_slot]};
        end
      end
    endcase
  end

  // Access sequencing
  always_ff @(posedge clk_ctl) begin
    if (ctl_rst) begin
      state <= IDLE;
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      core_request <= 1'b0;
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RESP_OKAY;
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= RESP_OKAY;
    end else begin
      case (state)
        IDLE: begin
          if (write_accept) begin
            state <= WRITE_TAKE;
            write_ready <= 1'b1;
          end else if (read_accept) begin
            state <= READ_TAKE;
            read_ready <= 1'b1;
          end
        end
        WRITE_TAKE: begin
          write_ready <= 1'b0;
          if (access_class == CLASS_CORE) begin
            state <= CORE_WAIT;
            core_request <= 1'b1;
          end else begin
            state <= WRITE_RESPONSE;
            s_axil_bvalid <= 1'b1;
            s_axil_bresp <= access_class == CLASS_UNMAPPED ? RESP_SLVERR : RESP_OKAY;
          end
        end
        READ_TAKE: begin
          read_ready <= 1'b0;
          if (access_class == CLASS_CORE) begin
            state <= CORE_WAIT;
            core_request <= 1'b1;
          end else begin
            state <= READ_RESPONSE;
            s_axil_rvalid <= 1'b1;
            s_axil_rresp <= access_class == CLASS_UNMAPPED ? RESP_SLVERR : RESP_OKAY;
          end
        end
        CORE_WAIT: begin
          core_request <= 1'b0;
          // The core reset can cut an access only in test mode, where the pin drives it directly
          if (core_response || core_rst) begin
            if (access_write) begin
              state <= WRITE_RESPONSE;
              s_axil_bvalid <= 1'b1;
              s_axil_bresp <= core_response ? RESP_OKAY : RESP_SLVERR;
            end else begin
              state <= READ_RESPONSE;
              s_axil_rvalid <= 1'b1;
              s_axil_rresp <= core_response ? RESP_OKAY : RESP_SLVERR;
            end
          end
        end
        WRITE_RESPONSE: begin
          if (s_axil_bready) begin
            state <= IDLE;
            s_axil_bvalid <= 1'b0;
          end
        end
        READ_RESPONSE: begin
          if (s_axil_rready) begin
            state <= IDLE;
            s_axil_rvalid <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (state == IDLE) begin
      if (write_accept) begin
        access_word <= s_axil_awaddr[11:2];
        access_data <= s_axil_wdata;
        access_strobe <= s_axil_wstrb;
        access_write <= 1'b1;
      end else if (read_accept) begin
        access_word <= s_axil_araddr[11:2];
        access_write <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_ctl) begin
    if (ctl_rst) begin
      s_axil_rdata <= '0;
    end else if (state == READ_TAKE && access_class != CLASS_CORE) begin
      s_axil_rdata <= access_class == CLASS_CONTROL ? control_value : 32'd0;
    end else if (state == CORE_WAIT && !access_write) begin
      s_axil_rdata <= core_response ? core_response_data : 32'd0;
    end
  end

  // Ready outputs fall in the same cycle as the register reset asserts
  assign s_axil_awready = write_ready & ~ctl_rst;
  assign s_axil_wready = write_ready & ~ctl_rst;
  assign s_axil_arready = read_ready & ~ctl_rst;

  crx_csr_core u_core (
    .clk               (clk_core),
    .rst               (core_rst),
    .request           (core_request),
    .request_write     (access_write),
    .request_address   (access_word),
    .request_abort     (access_data[0] & access_strobe[0]),
    .response          (core_response),
    .response_data     (core_response_data),
    .irq_event         (irq_event),
    .abort_cmd         (abort_cmd),
    .slot_state        (slot_state),
    .slot_frame_id     (slot_frame_id),
    .cca_clear         (cca_clear),
    .bin_rd_index      (bin_rd_index),
    .bin_rd_power      (bin_rd_power),
    .bin_latch_event   (bin_latch_event),
    .ev_frame_ok       (ev_frame_ok),
    .ev_hcs_error      (ev_hcs_error),
    .ev_aborted        (ev_aborted),
    .ev_overflow       (ev_overflow),
    .ev_rx_frame_error (ev_rx_frame_error),
    .ev_rx_sample_lost (ev_rx_sample_lost),
    .rx_in_reset       (rx_in_reset),
    .lat_valid         (lat_valid),
    .lat_cycles        (lat_cycles)
  );

  // Invariants
  no_core_access_in_reset : assert property (@(posedge clk_ctl) disable iff (ctl_rst)
    (state == WRITE_TAKE || state == READ_TAKE) && access_class == CLASS_CORE |-> !core_rst_q);
  write_first : assert property (@(posedge clk_ctl) disable iff (ctl_rst)
    state == IDLE && write_accept |=> state == WRITE_TAKE);

endmodule
