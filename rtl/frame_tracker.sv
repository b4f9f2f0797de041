// Per-band input slots and output halves of the frame buffer.
module frame_tracker #(
  parameter int THREADS = 8
) (
  input  logic clk,
  input  logic rst_n,

  input  logic [THREADS-1:0] thread_enable,

  // stream input
  input  logic frame_written,
  input  logic [3:0] frame_band,
  output logic [THREADS-1:0] band_open,
  output logic [THREADS-1:0] band_slot_free,
  output logic [THREADS-1:0] band_write_slot,

  // scheduler
  input  logic [THREADS-1:0] wake,
  input  logic [THREADS-1:0] eof,
  output logic [THREADS-1:0] frame_pending,

  // decode
  output logic [THREADS-1:0] current_input_slot,
  output logic [THREADS-1:0] current_output_half,

  // stream output
  output logic half_ready,
  output logic [3:0] half_ready_band,
  output logic half_ready_half,
  input  logic half_sent,
  input  logic [3:0] half_sent_band,
  input  logic half_sent_half
);

  // BAND STATE
  logic [1:0] input_count [THREADS];  // complete input frames, 0 to 2
  logic [THREADS-1:0] write_slot;
  logic [THREADS-1:0] read_slot;
  logic [THREADS-1:0] output_half;
  logic [1:0] half_busy [THREADS];  // taken by a frame or waiting to be sent

  for (genvar band = 0; band < THREADS; band++) begin : g_band
    logic written;
    logic sent;

    assign written = frame_written && frame_band == 4'(band);
    assign sent = half_sent && half_sent_band == 4'(band);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        input_count[band] <= '0;
        write_slot[band] <= 1'b0;
        read_slot[band] <= 1'b0;
        output_half[band] <= 1'b0;
        half_busy[band] <= '0;
      end else begin
        if (written && !eof[band]) begin
          input_count[band] <= input_count[band] + 1'b1;
        end else if (eof[band] && !written) begin
          input_count[band] <= input_count[band] - 1'b1;
        end
        if (written) begin
          write_slot[band] <= !write_slot[band];
        end
        if (eof[band]) begin
          read_slot[band] <= !read_slot[band];
          output_half[band] <= !output_half[band];
        end
        if (sent) begin
          half_busy[band][half_sent_half] <= 1'b0;
        end
        if (wake[band]) begin
          half_busy[band][output_half[band]] <= 1'b1;
        end
      end
    end

    assign band_open[band] = thread_enable[band];
    assign band_slot_free[band] = (input_count[band] != 2'd2);
    assign band_write_slot[band] = write_slot[band];
    assign frame_pending[band] = thread_enable[band]
                              && input_count[band] != 2'd0
                              && !half_busy[band][output_half[band]];
    assign current_input_slot[band] = read_slot[band];
    assign current_output_half[band] = output_half[band];

    // ASSERTIONS
    input_count_range: assert property (@(posedge clk) disable iff (!rst_n)
      input_count[band] != 2'd3);
    written_to_free_slot: assert property (@(posedge clk) disable iff (!rst_n)
      !written || input_count[band] != 2'd2 || eof[band]);
    eof_with_frame: assert property (@(posedge clk) disable iff (!rst_n)
      !eof[band] || input_count[band] != 2'd0);
    sent_half_busy: assert property (@(posedge clk) disable iff (!rst_n)
      !sent || half_busy[band][half_sent_half]);
  end

  // READY HALVES IN EOF ORDER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_ready <= 1'b0;
      half_ready_band <= '0;
      half_ready_half <= 1'b0;
    end else begin
      half_ready <= |eof;
      for (int band = 0; band < THREADS; band++) begin
        if (eof[band]) begin
          half_ready_band <= 4'(band);
          half_ready_half <= output_half[band];
        end
      end
    end
  end

  one_eof_per_cycle: assert property (@(posedge clk) disable iff (!rst_n) $onehot0(eof));

endmodule
