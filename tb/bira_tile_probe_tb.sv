module bira_tile_probe_tb;
  import bira_pkg::*;
  import bira_tile_bench_pkg::*;

  `include "tb/bira_tile_harness.svh"

  // PROBE COUNTS
  // The RTL has 16 local and 8 global spare rows, 4 stores and one control. A flattened netlist keeps only
  // the clock gate cells, so there the runs check the gates alone and say so.
  bit netlist = 1'b0;

  task automatic check_probes();
    int gates;
    int mirrors;
    int local_rows;
    int global_rows;
    int presets;
    gates = bira_tile_probe_pkg::gate_probes;
    mirrors = bira_tile_probe_pkg::store_mirrors;
    local_rows = bira_tile_probe_pkg::local_row_hooks;
    global_rows = bira_tile_probe_pkg::global_row_hooks;
    presets = bira_tile_probe_pkg::cycle_hooks;
    netlist = mirrors == 0 && local_rows == 0 && global_rows == 0 && presets == 0;
    check(gates > 0, "no clock gate probe bound");
    if (!netlist)
      check(mirrors == DOMAINS && local_rows == SUBARRAYS && global_rows == DOMAINS && presets == 1,
            $sformatf("probes bound: %0d store mirrors, %0d local and %0d global spare-row hooks, %0d cycle presets",
                      mirrors, local_rows, global_rows, presets));
    $display("probes: %0d clock gates, %0d store mirrors, %0d local and %0d global spare-row hooks, %0d cycle presets%s",
             gates, mirrors, local_rows, global_rows, presets, netlist ? " (netlist: clock gates only)" : "");
  endtask

  // STORE MIRROR
  // Every case of the faults run, tested and compared, while the mirrors follow each store. The cases
  // follow each other without a reset, so that each start has to clear a store that holds entries.
  task automatic run_store_mirror();
    string names [$];
    logic [31:0] status;
    longint edges;
    watchdog_cycles = 150000;
    read_index(names);
    check(names.size() >= 13, $sformatf("tests/cases/index.txt lists %0d cases", names.size()));
    edges = bira_tile_probe_pkg::gated_edges;
    reset_tile();
    foreach (names[number]) begin
      load_case(names[number]);
      start_test(1'b0);
      wait_test(status, 40000);
      compare_expected(names[number]);
    end
    clear_faults();
    check(bira_tile_probe_pkg::gated_edges - edges > 1000, "clock gate probes saw almost no gated edges");
    if (!netlist)
      check(bira_tile_probe_pkg::mirrored_fails > 1000, "store mirrors saw almost no fails");
    $display("store_mirror: %0d cases, %0d gated clock edges checked, %0d store fails mirrored", names.size(),
             bira_tile_probe_pkg::gated_edges - edges, bira_tile_probe_pkg::mirrored_fails);
  endtask

  // SPARE-ROW FAULTS
  task automatic load_spare_case(string name);
    int count;
    for (int word = 0; word < 2049; word++)
      fault_words[word] = '0;
    for (int word = 0; word < EXPECT_WORDS; word++)
      expect_words[word] = 32'hDEAD_BEEF;
    $readmemh({"tests/cases/", name, ".faults.hex"}, fault_words);
    $readmemh({"tests/cases/", name, ".expect.hex"}, expect_words);
    clear_faults();
    bira_tile_probe_pkg::clear_spare_faults();
    count = 0;
    while (count < 2048 && fault_words[count] != '0) begin
      if (fault_words[count][28:24] > 5'(GLOBAL_MACRO))
        check(bira_tile_probe_pkg::add_spare_fault_word(fault_words[count]), $sformatf("case %s: fault word %0d (%08h) is not valid",
                                                                                       name, count, fault_words[count]));
      else
        check(add_fault_word(fault_words[count]), $sformatf("case %s: fault word %0d (%08h) is not valid", name, count,
                                                           fault_words[count]));
      count++;
    end
    check(expect_words[EXPECT_WORDS-1] != 32'hDEAD_BEEF, $sformatf("case %s: expect file shorter than %0d words", name, EXPECT_WORDS));
  endtask

  // Spare rows with a planted fault, as SPARE_ROW_BAD numbers them
  function automatic logic [23:0] planted_spare_rows();
    logic [23:0] rows;
    for (int subarray = 0; subarray < SUBARRAYS; subarray++)
      rows[subarray] = bira_tile_probe_pkg::local_mask[subarray] != '0;
    for (int domain = 0; domain < DOMAINS; domain++) begin
      for (int spare = 0; spare < GLOBAL_ROWS; spare++)
        rows[16 + GLOBAL_ROWS * domain + spare] = bira_tile_probe_pkg::global_mask[domain][spare] != '0;
    end
    return rows;
  endfunction

  // The march must mark every planted row bad and the analyzer must leave it unused, whatever the model
  // expects besides.
  task automatic check_bad_rows_unused(string name);
    logic [23:0] planted;
    planted = planted_spare_rows();
    check(result_words[73][23:0] == planted, $sformatf("case %s: SPARE_ROW_BAD %06h, faults planted in %06h", name,
                                                       result_words[73], planted));
    for (int subarray = 0; subarray < SUBARRAYS; subarray++) begin
      if (planted[subarray])
        check(!result_words[1 + subarray][8], $sformatf("case %s: bad local row of subarray %0d in use (%08h)", name,
                                                        subarray, result_words[1 + subarray]));
    end
    for (int row = 0; row < DOMAINS * GLOBAL_ROWS; row++) begin
      if (planted[16 + row])
        check(!result_words[33 + row][8], $sformatf("case %s: bad global row %0d of domain %0d in use (%08h)", name,
                                                    row % GLOBAL_ROWS, row / GLOBAL_ROWS, result_words[33 + row]));
    end
  endtask

  task automatic run_spare_rows();
    string names [$];
    logic [31:0] status;
    longint compared;
    watchdog_cycles = 100000;
    if (netlist) begin
      reset_tile();
      load_case("clean");
      start_test(1'b0);
      wait_test(status, 40000);
      compare_expected("clean");
      $display("spare_rows: no spare-row flops to reach in a netlist, one clean test run instead");
      return;
    end

    read_index(names, "tests/cases/spare_row_index.txt");
    check(names.size() >= 2, $sformatf("tests/cases/spare_row_index.txt lists %0d cases", names.size()));

    foreach (names[number]) begin
      reset_tile();
      load_spare_case(names[number]);
      check(bira_tile_probe_pkg::spare_fault_count > 0, $sformatf("case %s plants no spare-row fault", names[number]));
      start_test(1'b0);
      wait_test(status, 40000);
      compare_expected(names[number]);
      check_bad_rows_unused(names[number]);

      // The faults stay planted, so a bad spare row in use would return its stuck bits.
      forget_lines();
      compared = compared_reads;
      check_mask = domain_mask(compared_status[11:8]);
      if (check_mask != '0)
        check_all_lines();
      check_mask = '1;
      $display("case %s: %0d macro and %0d spare-row faults, SPARE_ROW_BAD %06h, %0d line reads compared on the repairable domains %s",
               names[number], fault_count, bira_tile_probe_pkg::spare_fault_count, result_words[73], compared_reads - compared,
               domain_bits(compared_status[11:8]));
    end
    clear_faults();
    bira_tile_probe_pkg::clear_spare_faults();
  endtask

  // TEST_CYCLES SATURATION
  // A test takes a few thousand cycles, so the count is preset near its top once the march runs. It must
  // stop at 0xFFFFFF and hold there until DONE.
  task automatic preset_test_cycles(logic [23:0] value);
    bira_tile_probe_pkg::preset_value = value;
    bira_tile_probe_pkg::preset_on = 1'b1;
    bira_tile_probe_pkg::preset_version++;
    clock_cycles(1);
    bira_tile_probe_pkg::preset_on = 1'b0;
    bira_tile_probe_pkg::preset_version++;
  endtask

  task automatic run_test_cycles();
    logic [31:0] status;
    logic [31:0] value;
    longint first;
    watchdog_cycles = 40000;
    reset_tile();
    load_case("clean");
    if (netlist) begin
      start_test(1'b0);
      wait_test(status, 40000);
      read_register(TEST_CYCLES_ADDRESS, value);
      check(value >= 2560 && value <= 3000, $sformatf("TEST_CYCLES %0d after a clean test", value));
      $display("test_cycles: no count to preset in a netlist, one clean test run instead");
      return;
    end

    // saturation
    start_test(1'b0);
    first = cycle;
    do
      read_register(STATUS_ADDRESS, status);
    while (!status[TESTING] && cycle - first < 200);
    check(status[TESTING], $sformatf("march not started (STATUS %08h)", status));
    preset_test_cycles(24'hFF_FF00);
    clock_cycles(300);
    read_register(TEST_CYCLES_ADDRESS, value);
    check(value == 32'h00FF_FFFF, $sformatf("TEST_CYCLES %06h 300 cycles after a preset of FFFF00, expected FFFFFF", value));
    wait_test(status, 20000);
    expect_register(TEST_CYCLES_ADDRESS, 32'h00FF_FFFF, "after DONE with a saturated count");
    clock_cycles(100);
    expect_register(TEST_CYCLES_ADDRESS, 32'h00FF_FFFF, "100 cycles after DONE");
    expect_register(STATUS_ADDRESS, 32'h0001_0F02, "after the test with a saturated count");

    // counting on from a preset below the top
    start_test(1'b0);
    first = cycle;
    do
      read_register(STATUS_ADDRESS, status);
    while (!status[TESTING] && cycle - first < 200);
    preset_test_cycles(24'h80_0000);
    wait_test(status, 20000);
    read_register(TEST_CYCLES_ADDRESS, value);
    check(value > 32'h0080_0000 + 2000 && value < 32'h0080_0000 + 3000, $sformatf("TEST_CYCLES %06h after a preset of 800000", value));

    // a start clears it
    start_test(1'b0);
    wait_test(status, 20000);
    read_register(TEST_CYCLES_ADDRESS, value);
    check(value >= 2560 && value <= 3000, $sformatf("TEST_CYCLES %0d after a clean test that followed a saturated one", value));
    $display("test_cycles: saturated at FFFFFF and held, counted on from a preset, cleared by the next start (%0d)", value);
  endtask

  // RUNS
  initial begin
    string test;
    test = "store_mirror";
    void'($value$plusargs("test=%s", test));
    clear_faults();
    forget_lines();
    @(negedge clk);
    check_macros();
    check_probes();
    case (test)
      "store_mirror": run_store_mirror();
      "spare_rows":   run_spare_rows();
      "test_cycles":  run_test_cycles();
      default:        fail($sformatf("unknown test %s", test));
    endcase
    errors += bira_tile_probe_pkg::errors;
    checks += bira_tile_probe_pkg::checks;
    finish_run(test);
  end

endmodule
