`timescale 1ns / 1ps

module idle_power_harness;

  wadebridge_bert_tb bench ();

  // ACTIVITY WINDOW
  string dump_file;
  real dump_from_ns;
  real dump_to_ns;
  bit window_closed = 0;

  // The run stops at the end of the window, because Verilator ignores $dumpoff. The flag toggles there so that
  // the VCD ends on a timestamp at exactly the window's end, which the power tools take as its length.
  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", dump_from_ns) || !$value$plusargs("dump_to_ns=%f", dump_to_ns)
          || dump_to_ns <= dump_from_ns) begin
        $display("HARNESS ERROR: the dump window needs +dump_from_ns and a later +dump_to_ns");
        $finish;
      end
      #(dump_from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(dump_to_ns - dump_from_ns);
      window_closed = 1;
      $display("HARNESS WINDOW %0.3f %0.3f", dump_from_ns, $realtime);
      $finish;
    end
  end

endmodule
