// ----------------------------------------------------------------------
// arosa_power_tb.sv
// Activity window around a chip testbench run
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module arosa_power_tb;

  arosa_tb bench ();

  string test_name = "workload";
  string saif_file = "activity.saif";
  real   limit_ns  = 0.0;

  realtime start_time;

  // ====================================================================
  // Window start
  // ====================================================================

  // The loaded runs open at the first extrinsic header of block 0, as the
  // workload run does, and close when the second block has its last pass.
  // The partial run prints no window of its own, so it takes the same one.
  task automatic wait_start();
    case (test_name)
      "workload", "partial":
        wait (bench.blocks_started > 0 && bench.block_tag == 0 && bench.block_pass >= 1);
      "idle":
        wait (bench.sample.finished > 0 && bench.sample.last_finished >= 5);
      default: begin
        $display("POWER FAIL no activity window for test %s", test_name);
        $finish;
      end
    endcase
  endtask

  // ====================================================================
  // Window end
  // ====================================================================

  task automatic wait_end();
    if (test_name == "idle")
      wait (bench.sample.last_finished >= 199);
    else
      wait (bench.blocks_done >= 2);
  endtask

  // ====================================================================
  // Activity dump
  // ====================================================================

  // A limit cuts the window short where the netlist runs too slowly for
  // the whole of it. The simulation ends with the window, which closes
  // the activity file.
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("saif=%s", saif_file));
    void'($value$plusargs("window_limit_ns=%f", limit_ns));

    wait_start();
    start_time = $realtime;
    $dumpfile(saif_file);
    $dumpvars(0, bench.dut);
    $display("POWER window_start_ns %0.3f", start_time);

    fork
      wait_end();
      if (limit_ns > 0.0)
        #(limit_ns);
      else
        wait (0);
    join_any

    $display("POWER window_end_ns %0.3f", $realtime);
    $display("POWER window_limited %0d", limit_ns > 0.0 && $realtime - start_time >= limit_ns);
    $finish;
  end

endmodule
