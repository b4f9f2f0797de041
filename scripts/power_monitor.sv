`timescale 1ns/1ps

module power_monitor (
  input wire clk_core,
  input wire s_axis_tvalid,
  input wire s_axis_tready,
  input wire s_axis_tlast,
  input wire m_axis_tvalid,
  input wire m_axis_tready,
  input wire m_axis_tlast
);

  // Counted like the bench's own cycle number, so that its frame-set lines
  // can be matched to these beats.
  int unsigned cycle = 0;

  always @(posedge clk_core) begin
    if (s_axis_tvalid && s_axis_tready)
      $display("POWER beat s_axis cycle %0d at %0.3f ns tlast %0d", cycle, $realtime, s_axis_tlast);
    if (m_axis_tvalid && m_axis_tready)
      $display("POWER beat m_axis cycle %0d at %0.3f ns tlast %0d", cycle, $realtime, m_axis_tlast);
    cycle <= cycle + 1;
  end

endmodule

bind galium_vdsp8 power_monitor power_monitor (.*);
