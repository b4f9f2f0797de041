// Configuration-clock side of the register port.
module cfg_port #(
  parameter int THREADS = 8
) (
  input  logic         clk,
  input  logic         cfg_reset_n,

  // HOST PORT
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  output logic         cfg_ack,
  output logic         irq_frame_done,

  // CROSSING TO CLK_CORE
  output logic         cross_request,
  output logic         cross_write,
  output logic [15:0]  cross_address,
  output logic [31:0]  cross_write_data,
  input  logic         cross_acknowledge,
  input  logic [31:0]  cross_read_data,
  input  logic         core_irq,
  input  logic         core_reset_n
);

  localparam logic [7:0]  REVISION = 8'd2;
  localparam logic [31:0] ID_VALUE = {16'h4756, REVISION, 8'(THREADS)};

  // PIN REGISTERS
  logic        pin_request;
  logic        pin_write;
  logic [15:0] pin_address;
  logic [31:0] pin_write_data;

  always_ff @(posedge clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      pin_request <= 1'b0;
    end else begin
      pin_request <= cfg_req;
    end
  end

  always_ff @(posedge clk) begin
    pin_write <= cfg_we;
    pin_address <= cfg_addr;
    pin_write_data <= cfg_wdata;
  end

  // SYNCHRONIZERS
  // The acknowledge synchronizer comes out of reset high, so that after a cfg
  // reset no request starts before the core's acknowledge has been seen low.
  logic acknowledge_sync;
  logic irq_sync;
  logic core_running;

  sync_2ff #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk(clk),
    .rst_n(cfg_reset_n),
    .d(cross_acknowledge),
    .q(acknowledge_sync)
  );

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_irq_sync (
    .clk(clk),
    .rst_n(cfg_reset_n),
    .d(core_irq),
    .q(irq_sync)
  );

  sync_2ff #(
    .RESET_VALUE(1'b0)
  ) u_core_running_sync (
    .clk(clk),
    .rst_n(cfg_reset_n),
    .d(core_reset_n),
    .q(core_running)
  );

  always_ff @(posedge clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      irq_frame_done <= 1'b0;
    end else begin
      irq_frame_done <= irq_sync;
    end
  end

  // LOCAL REGISTERS
  // Addresses 0x0000 to 0x00FF are answered here without crossing.
  logic        local_access;
  logic [31:0] local_read_data;

  assign local_access = pin_address[15:8] == 8'h00;

  logic [7:0] local_index;

  assign local_index = pin_address[7:0];

  always_comb begin
    local_read_data = 32'd0;
    if (!pin_write && local_index == 8'h00) begin
      local_read_data = ID_VALUE;
    end
    if (!pin_write && local_index == 8'h01) begin
      local_read_data = {30'd0, irq_frame_done, !core_running};
    end
  end

  // HANDSHAKE
  typedef enum logic [1:0] {
    IDLE,
    LAUNCH,
    WAIT_ACKNOWLEDGE,
    DONE
  } state_t;

  state_t state;
  logic   transfer_start;

  assign transfer_start = state == IDLE && pin_request && !local_access && !acknowledge_sync;

  always_ff @(posedge clk or negedge cfg_reset_n) begin
    if (!cfg_reset_n) begin
      state <= IDLE;
      cross_request <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      case (state)
        IDLE: begin
          if (pin_request && local_access) begin
            cfg_rdata <= local_read_data;
            cfg_ack <= 1'b1;
            state <= DONE;
          end else if (transfer_start) begin
            state <= LAUNCH;
          end
        end
        LAUNCH: begin
          cross_request <= 1'b1;
          state <= WAIT_ACKNOWLEDGE;
        end
        WAIT_ACKNOWLEDGE: begin
          if (acknowledge_sync) begin
            cross_request <= 1'b0;
            cfg_rdata <= cross_read_data;
            cfg_ack <= 1'b1;
            state <= DONE;
          end
        end
        default: begin
          if (!pin_request) begin
            cfg_ack <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Held for the whole transfer and sampled by clk_core only after the
  // synchronized request, so these registers take no reset.
  always_ff @(posedge clk) begin
    if (transfer_start) begin
      cross_write <= pin_write;
      cross_address <= pin_address;
      cross_write_data <= pin_write_data;
    end
  end

  // ASSERTIONS
  // Written without implication operators so that every simulator of the
  // flow can read them. The host checks are on the pins as the host drives
  // them.
  host_fields_stable: assert property (@(posedge clk) disable iff (!cfg_reset_n)
    !$past(cfg_reset_n && cfg_req && !cfg_ack)
      || ($stable(cfg_we) && $stable(cfg_addr) && (!cfg_we || $stable(cfg_wdata))));
  host_request_held: assert property (@(posedge clk) disable iff (!cfg_reset_n)
    !$past(cfg_reset_n && cfg_req && !cfg_ack) || cfg_req);
  host_request_not_raised_during_ack: assert property (@(posedge clk) disable iff (!cfg_reset_n)
    !$rose(cfg_req) || !$past(cfg_ack));
  crossing_request_held: assert property (@(posedge clk) disable iff (!cfg_reset_n)
    !$past(cfg_reset_n && cross_request && !acknowledge_sync) || cross_request);
  crossing_fields_stable: assert property (@(posedge clk) disable iff (!cfg_reset_n)
    !$past(cfg_reset_n && cross_request)
      || ($stable(cross_write) && $stable(cross_address) && $stable(cross_write_data)));
  read_data_held_to_capture: assert property (@(posedge clk) disable iff (!cfg_reset_n)
    !(state == WAIT_ACKNOWLEDGE && acknowledge_sync) || $stable(cross_read_data));

endmodule
