  // Domains 0 to 3 from left to right, as the case files list them
  function automatic string domain_bits(logic [3:0] bits);
    return $sformatf("%b%b%b%b", bits[0], bits[1], bits[2], bits[3]);
  endfunction

  // EXPECTED REGISTERS
  logic [31:0] compared_status = '0;

  function automatic string word_name(int word);
    if (word == 0)
      return "REPAIRABLE, OVERFLOW";
    return register_name(expect_address(word));
  endfunction

  // The 76 words of a case file as the tile reports them after a test
  logic [31:0] result_words [EXPECT_WORDS];

  task automatic read_result(string name);
    logic [31:0] status;
    read_register(STATUS_ADDRESS, status);
    check(status[DONE] && !status[BUSY], $sformatf("case %s: STATUS %08h, expected DONE and not BUSY", name, status));
    check(status[TILE_REPAIRABLE] == (status[11:8] == 4'hF), $sformatf("case %s: TILE_REPAIRABLE wrong in STATUS %08h", name, status));
    result_words[0] = {24'b0, status[15:12], status[11:8]};
    for (int word = 1; word < EXPECT_WORDS; word++)
      read_register(expect_address(word), result_words[word]);
    compared_status = status;
  endtask

  task automatic compare_expected(string name);
    int mismatches;
    mismatches = 0;
    read_result(name);
    for (int word = 0; word < EXPECT_WORDS; word++) begin
      checks++;
      if (result_words[word] != expect_words[word]) begin
        mismatches++;
        fail($sformatf("case %s word %0d (%s): got %08h expected %08h", name, word, word_name(word), result_words[word],
                       expect_words[word]));
      end
    end
    $display("case %s: %0d of %0d words as expected (repairable %s, overflow %s)", name, EXPECT_WORDS - mismatches,
             EXPECT_WORDS, domain_bits(compared_status[11:8]), domain_bits(compared_status[15:12]));
  endtask

  function automatic logic [LINE_BITS-1:0] domain_mask(logic [3:0] domains);
    logic [LINE_BITS-1:0] mask;
    mask = '0;
    for (int domain = 0; domain < DOMAINS; domain++) begin
      if (domains[domain])
        mask[DOMAIN_BITS*domain +: DOMAIN_BITS] = '1;
    end
    return mask;
  endfunction

  task automatic write_repair_registers();
    for (int word = 1; word <= REPAIR_WORDS; word++)
      write_register(expect_address(word), expect_words[word], OKAY);
  endtask

  task automatic expect_repair_registers(string what);
    for (int word = 1; word <= REPAIR_WORDS; word++)
      expect_register(expect_address(word), expect_words[word], what);
  endtask

  // Domains with a stuck data cell, whose store therefore holds at least one entry
  function automatic logic [3:0] domains_with_data_faults();
    logic [3:0] domains;
    domains = '0;
    for (int macro = 0; macro < SUBARRAYS; macro++) begin
      for (int row = 0; row < MACRO_ROWS; row++) begin
        if (stuck_mask[macro][row][DATA_COLUMNS-1:0] != '0)
          domains[macro / SUBARRAYS_PER_DOMAIN] = 1'b1;
      end
    end
    return domains;
  endfunction

  // FAULT CASES
  task automatic run_faults();
    string names [$];
    logic [31:0] status;
    logic [31:0] test_cycles;
    logic [3:0] stored;
    longint compared;
    int analyzed_cases;
    watchdog_cycles = 200000;
    analyzed_cases = 0;
    read_index(names);
    check(names.size() >= 13, $sformatf("tests/cases/index.txt lists %0d cases", names.size()));
    foreach (names[number]) begin
      reset_tile();
      load_case(names[number]);
      start_test(1'b0);
      wait_test(status, 40000);
      read_register(TEST_CYCLES_ADDRESS, test_cycles);
      compare_expected(names[number]);
      // The cases were written for one revision, and REVISION must give that revision's value after
      // every test.
      expect_register(REVISION_ADDRESS, expected_revision(), $sformatf("case %s", names[number]));

      // A domain that holds entries and did not overflow is analyzed entry by entry, which takes more
      // than a hundred cycles, so back-to-back STATUS polls must see ANALYZING.
      check(testing_polls > 0, $sformatf("case %s: no STATUS poll saw TESTING", names[number]));
      stored = domains_with_data_faults() & ~compared_status[15:12];
      if (stored != '0) begin
        check(analyzing_polls > 0, $sformatf("case %s: no STATUS poll saw ANALYZING (%0d polls saw TESTING)", names[number], testing_polls));
        analyzed_cases++;
      end

      // repaired access through remap and steering, on the domains reported repairable
      forget_lines();
      compared = compared_reads;
      check_mask = domain_mask(compared_status[11:8]);
      if (check_mask != '0)
        check_all_lines();
      check_mask = '1;
      $display("case %s: %0d faults, TEST_CYCLES %0d, STATUS polls with TESTING %0d and ANALYZING %0d, %0d line reads compared on the repairable domains %s",
               names[number], fault_count, test_cycles, testing_polls, analyzing_polls, compared_reads - compared,
               domain_bits(compared_status[11:8]));
    end
    check(analyzed_cases >= names.size() / 2, $sformatf("only %0d cases held stored fails", analyzed_cases));
    $display("faults: REVISION read %08h after each of the %0d cases", expected_revision(), names.size());
    clear_faults();
  endtask

  // FUSE RELOAD
  task automatic run_reload();
    logic [31:0] status;
    watchdog_cycles = 60000;
    reset_tile();
    load_case("single_cells");
    clear_faults();

    // refused while the port is open
    write_register(local_row_address(3), 32'h0000_01FF, SLVERR);
    expect_register(local_row_address(3), 32'h0, "repair write with the port open");

    // close with reads in flight
    for (int line = 0; line < LINES; line++)
      router_write(8'(line), random_line());
    traffic_running = 1'b1;
    fork
      traffic_until_stopped(0);
      begin
        clock_cycles(16);
        close_port();
        clock_cycles(2);
        check(flight.size() == 0, $sformatf("%0d reads still in flight when PORT_CLOSED reads 1", flight.size()));
        check(!rtr_req_ready, "rtr_req_ready high while PORT_CLOSED reads 1");
        traffic_running = 1'b0;
        router_withdraw = 1'b1;
      end
    join
    router_withdraw = 1'b0;
    router_drain();
    $display("reload: port closed with reads in flight, %0d reads compared so far", compared_reads);

    // reload the repair of single_cells, then access through it with its faults
    write_repair_registers();
    expect_repair_registers("after reload");
    load_case("single_cells");
    forget_lines();
    open_port();
    check_all_lines();
    $display("reload: single_cells repair written over AXI, %0d faults, every line read back", fault_count);

    // refused while open and while a test runs
    write_register(expect_address(1), expect_words[1] ^ 32'h0000_0155, SLVERR);
    expect_register(expect_address(1), expect_words[1], "repair write with the port open");
    start_test(1'b0);
    write_register(expect_address(1), expect_words[1] ^ 32'h0000_0155, SLVERR);
    wait_test(status, 40000);
    compare_expected("single_cells");

    // a start with PORT_CLOSE leaves the port closed for a reload
    reset_tile();
    load_case("multi_subarray_row");
    start_test(1'b1);
    wait_test(status, 40000);
    compare_expected("multi_subarray_row");
    check(status[PORT_CLOSED] && !rtr_req_ready, "port not closed after a test started with PORT_CLOSE");
    for (int word = 1; word <= REPAIR_WORDS; word++)
      write_register(expect_address(word), 32'h0, OKAY);
    expect_register(global_row_address(0, 0), 32'h0, "cleared by the host");
    write_repair_registers();
    expect_repair_registers("after reload");
    forget_lines();
    open_port();
    check_all_lines();
    $display("reload: multi_subarray_row repair cleared and rewritten with the port kept closed after its test");

    run_priority();
  endtask

  // Stuck cells in the spare columns make the steering's choice visible. Subarray 1 of domain 0,
  // data column 7, is stuck at 1 on every row.
  task automatic run_priority();
    logic [31:0] both_local;
    logic [31:0] global_column;
    both_local = (32'h1 << 13) | (32'h7 << 8) | (32'h1 << 5) | 32'h7;
    global_column = 32'h80 | (32'h1 << 5) | 32'h7;

    // lowest global column ahead of higher ones and of the local columns
    reset_tile();
    clear_faults();
    for (int row = 0; row < LINES; row++) begin
      add_fault(1, row, 7, 1'b1);
      add_fault(1, row, 32, 1'b0);
      add_fault(1, row, 33, 1'b1);
      add_fault(GLOBAL_MACRO, row, 5, 1'b0);
    end
    close_port();
    write_register(local_column_address(1), both_local, OKAY);
    write_register(global_column_address(0, 5), global_column, OKAY);
    write_register(global_column_address(0, 3), global_column, OKAY);
    open_port();
    check_all_lines();

    // local column 0 ahead of local column 1
    clear_faults();
    for (int row = 0; row < LINES; row++) begin
      add_fault(1, row, 7, 1'b1);
      add_fault(1, row, 33, 1'b0);
    end
    close_port();
    write_register(global_column_address(0, 5), 32'h0, OKAY);
    write_register(global_column_address(0, 3), 32'h0, OKAY);
    open_port();
    forget_lines();
    check_all_lines();

    // every spare row of domain 0 on one faulty row
    clear_faults();
    for (int subarray = 0; subarray < 4; subarray++) begin
      for (int column = 0; column < MACRO_BITS; column++)
        add_fault(subarray, 40, column, column[0]);
    end
    close_port();
    write_register(local_column_address(1), 32'h0, OKAY);
    for (int subarray = 0; subarray < 4; subarray++)
      write_register(local_row_address(subarray), 32'h100 | 32'd40, OKAY);
    write_register(global_row_address(0, 1), 32'h100 | 32'd40, OKAY);
    write_register(global_row_address(0, 0), 32'h100 | 32'd40, OKAY);
    open_port();
    forget_lines();
    router_write(8'd39, random_line());
    for (int pass = 0; pass < 8; pass++) begin
      router_write(8'd40, random_line());
      router_read(8'd40);
      router_read(8'd39);
    end
    router_drain();
    clear_faults();
    $display("reload: column steering priority and conflicting spare rows checked with stuck spare columns");
  endtask
