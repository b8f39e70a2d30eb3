module bira_tile_tb;
  import bira_pkg::*;
  import bira_tile_bench_pkg::*;

  `include "tb/bira_tile_harness.svh"

  // RUNS
  initial begin
    string test;
    test = "workload";
    void'($value$plusargs("test=%s", test));
    clear_faults();
    forget_lines();
    @(negedge clk);
    check_macros();
    case (test)
      "workload": run_workload();
      "clean":    run_clean();
      "faults":   run_faults();
      "reload":   run_reload();
      "resets":   run_resets();
      "axi":      run_axi();
      "review":   run_review();
      "domains":  run_domains();
      "steering": run_steering();
      default:    fail($sformatf("unknown test %s", test));
    endcase
    finish_run(test);
  end

endmodule
