`timescale 1ns/1ps

module pdet_wrap_tb;

  pdet_tb bench ();

  // The count and the registers that follow it are written between two clk edges, with the stream stopped.
  always @(negedge bench.clk) begin
    if (bench.preset_request) begin
      bench.dut.u_sample_in.smp_index = 32'(bench.preset_number);
      bench.dut.g_lane[0].u_lane.phase = 6'(bench.preset_number % 40);
      bench.dut.g_lane[1].u_lane.phase = 6'(bench.preset_number % 40);
      bench.dut.g_lane[2].u_lane.phase = 6'(bench.preset_number % 40);
      bench.dut.g_lane[3].u_lane.phase = 6'(bench.preset_number % 40);
      bench.dut.g_lane[4].u_lane.phase = 6'(bench.preset_number % 40);
      bench.dut.u_ring.u_writer.written = 12'(bench.preset_number >> 1);
      bench.dut.u_ring.u_reader.saturated = bench.preset_number >= 4032;
      bench.preset_request = 0;
      bench.presets_served++;
    end
  end

endmodule
