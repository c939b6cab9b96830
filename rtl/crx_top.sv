// Ibadan-CRX four-channel MR-OFDM receiver: samples in on rx_clk, decoded frames out on AXI4-Stream, registers on AXI4-Lite.
// The filter bank splits the 9.6 Msps input into eight 1.2 MHz channels; four slots follow chosen channels through
// detection, symbol buffering and the shared FFT, equalizer, demapper and decoder engines.
module crx_top #(
  parameter int ACS_COUNT = 8
) (
  // Clocks, resets and test
  input  logic        clk_core,
  input  logic        clk_ctl,
  input  logic        rx_clk,
  input  logic        rst_core_n,
  input  logic        rst_ctl_n,
  input  logic        rst_rx_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // Sample input
  input  logic [3:0]  rx_data,
  input  logic        rx_frame,

  // Frame output
  output logic [31:0] m_axis_tdata,
  output logic [3:0]  m_axis_tkeep,
  output logic [1:0]  m_axis_tid,
  output logic [1:0]  m_axis_tuser,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  // Registers
  input  logic [11:0] s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [11:0] s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq
);

  import crx_pkg::*;

  // Scan chains are stitched after placement; the ports stay tied until then
  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = 8'h00;

  // Resets
  logic ctl_rst;
  logic core_rst;
  logic rx_rst_n;
  logic rx_in_reset;

  crx_reset_sync u_rx_reset_sync (
    .clk       (rx_clk),
    .arst_n    (rst_rx_n),
    .test_mode (test_mode),
    .rst_n     (rx_rst_n)
  );

  // Registers and configuration
  logic [7:0]        stf_threshold;
  logic [15:0]       bin_period;
  logic [3:0]        slot_enable;
  logic [3:0][2:0]   slot_bin_cfg;
  logic [3:0][31:0]  cca_threshold;
  logic [2:0]        bin_rd_index;
  logic [47:0]       bin_rd_power;
  logic              bin_latch_event;
  logic [3:0]        cca_clear;
  logic [3:0][1:0]   slot_state;
  logic [3:0][1:0]   slot_frame_id;
  logic              ev_frame_ok;
  logic              ev_hcs_error;
  logic              ev_aborted;
  logic              ev_overflow;
  logic              ev_rx_frame_error;
  logic              ev_rx_sample_lost;
  logic              lat_valid;
  logic [15:0]       lat_cycles;
  logic [3:0]        abort_cmd;

  crx_csr u_csr (
    .clk_ctl           (clk_ctl),
    .clk_core          (clk_core),
    .rst_ctl_n         (rst_ctl_n),
    .rst_core_n        (rst_core_n),
    .test_mode         (test_mode),
    .ctl_rst           (ctl_rst),
    .core_rst          (core_rst),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .irq               (irq),
    .stf_threshold     (stf_threshold),
    .bin_period        (bin_period),
    .slot_enable       (slot_enable),
    .slot_bin_cfg      (slot_bin_cfg),
    .cca_threshold     (cca_threshold),
    .bin_rd_index      (bin_rd_index),
    .bin_rd_power      (bin_rd_power),
    .bin_latch_event   (bin_latch_event),
    .cca_clear         (cca_clear),
    .slot_state        (slot_state),
    .slot_frame_id     (slot_frame_id),
    .ev_frame_ok       (ev_frame_ok),
    .ev_hcs_error      (ev_hcs_error),
    .ev_aborted        (ev_aborted),
    .ev_overflow       (ev_overflow),
    .ev_rx_frame_error (ev_rx_frame_error),
    .ev_rx_sample_lost (ev_rx_sample_lost),
    .lat_valid         (lat_valid),
    .lat_cycles        (lat_cycles),
    .rx_in_reset       (rx_in_reset),
    .abort_cmd         (abort_cmd)
  );

  // Sample capture and clock crossing
  logic        capture_valid;
  logic [24:0] capture_data;
  logic        fifo_valid;
  logic [24:0] fifo_data;
  logic        fifo_overflow;

  crx_rx_capture u_capture (
    .rx_clk   (rx_clk),
    .rx_rst_n (rx_rst_n),
    .rx_data  (rx_data),
    .rx_frame (rx_frame),
    .wr_valid (capture_valid),
    .wr_data  (capture_data)
  );

  crx_rx_fifo u_rx_fifo (
    .rx_clk      (rx_clk),
    .rx_rst_n    (rx_rst_n),
    .wr_valid    (capture_valid),
    .wr_data     (capture_data),
    .clk         (clk_core),
    .rst         (core_rst),
    .rd_valid    (fifo_valid),
    .rd_data     (fifo_data),
    .rx_in_reset (rx_in_reset),
    .overflow    (fifo_overflow)
  );

  assign ev_rx_frame_error = fifo_valid & fifo_data[24];

  // Filter bank, channel FFT and bin power
  logic        pfb_valid;
  logic [2:0]  pfb_branch;
  logic [15:0] pfb_i;
  logic [15:0] pfb_q;
  logic        pfb_block_odd;
  logic        bin_valid;
  logic [2:0]  bin_index;
  logic [15:0] bin_i;
  logic [15:0] bin_q;

  crx_pfb u_pfb (
    .clk           (clk_core),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .in_valid      (fifo_valid),
    .in_i          (fifo_data[23:12]),
    .in_q          (fifo_data[11:0]),
    .out_valid     (pfb_valid),
    .out_branch    (pfb_branch),
    .out_i         (pfb_i),
    .out_q         (pfb_q),
    .out_block_odd (pfb_block_odd)
  );

  crx_chan_fft u_chan_fft (
    .clk          (clk_core),
    .rst          (core_rst),
    .in_valid     (pfb_valid),
    .in_branch    (pfb_branch),
    .in_i         (pfb_i),
    .in_q         (pfb_q),
    .in_block_odd (pfb_block_odd),
    .bin_valid    (bin_valid),
    .bin_index    (bin_index),
    .bin_i        (bin_i),
    .bin_q        (bin_q)
  );

  logic [3:0][2:0] slot_bin;

  crx_bin_power u_bin_power (
    .clk           (clk_core),
    .rst           (core_rst),
    .bin_valid     (bin_valid),
    .bin_index     (bin_index),
    .bin_i         (bin_i),
    .bin_q         (bin_q),
    .period        (bin_period),
    .cca_threshold (cca_threshold),
    .slot_bin      (slot_bin),
    .rd_index      (bin_rd_index),
    .rd_power      (bin_rd_power),
    .latch_event   (bin_latch_event),
    .cca_clear     (cca_clear)
  );

  // Channel converter and detectors
  logic [3:0]       slot_on;
  logic [3:0][15:0] slot_freq;
  logic [3:0]       slot_restart;
  logic             ddc_valid;
  logic [1:0]       ddc_slot;
  logic [15:0]      ddc_i;
  logic [15:0]      ddc_q;
  logic [3:0]       arm;
  logic [3:0]       found;
  logic [3:0][7:0]  ltf_offset;

  crx_ddc u_ddc (
    .clk          (clk_core),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .bin_valid    (bin_valid),
    .bin_index    (bin_index),
    .bin_i        (bin_i),
    .bin_q        (bin_q),
    .slot_on      (slot_on),
    .slot_bin     (slot_bin),
    .slot_freq    (slot_freq),
    .slot_restart (slot_restart),
    .out_valid    (ddc_valid),
    .out_slot     (ddc_slot),
    .out_i        (ddc_i),
    .out_q        (ddc_q)
  );

  crx_stf_detect u_stf0 (
    .clk        (clk_core),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .arm        (arm[0]),
    .in_valid   (ddc_valid && ddc_slot == 2'd0),
    .in_i       (ddc_i),
    .in_q       (ddc_q),
    .threshold  (stf_threshold),
    .found      (found[0]),
    .freq       (slot_freq[0]),
    .ltf_offset (ltf_offset[0])
  );

  crx_stf_detect u_stf1 (
    .clk        (clk_core),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .arm        (arm[1]),
    .in_valid   (ddc_valid && ddc_slot == 2'd1),
    .in_i       (ddc_i),
    .in_q       (ddc_q),
    .threshold  (stf_threshold),
    .found      (found[1]),
    .freq       (slot_freq[1]),
    .ltf_offset (ltf_offset[1])
  );

  crx_stf_detect u_stf2 (
    .clk        (clk_core),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .arm        (arm[2]),
    .in_valid   (ddc_valid && ddc_slot == 2'd2),
    .in_i       (ddc_i),
    .in_q       (ddc_q),
    .threshold  (stf_threshold),
    .found      (found[2]),
    .freq       (slot_freq[2]),
    .ltf_offset (ltf_offset[2])
  );

  crx_stf_detect u_stf3 (
    .clk        (clk_core),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .arm        (arm[3]),
    .in_valid   (ddc_valid && ddc_slot == 2'd3),
    .in_i       (ddc_i),
    .in_q       (ddc_q),
    .threshold  (stf_threshold),
    .found      (found[3]),
    .freq       (slot_freq[3]),
    .ltf_offset (ltf_offset[3])
  );

  // Symbol buffer
  logic [3:0]        slot_capture;
  logic [15:0]       core_cycle;
  logic [3:0]        sym_ready;
  logic [3:0]        sym_bank;
  logic [3:0][10:0]  sym_index;
  logic [3:0][1:0]   sym_frame_id;
  logic [3:0][15:0]  sym_stamp;
  logic [3:0]        sym_taken;
  logic [3:0]        overrun;
  logic              symbuf_rd_req;
  logic              symbuf_rd_bank;
  logic [8:0]        symbuf_rd_addr;
  logic              symbuf_rd_gnt;
  logic [31:0]       symbuf_rd_data;

  crx_symbol_buffer u_symbuf (
    .clk           (clk_core),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .in_valid      (ddc_valid),
    .in_slot       (ddc_slot),
    .in_i          (ddc_i),
    .in_q          (ddc_q),
    .found         (found),
    .ltf_offset    (ltf_offset),
    .slot_capture  (slot_capture),
    .slot_frame_id (slot_frame_id),
    .core_cycle    (core_cycle),
    .sym_ready     (sym_ready),
    .sym_bank      (sym_bank),
    .sym_index     (sym_index),
    .sym_frame_id  (sym_frame_id),
    .sym_stamp     (sym_stamp),
    .sym_taken     (sym_taken),
    .overrun       (overrun),
    .rd_req        (symbuf_rd_req),
    .rd_bank       (symbuf_rd_bank),
    .rd_addr       (symbuf_rd_addr),
    .rd_gnt        (symbuf_rd_gnt),
    .rd_data       (symbuf_rd_data)
  );

  // Scheduler
  logic        phr_valid;
  logic [1:0]  phr_slot;
  logic        phr_ok;
  logic [1:0]  phr_mcs;
  logic [10:0] phr_nsym;
  logic [3:0]  frame_closed;
  logic        ld_valid;
  logic [6:0]  ld_addr;
  logic [31:0] ld_data;
  desc_t       ld_desc;
  logic        ld_ready;
  logic [3:0]  slot_abort;
  logic [1:0]  abort_status;

  crx_scheduler u_sched (
    .clk           (clk_core),
    .rst           (core_rst),
    .slot_enable   (slot_enable),
    .slot_bin_cfg  (slot_bin_cfg),
    .abort_cmd     (abort_cmd),
    .found         (found),
    .sym_ready     (sym_ready),
    .sym_bank      (sym_bank),
    .sym_index     (sym_index),
    .sym_frame_id  (sym_frame_id),
    .sym_stamp     (sym_stamp),
    .sym_taken     (sym_taken),
    .overrun       (overrun),
    .rx_in_reset   (rx_in_reset),
    .phr_valid     (phr_valid),
    .phr_slot      (phr_slot),
    .phr_ok        (phr_ok),
    .phr_mcs       (phr_mcs),
    .phr_nsym      (phr_nsym),
    .frame_closed  (frame_closed),
    .slot_on       (slot_on),
    .arm           (arm),
    .slot_capture  (slot_capture),
    .slot_frame_id (slot_frame_id),
    .slot_bin      (slot_bin),
    .slot_restart  (slot_restart),
    .slot_state    (slot_state),
    .rd_req        (symbuf_rd_req),
    .rd_bank       (symbuf_rd_bank),
    .rd_addr       (symbuf_rd_addr),
    .rd_gnt        (symbuf_rd_gnt),
    .rd_data       (symbuf_rd_data),
    .core_cycle    (core_cycle),
    .ld_valid      (ld_valid),
    .ld_addr       (ld_addr),
    .ld_data       (ld_data),
    .ld_desc       (ld_desc),
    .ld_ready      (ld_ready),
    .slot_abort    (slot_abort),
    .abort_status  (abort_status)
  );

  // FFT engine and equalizer; the equalizer reads each finished symbol, pilots first
  logic        fft_sym_valid;
  desc_t       fft_desc;
  logic        eq_tone_read;
  logic [6:0]  eq_tone_index;
  logic        eq_sym_done;
  logic        fft_valid;
  logic [15:0] fft_i;
  logic [15:0] fft_q;

  crx_fft128 u_fft (
    .clk        (clk_core),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .ld_valid   (ld_valid),
    .ld_addr    (ld_addr),
    .ld_data    (ld_data),
    .ld_desc    (ld_desc),
    .ld_ready   (ld_ready),
    .sym_valid  (fft_sym_valid),
    .out_desc   (fft_desc),
    .tone_read  (eq_tone_read),
    .tone_index (eq_tone_index),
    .sym_done   (eq_sym_done),
    .out_valid  (fft_valid),
    .out_i      (fft_i),
    .out_q      (fft_q)
  );

  logic        eq_valid;
  logic [7:0]  eq_i;
  logic [7:0]  eq_q;
  desc_t       eq_desc;
  logic        eq_last;

  crx_equalizer u_eq (
    .clk           (clk_core),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .sym_valid     (fft_sym_valid),
    .in_desc       (fft_desc),
    .tone_read     (eq_tone_read),
    .tone_index    (eq_tone_index),
    .sym_done      (eq_sym_done),
    .in_valid      (fft_valid),
    .in_i          (fft_i),
    .in_q          (fft_q),
    .slot_frame_id (slot_frame_id),
    .out_valid     (eq_valid),
    .out_i         (eq_i),
    .out_q         (eq_q),
    .out_desc      (eq_desc),
    .out_last      (eq_last)
  );

  // Demapper and decoder
  logic        demap_valid;
  logic [3:0]  demap_soft0;
  logic [3:0]  demap_soft1;
  desc_t       demap_desc;
  logic        demap_last;
  logic        demap_ready;

  crx_demapper u_demap (
    .clk           (clk_core),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .in_valid      (eq_valid),
    .in_i          (eq_i),
    .in_q          (eq_q),
    .in_desc       (eq_desc),
    .in_last       (eq_last),
    .slot_frame_id (slot_frame_id),
    .out_valid     (demap_valid),
    .out_soft0     (demap_soft0),
    .out_soft1     (demap_soft1),
    .out_desc      (demap_desc),
    .out_last      (demap_last),
    .out_ready     (demap_ready)
  );

  logic        vit_valid;
  logic        vit_bit;
  desc_t       vit_desc;
  logic        vit_end;

  crx_viterbi #(
    .ACS_COUNT (ACS_COUNT)
  ) u_vit (
    .clk           (clk_core),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .in_valid      (demap_valid),
    .in_soft0      (demap_soft0),
    .in_soft1      (demap_soft1),
    .in_desc       (demap_desc),
    .in_last       (demap_last),
    .in_ready      (demap_ready),
    .slot_frame_id (slot_frame_id),
    .core_cycle    (core_cycle),
    .out_valid     (vit_valid),
    .out_bit       (vit_bit),
    .out_desc      (vit_desc),
    .out_end       (vit_end),
    .lat_valid     (lat_valid),
    .lat_cycles    (lat_cycles)
  );

  // Frame output
  crx_frame_out u_frame_out (
    .clk           (clk_core),
    .rst           (core_rst),
    .in_valid      (vit_valid),
    .in_bit        (vit_bit),
    .in_desc       (vit_desc),
    .in_end        (vit_end),
    .slot_frame_id (slot_frame_id),
    .slot_abort    (slot_abort),
    .abort_status  (abort_status),
    .phr_valid     (phr_valid),
    .phr_slot      (phr_slot),
    .phr_ok        (phr_ok),
    .phr_mcs       (phr_mcs),
    .phr_nsym      (phr_nsym),
    .frame_closed  (frame_closed),
    .ev_frame_ok   (ev_frame_ok),
    .ev_hcs_error  (ev_hcs_error),
    .ev_aborted    (ev_aborted),
    .ev_overflow   (ev_overflow),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready)
  );

  assign ev_rx_sample_lost = fifo_overflow;

endmodule
