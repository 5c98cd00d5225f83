// Dump of the engine's nets around the workload's peak and idle windows, compiled beside ntt_engine_tb
module power_dump;
  timeunit 1ns;
  timeprecision 1fs;

  // The dump opens before each window and closes after it, so that the
  // unknowns that $dumpon and $dumpoff write lie outside the window.
  localparam real MARGIN_NS = 10.0;

  string file;
  real peak_from;
  real peak_to;
  real idle_from;
  real idle_to;

  initial begin
    if ($value$plusargs("power_vcd=%s", file)) begin
      if (!($value$plusargs("peak_from_ns=%f", peak_from) && $value$plusargs("peak_to_ns=%f", peak_to)
            && $value$plusargs("idle_from_ns=%f", idle_from) && $value$plusargs("idle_to_ns=%f", idle_to))) begin
        $fatal(1, "power_dump: +power_vcd needs +peak_from_ns, +peak_to_ns, +idle_from_ns and +idle_to_ns");
      end
      if (!(MARGIN_NS < peak_from && peak_from < peak_to && peak_to + 2 * MARGIN_NS < idle_from
            && idle_from < idle_to)) begin
        $fatal(1, "power_dump: the windows are out of order");
      end
      $dumpfile(file);

      // the top's nets and each lane's, without the cells' insides
      #(peak_from - MARGIN_NS);
      $dumpvars(1, ntt_engine_tb.dut);
      $dumpvars(1, ntt_engine_tb.dut.u_lane0);
      $dumpvars(1, ntt_engine_tb.dut.u_lane1);
      $dumpvars(1, ntt_engine_tb.dut.u_lane2);
      $dumpvars(1, ntt_engine_tb.dut.u_lane3);
      #(peak_to - peak_from + 2 * MARGIN_NS);
      $dumpoff;
      #(idle_from - peak_to - 2 * MARGIN_NS);
      $dumpon;
      #(idle_to - idle_from + 2 * MARGIN_NS);
      $dumpoff;
    end
  end

endmodule
