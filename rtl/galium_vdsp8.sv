// Galium-VDSP top: eight-thread vector DSP with its banks, streams and register port.
module galium_vdsp8
  import galium_pkg::*;
#(
  parameter int THREADS = 8
) (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic clk_cfg,
  input  logic rst_cfg_n,

  // INPUT STREAM
  input  logic [63:0] s_axis_tdata,
  input  logic [3:0] s_axis_tuser,
  input  logic s_axis_tlast,
  input  logic s_axis_tvalid,
  output logic s_axis_tready,

  // OUTPUT STREAM
  output logic [63:0] m_axis_tdata,
  output logic [3:0] m_axis_tuser,
  output logic m_axis_tlast,
  output logic m_axis_tvalid,
  input  logic m_axis_tready,

  // LOAD PORT
  input  logic [31:0] ld_data,
  input  logic ld_valid,
  output logic ld_ready,

  // REGISTER PORT
  input  logic cfg_req,
  input  logic cfg_we,
  input  logic [15:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic cfg_ack,
  output logic irq_frame_done,

  // TEST
  input  logic test_mode,
  input  logic scan_en,
  input  logic [8:0] scan_in,
  output logic [8:0] scan_out
);

  localparam int THREAD_BITS = $clog2(THREADS);

  // RESETS
  logic core_reset_async_n;
  logic core_reset_registered;
  logic core_reset_n;
  logic cfg_reset_n;

  reset_sync u_core_reset_sync (
    .clk(clk_core),
    .rst_in_n(rst_core_n),
    .test_mode(test_mode),
    .rst_out_n(core_reset_async_n)
  );

  // The core logic takes this extra stage as a synchronous reset, so that no
  // register in front of an SRAM pin changes between clock edges.
  always_ff @(posedge clk_core) begin
    core_reset_registered <= core_reset_async_n;
  end

  assign core_reset_n = test_mode ? core_reset_async_n : core_reset_registered;

  reset_sync u_cfg_reset_sync (
    .clk(clk_cfg),
    .rst_in_n(rst_cfg_n),
    .test_mode(test_mode),
    .rst_out_n(cfg_reset_n)
  );

  // Chains are stitched in the flow
  assign scan_out = '0;

  // SCHEDULER AND DECODE
  logic [THREADS-1:0] frame_pending;
  logic [THREADS-1:0] wake;
  logic [THREADS-1:0] eof;
  logic [THREADS-1:0] window_offset_one;
  logic issue_valid;
  logic [THREAD_BITS-1:0] issue_thread;
  logic [THREADS-1:0] issue_select;
  logic [OP_BITS-1:0] issue_op;
  logic [DATA_BANKS-1:0] issue_reads;
  logic [DATA_BANKS-1:0] bank_reserved;
  logic [DATA_BANKS-1:0] bank_slot_taken;
  logic op_list_reserved;
  logic op_list_slot_taken;
  logic fetch_read;
  logic [BANK_ADDR_BITS-1:0] fetch_address;
  logic wake_fetch_request;
  logic [BANK_ADDR_BITS-1:0] wake_fetch_address;
  logic wake_fetch_grant;
  logic [OP_BITS-1:0] op_read_data;
  logic [THREADS-1:0] thread_active;
  logic issue_event;
  logic bank_conflict_event;
  logic thread_wake_event;
  logic [THREADS-1:0] current_input_slot;
  logic [THREADS-1:0] current_output_half;
  logic [1:0] coef_read;
  logic [BANK_ADDR_BITS-1:0] coef_read_address;
  logic [1:0] state_read;
  logic [BANK_ADDR_BITS-1:0] state_read_address;
  logic frame_read;
  logic [BANK_ADDR_BITS-1:0] frame_read_address;
  logic [1:0] state_write;
  logic state_write_copy;
  logic [BANK_ADDR_BITS-1:0] state_write_address;
  logic frame_write;
  logic [BANK_ADDR_BITS-1:0] frame_write_address;

  // DATAPATH CONTROL
  logic dec_valid;
  kind_t dec_kind;
  logic [THREAD_BITS-1:0] dec_thread;
  logic [1:0] dec_read_reg0;
  logic [1:0] dec_read_reg1;
  logic [1:0] dec_read_reg2;
  logic [1:0] dec_window_offset;
  logic dec_coef_vector;
  logic [1:0] dec_coef_element;
  logic dec_load;
  logic [1:0] dec_load_reg;
  logic [2:0] dec_load_bank;
  logic [4:0] dec_shift;
  logic dec_clear;
  logic [1:0] dec_dest_reg;
  logic [WORD_BITS-1:0] store_data;
  logic write_through;

  // BANK READ DATA
  logic [WORD_BITS-1:0] coef_data0;
  logic [WORD_BITS-1:0] coef_data1;
  logic [WORD_BITS-1:0] state_data0;
  logic [WORD_BITS-1:0] state_data1;
  logic [WORD_BITS-1:0] frame_data;

  // FRAME TRACKER PORTS
  logic [THREADS-1:0] thread_enable;
  logic frame_written;
  logic frame_discarded_event;
  logic [3:0] frame_band;
  logic [THREADS-1:0] band_open;
  logic [THREADS-1:0] band_slot_free;
  logic [THREADS-1:0] band_write_slot;
  logic half_ready;
  logic [3:0] half_ready_band;
  logic half_ready_half;
  logic half_sent;
  logic [3:0] half_sent_band;
  logic half_sent_half;

  // REGISTER PORT CROSSING
  logic cross_request;
  logic cross_write;
  logic [15:0] cross_address;
  logic [31:0] cross_write_data;
  logic cross_acknowledge;
  logic [31:0] cross_read_data;
  logic core_irq;

  // LOAD DESCRIPTOR
  logic load_start;
  logic [1:0] load_bank;
  logic [7:0] load_first;
  logic [7:0] load_count;
  logic load_busy;
  logic [8:0] load_remaining;

  // BANK REQUESTERS
  // Index order per bank: coefficient and state banks take the load port
  // then the register port; the frame buffer takes the input stream, the
  // output stream, then the register port; the op list takes wake fetches
  // then the register port.
  logic [1:0] coef0_req;
  logic [1:0] coef0_write;
  logic [1:0][7:0] coef0_address;
  logic [1:0][63:0] coef0_write_data;
  logic [1:0][63:0] coef0_bit_mask;
  logic [1:0] coef0_grant;
  logic [1:0] coef1_req;
  logic [1:0] coef1_write;
  logic [1:0][7:0] coef1_address;
  logic [1:0][63:0] coef1_write_data;
  logic [1:0][63:0] coef1_bit_mask;
  logic [1:0] coef1_grant;
  logic [1:0] state0_req;
  logic [1:0] state0_write;
  logic [1:0][7:0] state0_address;
  logic [1:0][63:0] state0_write_data;
  logic [1:0][63:0] state0_bit_mask;
  logic [1:0] state0_grant;
  logic [1:0] state1_req;
  logic [1:0] state1_write;
  logic [1:0][7:0] state1_address;
  logic [1:0][63:0] state1_write_data;
  logic [1:0][63:0] state1_bit_mask;
  logic [1:0] state1_grant;
  logic [2:0] frame_req;
  logic [2:0] frame_write_req;
  logic [2:0][7:0] frame_address;
  logic [2:0][63:0] frame_write_data;
  logic [2:0][63:0] frame_bit_mask;
  logic [2:0] frame_grant;
  logic [1:0] ops_req;
  logic [1:0] ops_write;
  logic [1:0][7:0] ops_address;
  logic [1:0][31:0] ops_write_data;
  logic [1:0] ops_grant;

  // SCHEDULER
  scheduler #(
    .THREADS(THREADS)
  ) u_scheduler (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .test_enable(scan_en),
    .frame_pending(frame_pending),
    .wake(wake),
    .eof(eof),
    .window_offset_one(window_offset_one),
    .issue_valid(issue_valid),
    .issue_thread(issue_thread),
    .issue_select(issue_select),
    .issue_op(issue_op),
    .issue_reads(issue_reads),
    .bank_reserved(bank_reserved),
    .bank_slot_taken(bank_slot_taken),
    .op_list_reserved(op_list_reserved),
    .op_list_slot_taken(op_list_slot_taken),
    .fetch_read(fetch_read),
    .fetch_address(fetch_address),
    .wake_fetch_request(wake_fetch_request),
    .wake_fetch_address(wake_fetch_address),
    .wake_fetch_grant(wake_fetch_grant),
    .op_read_data(op_read_data),
    .thread_active(thread_active),
    .issue_event(issue_event),
    .bank_conflict_event(bank_conflict_event),
    .thread_wake_event(thread_wake_event)
  );

  // DECODE
  decode #(
    .THREADS(THREADS)
  ) u_decode (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .test_enable(scan_en),
    .issue_valid(issue_valid),
    .issue_thread(issue_thread),
    .issue_select(issue_select),
    .issue_op(issue_op),
    .issue_reads(issue_reads),
    .wake(wake),
    .window_offset_one(window_offset_one),
    .current_input_slot(current_input_slot),
    .current_output_half(current_output_half),
    .coef_read(coef_read),
    .coef_read_address(coef_read_address),
    .state_read(state_read),
    .state_read_address(state_read_address),
    .frame_read(frame_read),
    .frame_read_address(frame_read_address),
    .state_write(state_write),
    .state_write_copy(state_write_copy),
    .state_write_address(state_write_address),
    .frame_write(frame_write),
    .frame_write_address(frame_write_address),
    .dec_valid(dec_valid),
    .dec_kind(dec_kind),
    .dec_thread(dec_thread),
    .dec_read_reg0(dec_read_reg0),
    .dec_read_reg1(dec_read_reg1),
    .dec_read_reg2(dec_read_reg2),
    .dec_window_offset(dec_window_offset),
    .dec_coef_vector(dec_coef_vector),
    .dec_coef_element(dec_coef_element),
    .dec_load(dec_load),
    .dec_load_reg(dec_load_reg),
    .dec_load_bank(dec_load_bank),
    .dec_shift(dec_shift),
    .dec_clear(dec_clear),
    .dec_dest_reg(dec_dest_reg)
  );

  // DATAPATH
  datapath #(
    .THREADS(THREADS)
  ) u_datapath (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .test_enable(scan_en),
    .dec_valid(dec_valid),
    .dec_kind(dec_kind),
    .dec_thread(dec_thread),
    .dec_read_reg0(dec_read_reg0),
    .dec_read_reg1(dec_read_reg1),
    .dec_read_reg2(dec_read_reg2),
    .dec_window_offset(dec_window_offset),
    .dec_coef_vector(dec_coef_vector),
    .dec_coef_element(dec_coef_element),
    .dec_load(dec_load),
    .dec_load_reg(dec_load_reg),
    .dec_load_bank(dec_load_bank),
    .dec_shift(dec_shift),
    .dec_clear(dec_clear),
    .dec_dest_reg(dec_dest_reg),
    .coef_data0(coef_data0),
    .coef_data1(coef_data1),
    .state_data0(state_data0),
    .state_data1(state_data1),
    .frame_data(frame_data),
    .store_data(store_data),
    .write_through(write_through)
  );

  // FRAME TRACKER
  frame_tracker #(
    .THREADS(THREADS)
  ) u_frame_tracker (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .thread_enable(thread_enable),
    .frame_written(frame_written),
    .frame_band(frame_band),
    .band_open(band_open),
    .band_slot_free(band_slot_free),
    .band_write_slot(band_write_slot),
    .wake(wake),
    .eof(eof),
    .frame_pending(frame_pending),
    .current_input_slot(current_input_slot),
    .current_output_half(current_output_half),
    .half_ready(half_ready),
    .half_ready_band(half_ready_band),
    .half_ready_half(half_ready_half),
    .half_sent(half_sent),
    .half_sent_band(half_sent_band),
    .half_sent_half(half_sent_half)
  );

  // COEFFICIENT BANKS
  bank_arbiter #(
    .PORTS(2)
  ) u_coef_bank0 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .test_enable(scan_en),
    .pipe_read(coef_read[0]),
    .pipe_read_address(coef_read_address),
    .pipe_write(1'b0),
    .pipe_write_copy(1'b0),
    .pipe_write_address('0),
    .store_data('0),
    .copy_data('0),
    .slot_taken(bank_slot_taken[BANK_COEF0]),
    .reserved(bank_reserved[BANK_COEF0]),
    .port_req(coef0_req),
    .port_write(coef0_write),
    .port_address(coef0_address),
    .port_write_data(coef0_write_data),
    .port_bit_mask(coef0_bit_mask),
    .port_grant(coef0_grant),
    .read_data(coef_data0)
  );

  bank_arbiter #(
    .PORTS(2)
  ) u_coef_bank1 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .test_enable(scan_en),
    .pipe_read(coef_read[1]),
    .pipe_read_address(coef_read_address),
    .pipe_write(1'b0),
    .pipe_write_copy(1'b0),
    .pipe_write_address('0),
    .store_data('0),
    .copy_data('0),
    .slot_taken(bank_slot_taken[BANK_COEF1]),
    .reserved(bank_reserved[BANK_COEF1]),
    .port_req(coef1_req),
    .port_write(coef1_write),
    .port_address(coef1_address),
    .port_write_data(coef1_write_data),
    .port_bit_mask(coef1_bit_mask),
    .port_grant(coef1_grant),
    .read_data(coef_data1)
  );

  // STATE BANKS
  bank_arbiter #(
    .PORTS(2)
  ) u_state_bank0 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .test_enable(scan_en),
    .pipe_read(state_read[0]),
    .pipe_read_address(state_read_address),
    .pipe_write(state_write[0]),
    .pipe_write_copy(state_write_copy),
    .pipe_write_address(state_write_address),
    .store_data(store_data),
    .copy_data(frame_data),
    .slot_taken(bank_slot_taken[BANK_STATE0]),
    .reserved(bank_reserved[BANK_STATE0]),
    .port_req(state0_req),
    .port_write(state0_write),
    .port_address(state0_address),
    .port_write_data(state0_write_data),
    .port_bit_mask(state0_bit_mask),
    .port_grant(state0_grant),
    .read_data(state_data0)
  );

  bank_arbiter #(
    .PORTS(2)
  ) u_state_bank1 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .test_enable(scan_en),
    .pipe_read(state_read[1]),
    .pipe_read_address(state_read_address),
    .pipe_write(state_write[1]),
    .pipe_write_copy(state_write_copy),
    .pipe_write_address(state_write_address),
    .store_data(store_data),
    .copy_data(frame_data),
    .slot_taken(bank_slot_taken[BANK_STATE1]),
    .reserved(bank_reserved[BANK_STATE1]),
    .port_req(state1_req),
    .port_write(state1_write),
    .port_address(state1_address),
    .port_write_data(state1_write_data),
    .port_bit_mask(state1_bit_mask),
    .port_grant(state1_grant),
    .read_data(state_data1)
  );

  // FRAME BUFFER
  bank_arbiter #(
    .PORTS(3)
  ) u_frame_buffer (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .test_enable(scan_en),
    .pipe_read(frame_read),
    .pipe_read_address(frame_read_address),
    .pipe_write(frame_write),
    .pipe_write_copy(1'b0),
    .pipe_write_address(frame_write_address),
    .store_data(store_data),
    .copy_data('0),
    .slot_taken(bank_slot_taken[BANK_FRAME]),
    .reserved(bank_reserved[BANK_FRAME]),
    .port_req(frame_req),
    .port_write(frame_write_req),
    .port_address(frame_address),
    .port_write_data(frame_write_data),
    .port_bit_mask(frame_bit_mask),
    .port_grant(frame_grant),
    .read_data(frame_data)
  );

  // OP LIST
  assign ops_req[0] = wake_fetch_request;
  assign ops_write[0] = 1'b0;
  assign ops_address[0] = wake_fetch_address;
  assign ops_write_data[0] = '0;
  assign wake_fetch_grant = ops_grant[0];

  op_store #(
    .PORTS(2)
  ) u_op_store (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .test_enable(scan_en),
    .fetch_read(fetch_read),
    .fetch_address(fetch_address),
    .slot_taken(op_list_slot_taken),
    .reserved(op_list_reserved),
    .port_req(ops_req),
    .port_write(ops_write),
    .port_address(ops_address),
    .port_write_data(ops_write_data),
    .port_grant(ops_grant),
    .read_data(op_read_data)
  );

  // INPUT STREAM
  stream_in #(
    .THREADS(THREADS)
  ) u_stream_in (
    .clk(clk_core),
    .core_reset_n(core_reset_n),
    .core_reset_async_n(core_reset_async_n),
    .test_enable(scan_en),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .band_open(band_open),
    .band_slot_free(band_slot_free),
    .band_write_slot(band_write_slot),
    .frame_written(frame_written),
    .frame_band(frame_band),
    .frame_discarded(frame_discarded_event),
    .frame_req(frame_req[0]),
    .frame_write(frame_write_req[0]),
    .frame_address(frame_address[0]),
    .frame_write_data(frame_write_data[0]),
    .frame_bit_mask(frame_bit_mask[0]),
    .frame_grant(frame_grant[0])
  );

  // OUTPUT STREAM
  stream_out #(
    .THREADS(THREADS)
  ) u_stream_out (
    .clk(clk_core),
    .core_reset_n(core_reset_n),
    .core_reset_async_n(core_reset_async_n),
    .test_enable(scan_en),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tuser(m_axis_tuser),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .half_ready(half_ready),
    .ready_band(half_ready_band),
    .ready_half(half_ready_half),
    .half_sent(half_sent),
    .sent_band(half_sent_band),
    .sent_half(half_sent_half),
    .frame_req(frame_req[1]),
    .frame_write(frame_write_req[1]),
    .frame_address(frame_address[1]),
    .frame_write_data(frame_write_data[1]),
    .frame_bit_mask(frame_bit_mask[1]),
    .frame_grant(frame_grant[1]),
    .frame_read_data(frame_data)
  );

  // LOAD PORT
  load_port u_load_port (
    .clk(clk_core),
    .core_reset_n(core_reset_n),
    .core_reset_async_n(core_reset_async_n),
    .test_enable(scan_en),
    .ld_data(ld_data),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .load_start(load_start),
    .load_bank(load_bank),
    .load_first(load_first),
    .load_count(load_count),
    .load_busy(load_busy),
    .load_remaining(load_remaining),
    .coef0_req(coef0_req[0]),
    .coef0_write(coef0_write[0]),
    .coef0_address(coef0_address[0]),
    .coef0_write_data(coef0_write_data[0]),
    .coef0_bit_mask(coef0_bit_mask[0]),
    .coef0_grant(coef0_grant[0]),
    .coef1_req(coef1_req[0]),
    .coef1_write(coef1_write[0]),
    .coef1_address(coef1_address[0]),
    .coef1_write_data(coef1_write_data[0]),
    .coef1_bit_mask(coef1_bit_mask[0]),
    .coef1_grant(coef1_grant[0]),
    .state0_req(state0_req[0]),
    .state0_write(state0_write[0]),
    .state0_address(state0_address[0]),
    .state0_write_data(state0_write_data[0]),
    .state0_bit_mask(state0_bit_mask[0]),
    .state0_grant(state0_grant[0]),
    .state1_req(state1_req[0]),
    .state1_write(state1_write[0]),
    .state1_address(state1_address[0]),
    .state1_write_data(state1_write_data[0]),
    .state1_bit_mask(state1_bit_mask[0]),
    .state1_grant(state1_grant[0])
  );

  // REGISTER PORT
  cfg_port #(
    .THREADS(THREADS)
  ) u_cfg_port (
    .clk(clk_cfg),
    .cfg_reset_n(cfg_reset_n),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rdata(cfg_rdata),
    .cfg_ack(cfg_ack),
    .irq_frame_done(irq_frame_done),
    .cross_request(cross_request),
    .cross_write(cross_write),
    .cross_address(cross_address),
    .cross_write_data(cross_write_data),
    .cross_acknowledge(cross_acknowledge),
    .cross_read_data(cross_read_data),
    .core_irq(core_irq),
    .core_reset_n(core_reset_n)
  );

  core_regs #(
    .THREADS(THREADS)
  ) u_core_regs (
    .clk(clk_core),
    .core_reset_n(core_reset_n),
    .test_enable(scan_en),
    .cross_request(cross_request),
    .cross_write(cross_write),
    .cross_address(cross_address),
    .cross_write_data(cross_write_data),
    .cross_acknowledge(cross_acknowledge),
    .cross_read_data(cross_read_data),
    .irq_level(core_irq),
    .thread_enable(thread_enable),
    .thread_active(thread_active),
    .issue(issue_event),
    .eof(eof),
    .event_bank_conflict(bank_conflict_event),
    .event_write_through(write_through),
    .event_thread_wake(thread_wake_event),
    .event_frame_discarded(frame_discarded_event),
    .load_start(load_start),
    .load_bank(load_bank),
    .load_first(load_first),
    .load_count(load_count),
    .load_busy(load_busy),
    .load_remaining(load_remaining),
    .coef0_req(coef0_req[1]),
    .coef0_write(coef0_write[1]),
    .coef0_address(coef0_address[1]),
    .coef0_write_data(coef0_write_data[1]),
    .coef0_bit_mask(coef0_bit_mask[1]),
    .coef0_grant(coef0_grant[1]),
    .coef0_read_data(coef_data0),
    .coef1_req(coef1_req[1]),
    .coef1_write(coef1_write[1]),
    .coef1_address(coef1_address[1]),
    .coef1_write_data(coef1_write_data[1]),
    .coef1_bit_mask(coef1_bit_mask[1]),
    .coef1_grant(coef1_grant[1]),
    .coef1_read_data(coef_data1),
    .state0_req(state0_req[1]),
    .state0_write(state0_write[1]),
    .state0_address(state0_address[1]),
    .state0_write_data(state0_write_data[1]),
    .state0_bit_mask(state0_bit_mask[1]),
    .state0_grant(state0_grant[1]),
    .state0_read_data(state_data0),
    .state1_req(state1_req[1]),
    .state1_write(state1_write[1]),
    .state1_address(state1_address[1]),
    .state1_write_data(state1_write_data[1]),
    .state1_bit_mask(state1_bit_mask[1]),
    .state1_grant(state1_grant[1]),
    .state1_read_data(state_data1),
    .frame_req(frame_req[2]),
    .frame_write(frame_write_req[2]),
    .frame_address(frame_address[2]),
    .frame_write_data(frame_write_data[2]),
    .frame_bit_mask(frame_bit_mask[2]),
    .frame_grant(frame_grant[2]),
    .frame_read_data(frame_data),
    .ops_req(ops_req[1]),
    .ops_write(ops_write[1]),
    .ops_address(ops_address[1]),
    .ops_write_data(ops_write_data[1]),
    .ops_grant(ops_grant[1]),
    .ops_read_data(op_read_data)
  );

endmodule
