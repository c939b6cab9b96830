// Symbol buffer: cuts each slot's sample stream into 128-sample windows and stores them in two banks.
// From found, a slot counts its samples from the estimated LTF start and writes the windows of LTF1 (from 48),
// LTF2 (from 176) and every later symbol (16 samples into its cyclic prefix) to bank sym_index & 1,
// words slot * 128 + n, then flags the symbol ready with its descriptor until the scheduler takes it.
// Writes go through a holding register and always win the bank; read data is registered per bank.
module crx_symbol_buffer (
  input  logic             clk,
  input  logic             rst,
  // Test enable of the SRAM clock gates, low where a unit bench leaves it open
  input  logic             scan_en = 1'b0,
  input  logic             in_valid,
  input  logic [1:0]       in_slot,
  input  logic [15:0]      in_i,
  input  logic [15:0]      in_q,
  input  logic [3:0]       found,
  input  logic [3:0][7:0]  ltf_offset,
  input  logic [3:0]       slot_capture,
  input  logic [3:0][1:0]  slot_frame_id,
  input  logic [15:0]      core_cycle,
  output logic [3:0]       sym_ready,
  output logic [3:0]       sym_bank,
  output logic [3:0][10:0] sym_index,
  output logic [3:0][1:0]  sym_frame_id,
  output logic [3:0][15:0] sym_stamp,
  input  logic [3:0]       sym_taken,
  output logic [3:0]       overrun,
  input  logic             rd_req,
  input  logic             rd_bank,
  input  logic [8:0]       rd_addr,
  output logic             rd_gnt,
  output logic [31:0]      rd_data
);

  // Window start of LTF1 after the LTF start, and the gap before each later symbol
  localparam logic signed [7:0] LTF1_START = 8'sd48;
  localparam logic signed [7:0] SYMBOL_GAP = 8'sd32;

  logic [3:0]       write_request;
  logic [3:0][8:0]  write_address;
  logic [3:0]       write_bank;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic                    sample;
    logic                    found_seen;
    logic                    capturing;
    logic                    running;
    logic signed [7:0]       position;
    logic [10:0]             index;
    logic                    window_bank;
    logic                    window_start;
    logic                    window_end;
    logic [1:0]              ready;
    logic [1:0][10:0]        ready_index;
    logic [1:0][15:0]        ready_stamp;
    logic [1:0][1:0]         ready_frame_id;
    logic                    oldest;
    logic                    select;
    logic                    take;
    logic                    overwrite;

    // The scheduler may raise slot_capture up to a cycle after found
    assign capturing    = slot_capture[s] | found_seen;
    assign sample       = in_valid && in_slot == 2'(s);
    assign window_bank  = index[0];
    assign window_start = sample && running && capturing && position == 8'sd0;
    assign window_end   = sample && running && capturing && position == 8'sd127;
    assign overwrite    = window_start && ready[window_bank];
    assign select       = ready[oldest] ? oldest : ~oldest;
    assign take         = sym_taken[s] && ready[select];

    assign write_request[s] = sample && running && capturing && !position[7];
    assign write_address[s] = {2'(s), position[6:0]};
    assign write_bank[s]    = window_bank;

    // Sample count from the LTF start; a sample arriving with found has index ltf_offset
    always_ff @(posedge clk) begin
      if (rst) begin
        running  <= 1'b0;
        position <= '0;
        index    <= '0;
      end else if (found[s]) begin
        running  <= 1'b1;
        position <= $signed(ltf_offset[s]) - LTF1_START + 8'(sample);
        index    <= '0;
      end else if (sample && running && !capturing) begin
        running <= 1'b0;
      end else if (window_end) begin
        position <= index == 11'd0 ? 8'sd0 : -SYMBOL_GAP;
        index    <= index + 11'd1;
      end else if (sample && running) begin
        position <= position + 8'sd1;
      end
    end

    // Ready symbols, at most one a bank
    always_ff @(posedge clk) begin
      if (rst) begin
        ready  <= '0;
        oldest <= 1'b0;
      end else begin
        for (int b = 0; b < 2; b++) begin
          if (window_end && window_bank == 1'(b))
            ready[b] <= 1'b1;
          else if ((take && select == 1'(b)) || (overwrite && window_bank == 1'(b)))
            ready[b] <= 1'b0;
        end
        if (window_end && !(ready[~window_bank] && !(take && select == ~window_bank)))
          oldest <= window_bank;
      end
    end

    always_ff @(posedge clk) begin
      if (window_end) begin
        ready_index[window_bank]    <= index;
        ready_stamp[window_bank]    <= core_cycle;
        ready_frame_id[window_bank] <= slot_frame_id[s];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        found_seen <= 1'b0;
        overrun[s] <= 1'b0;
      end else begin
        found_seen <= found[s];
        overrun[s] <= overwrite;
      end
    end

    assign sym_ready[s]    = |ready;
    assign sym_bank[s]     = select;
    assign sym_index[s]    = ready_index[select];
    assign sym_frame_id[s] = ready_frame_id[select];
    assign sym_stamp[s]    = ready_stamp[select];

    assert property (@(posedge clk) disable iff (rst) !found[s] || ltf_offset[s] < 8'd48);
  end

  // Write holding register
  logic        hold_valid;
  logic        hold_bank;
  logic [8:0]  hold_address;
  logic [31:0] hold_data;

  always_ff @(posedge clk) begin
    if (rst)
      hold_valid <= 1'b0;
    else
      hold_valid <= |write_request;
  end

  always_ff @(posedge clk) begin
    hold_bank    <= write_bank[in_slot];
    hold_address <= write_address[in_slot];
    hold_data    <= {in_i, in_q};
  end

  // Banks, writes first
  logic        write0;
  logic        write1;
  logic        read0;
  logic        read1;
  logic [31:0] bank0_data;
  logic [31:0] bank1_data;

  assign write0 = hold_valid && !hold_bank;
  assign write1 = hold_valid && hold_bank;
  assign rd_gnt = rd_req && !(hold_valid && hold_bank == rd_bank);
  assign read0  = rd_gnt && !rd_bank;
  assign read1  = rd_gnt && rd_bank;

  crx_sram_512x32 u_bank0 (
    .clk   (clk),
    .scan_en (scan_en),
    .cs    (write0 | read0),
    .we    (write0),
    .addr  (write0 ? hold_address : rd_addr),
    .wdata (hold_data),
    .rdata (bank0_data)
  );

  crx_sram_512x32 u_bank1 (
    .clk   (clk),
    .scan_en (scan_en),
    .cs    (write1 | read1),
    .we    (write1),
    .addr  (write1 ? hold_address : rd_addr),
    .wdata (hold_data),
    .rdata (bank1_data)
  );

  // Read data: each bank's output is taken by its own flop, the bank chosen after them
  logic        read_bank;
  logic        data_bank;
  logic [31:0] capture0;
  logic [31:0] capture1;

  always_ff @(posedge clk) begin
    read_bank <= rd_bank;
    data_bank <= read_bank;
    capture0  <= bank0_data;
    capture1  <= bank1_data;
  end

  assign rd_data = data_bank ? capture1 : capture0;

  // Captures follow selected reads
  capture0_read : assert property (@(posedge clk) disable iff (rst)
    $past(rd_gnt, 2) && !data_bank |-> $past((write0 | read0) && !write0, 2));
  capture1_read : assert property (@(posedge clk) disable iff (rst)
    $past(rd_gnt, 2) && data_bank |-> $past((write1 | read1) && !write1, 2));

endmodule
