  // AXI SLAVE
  logic [31:0] register_model [REPAIR_WORDS+1];

  function automatic logic [31:0] strobed(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobe, logic [31:0] mask);
    logic [31:0] value;
    value = old_value;
    for (int lane = 0; lane < 4; lane++) begin
      if (strobe[lane])
        value[8*lane +: 8] = data[8*lane +: 8];
    end
    return value & mask;
  endfunction

  task automatic run_job_checked(inout axi_job_t job, input int write_word, input int read_word, input string what);
    logic [31:0] previous;
    previous = read_word > 0 ? register_model[read_word] : 32'h0;
    axi_run(job);
    if (job.write) begin
      check(job.write_response == OKAY, $sformatf("%s: write %s %s", what, register_name(job.write_address), response_name(job.write_response)));
      register_model[write_word] = strobed(register_model[write_word], job.write_data, job.strobe, repair_mask(write_word));
    end
    // A read taken up to the edge that completes the write sees the old value, one taken from the B edge on
    // sees the new value, and one in between may see either.
    if (job.read) begin
      logic [31:0] expected;
      bit either;
      expected = register_model[read_word];
      either = 1'b0;
      if (job.write && read_word == write_word) begin
        if (job.read_edge <= (job.address_edge > job.data_edge ? job.address_edge : job.data_edge))
          expected = previous;
        else if (job.read_edge < job.response_edge)
          either = 1'b1;
      end
      check(job.read_response == OKAY && (job.read_data == expected || (either && job.read_data == previous)),
            $sformatf("%s: %s reads %08h (%s), expected %08h", what, register_name(job.read_address), job.read_data,
                      response_name(job.read_response), expected));
    end
  endtask

  task automatic run_axi();
    logic [11:0] unmapped [6] = '{12'h01C, 12'h040, 12'h0FC, 12'h240, 12'h800, 12'hFFC};
    logic [11:0] read_only [6] = '{STATUS_ADDRESS, TEST_CYCLES_ADDRESS, REVISION_ADDRESS, SPARE_ROW_BAD_ADDRESS,
                                   LOCAL_COLUMN_BAD_ADDRESS, GLOBAL_COLUMN_BAD_ADDRESS};
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] status;
    logic [31:0] test_cycles;
    logic [1:0] response;
    axi_job_t job;
    int word;
    int other;
    int same_edge;
    watchdog_cycles = 40000;
    reset_tile();
    expect_register(REVISION_ADDRESS, expected_revision(), "revision");
    expect_register(STATUS_ADDRESS, 32'h0, "idle after reset");
    expect_register(CTRL_ADDRESS, 32'h0, "idle after reset");

    // unmapped and read-only addresses
    foreach (unmapped[index]) begin
      write_register(unmapped[index], 32'hFFFF_FFFF, SLVERR);
      axi_read(unmapped[index], value, response);
      check(response == SLVERR && value == 32'h0, $sformatf("read of unmapped %03h: %s with %08h", unmapped[index], response_name(response), value));
    end
    foreach (read_only[index]) begin
      read_register(read_only[index], previous);
      write_register(read_only[index], ~previous, SLVERR);
      expect_register(read_only[index], previous, "after a refused write");
    end

    // every repair register, all bits, byte lanes and address bits 1:0
    close_port();
    for (word = 1; word <= REPAIR_WORDS; word++) begin
      write_register(expect_address(word), 32'hFFFF_FFFF, OKAY);
      expect_register(expect_address(word), repair_mask(word), "all ones written");
    end
    for (word = 1; word <= REPAIR_WORDS; word++) begin
      write_register(expect_address(word), 32'h0, OKAY);
      register_model[word] = 32'h0;
    end
    for (word = 1; word <= REPAIR_WORDS; word++)
      expect_register(expect_address(word), 32'h0, "zero written");
    axi_write(local_column_address(6), 32'h0000_3F3F, 4'b0010, response);
    expect_register(local_column_address(6), 32'h0000_3F00, "byte lane 1 alone");
    axi_write(local_column_address(6), 32'h0000_0025, 4'b0001, response);
    axi_write(local_column_address(6), 32'hFFFF_0000, 4'b1100, response);
    expect_register(local_column_address(6), 32'h0000_3F25, "byte lanes 0, 2 and 3");
    register_model[17 + 6] = 32'h0000_3F25;
    axi_write(local_row_address(2) | 12'h3, 32'h0000_0155, 4'hF, response);
    check(response == OKAY, "write to LOCAL_ROW[2] with address bits 1:0 set refused");
    expect_register(local_row_address(2), 32'h0000_0155, "written with address bits 1:0 set");
    expect_register(local_row_address(2) | 12'h2, 32'h0000_0155, "read with address bit 1 set");
    register_model[1 + 2] = 32'h0000_0155;

    // channel order, backpressure, and a read and a write of one register at one edge
    same_edge = 0;
    for (int trial = 0; trial < 160; trial++) begin
      word = $urandom_range(1, REPAIR_WORDS);
      other = $urandom_range(0, 3) == 0 ? word : $urandom_range(1, REPAIR_WORDS);
      job = write_job(expect_address(word), $urandom(), trial < 40 ? 4'hF : 4'($urandom_range(0, 15)));
      case (trial % 8)
        0: job.address_delay = 3;
        1: job.data_delay = 3;
        2: job.response_delay = 5;
        default: begin
          job.address_delay = $urandom_range(0, 2);
          job.data_delay = $urandom_range(0, 2);
          job.response_delay = $urandom_range(0, 3);
        end
      endcase
      job.write = trial % 5 != 4;
      job.read = trial % 3 != 0 || !job.write;
      job.read_address = expect_address(other);
      job.read_delay = trial % 8 == 7 ? 0 : $urandom_range(0, 3);
      job.read_response_delay = trial % 8 == 6 ? 7 : $urandom_range(0, 2);
      if (trial % 8 == 7) begin
        job.write = 1'b1;
        job.read = 1'b1;
        job.read_address = job.write_address;
        job.address_delay = 0;
        job.data_delay = 0;
        other = word;
      end
      run_job_checked(job, word, job.read ? other : 0, $sformatf("AXI trial %0d", trial));
      if (job.write && job.read && other == word && job.read_edge == job.address_edge && job.read_edge == job.data_edge)
        same_edge++;
    end
    check(same_edge > 0, "no read and write of one register were accepted at one edge");
    $display("axi: 160 random transfers with reordered channels and held responses, %0d reads and writes of one register at one edge",
             same_edge);

    second_transfers_wait();

    // CTRL
    write_register(CTRL_ADDRESS, 32'h0000_0001, OKAY);
    expect_register(CTRL_ADDRESS, 32'h0000_0000, "after START with the port open");
    wait_test(status, 20000);
    close_port();
    axi_write(CTRL_ADDRESS, 32'h0000_0001, 4'b1110, response);
    check(response == OKAY, "CTRL write without byte lane 0 refused");
    read_register(STATUS_ADDRESS, status);
    check(!status[BUSY] && status[PORT_CLOSED], $sformatf("CTRL write without byte lane 0 changed STATUS to %08h", status));
    expect_register(CTRL_ADDRESS, 32'h0000_0002, "PORT_CLOSE reads back, START reads 0");

    // writes during a test
    open_port();
    start_test(1'b0);
    write_register(CTRL_ADDRESS, 32'h0000_0003, SLVERR);
    expect_register(CTRL_ADDRESS, 32'h0000_0002, "PORT_CLOSE of a refused START applied");
    write_register(local_row_address(0), 32'h0000_0111, SLVERR);
    write_register(unmapped[0], 32'h1, SLVERR);
    write_register(REVISION_ADDRESS, 32'h1, SLVERR);
    read_register(STATUS_ADDRESS, status);
    check(status[BUSY], $sformatf("STATUS %08h during a test", status));
    wait_test(status, 20000);
    read_register(TEST_CYCLES_ADDRESS, test_cycles);
    check(test_cycles <= 3000, $sformatf("START while busy restarted the test (TEST_CYCLES %0d)", test_cycles));
    clock_cycles(20);
    check(!rtr_req_ready, "port opened after PORT_CLOSE was written during the test");
    expect_register(STATUS_ADDRESS, 32'h0001_0F06, "test ended with PORT_CLOSE");
    expect_register(local_row_address(0), 32'h0, "repair write refused during a test");
    start_test(1'b1);
    write_register(CTRL_ADDRESS, 32'h0000_0000, OKAY);
    wait_test(status, 20000);
    clock_cycles(4);
    check(rtr_req_ready, "port closed after PORT_CLOSE was cleared during the test");
    router_write(8'd3, random_line());
    router_read(8'd3);
    router_drain();
    $display("axi: START while busy refused with PORT_CLOSE applied, writes during a test refused, CTRL byte lane rule");
  endtask

  // A second write and a second read are offered while the first ones' B and R are held. Neither may be
  // taken before its channel's response.
  task automatic second_transfers_wait();
    bit address_taken;
    bit data_taken;
    bit read_taken;
    int responses;
    int read_responses;
    logic [1:0] write_response [2];
    logic [1:0] read_response [2];
    logic [31:0] read_data [2];
    responses = 0;
    read_responses = 0;
    axi_align();
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    for (int round = 0; round < 2; round++) begin
      axi_awaddr = local_row_address(10 + round);
      axi_wdata = 32'h0000_010A + 32'(round);
      axi_wstrb = 4'hF;
      axi_araddr = round == 0 ? local_row_address(13) : REVISION_ADDRESS;
      axi_awvalid = 1'b1;
      axi_wvalid = 1'b1;
      axi_arvalid = 1'b1;
      address_taken = 1'b0;
      data_taken = 1'b0;
      read_taken = 1'b0;
      for (int step = 0; step < 40 && !(address_taken && data_taken && read_taken); step++) begin
        bit address_fire;
        bit data_fire;
        bit read_fire;
        address_fire = axi_awvalid && axi_awready;
        data_fire = axi_wvalid && axi_wready;
        read_fire = axi_arvalid && axi_arready;
        axi_step();
        if (address_fire) begin
          address_taken = 1'b1;
          axi_awvalid = 1'b0;
        end
        if (data_fire) begin
          data_taken = 1'b1;
          axi_wvalid = 1'b0;
        end
        if (read_fire) begin
          read_taken = 1'b1;
          axi_arvalid = 1'b0;
        end
        if (round == 1 && responses < 1)
          check(!(axi_awvalid && axi_awready) && !(axi_wvalid && axi_wready), "second write taken while the first B is held");
        if (round == 1 && read_responses < 1)
          check(!(axi_arvalid && axi_arready), "second read taken while the first R is held");
        if (round == 1 && step == 12) begin
          check(axi_bvalid && axi_rvalid && !address_taken && !data_taken && !read_taken,
                "second transfers not held back by the first ones' responses");
          axi_bready = 1'b1;
          axi_rready = 1'b1;
        end
        if (axi_bvalid && axi_bready && responses < 2) begin
          write_response[responses] = axi_bresp;
          responses++;
        end
        if (axi_rvalid && axi_rready && read_responses < 2) begin
          read_response[read_responses] = axi_rresp;
          read_data[read_responses] = axi_rdata;
          read_responses++;
        end
      end
      check(address_taken && data_taken && read_taken, $sformatf("transfers of round %0d not taken", round));
    end
    for (int step = 0; step < 40 && (responses < 2 || read_responses < 2); step++) begin
      axi_step();
      if (axi_bvalid && axi_bready && responses < 2) begin
        write_response[responses] = axi_bresp;
        responses++;
      end
      if (axi_rvalid && axi_rready && read_responses < 2) begin
        read_response[read_responses] = axi_rresp;
        read_data[read_responses] = axi_rdata;
        read_responses++;
      end
    end
    axi_step();
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    check(responses == 2 && write_response[0] == OKAY && write_response[1] == OKAY, "held writes not both answered with OKAY");
    check(read_responses == 2 && read_data[0] == register_model[1 + 13] && read_data[1] == expected_revision() && read_response[0] == OKAY && read_response[1] == OKAY,
          $sformatf("held reads returned %08h and %08h", read_data[0], read_data[1]));
    expect_register(local_row_address(10), 32'h0000_010A, "first of two writes");
    expect_register(local_row_address(11), 32'h0000_010B, "second of two writes");
    register_model[1 + 10] = 32'h0000_010A;
    register_model[1 + 11] = 32'h0000_010B;
    $display("axi: a second write and a second read waited until the first B and R were taken");
  endtask

  // Every spare column fails on one row, then on two rows. One row leaves it usable, two make it bad.
  task automatic spare_column_rule();
    logic [31:0] status;
    for (int rows = 1; rows <= 2; rows++) begin
      clear_faults();
      for (int subarray = 0; subarray < SUBARRAYS; subarray++) begin
        for (int spare = 0; spare < LOCAL_COLUMNS; spare++) begin
          add_fault(subarray, (7 * subarray + 3 * spare + 11) % LINES, DATA_COLUMNS + spare, 1'(subarray + spare));
          if (rows == 2)
            add_fault(subarray, (7 * subarray + 3 * spare + 111) % LINES, DATA_COLUMNS + spare, 1'(subarray + spare + 1));
        end
      end
      for (int column = 0; column < DATA_COLUMNS; column++) begin
        add_fault(GLOBAL_MACRO, (5 * column + 3) % LINES, column, 1'(column));
        if (rows == 2)
          add_fault(GLOBAL_MACRO, (5 * column + 103) % LINES, column, 1'(column + 1));
      end
      for (int word = 0; word < EXPECT_WORDS; word++)
        expect_words[word] = 32'h0;
      expect_words[0] = 32'h0000_000F;
      expect_words[74] = rows == 2 ? 32'hFFFF_FFFF : 32'h0;
      expect_words[75] = rows == 2 ? 32'hFFFF_FFFF : 32'h0;
      reset_tile();
      start_test(1'b0);
      wait_test(status, 20000);
      compare_expected($sformatf("every spare column failing on %0d row(s)", rows));
    end
    clear_faults();
  endtask

  // REVIEW CASES
  task automatic run_review();
    logic [31:0] status;
    logic [31:0] value;
    logic [31:0] first_cycles;
    axi_job_t job;
    int refused;
    int accepted_word;
    longint rises;
    longint accesses;
    watchdog_cycles = 40000;

    // close with mixed traffic in flight, then reload
    reset_tile();
    load_case("global_sparse");
    clear_faults();
    for (int line = 0; line < LINES; line++)
      router_write(8'(line), random_line());
    traffic_running = 1'b1;
    fork
      traffic_until_stopped(50);
      begin
        clock_cycles(24);
        close_port();
        clock_cycles(2);
        check(flight.size() == 0, $sformatf("%0d reads in flight when PORT_CLOSED reads 1", flight.size()));
        traffic_running = 1'b0;
        router_withdraw = 1'b1;
      end
    join
    router_withdraw = 1'b0;
    router_drain();
    write_repair_registers();
    load_case("global_sparse");
    forget_lines();
    open_port();
    check_all_lines();
    $display("review: port closed with reads and writes in flight, global_sparse repair reloaded and read through");

    // repair writes refused from START to DONE
    reset_tile();
    load_case("single_cells");
    rises = ready_rises;
    refused = 0;
    accepted_word = 0;
    start_test(1'b0);
    for (int attempt = 0; ready_rises == rises && cycle < 30000; attempt++) begin
      int word;
      word = 1 + attempt % REPAIR_WORDS;
      job = write_job(expect_address(word), (expect_words[word] ^ 32'h55) & repair_mask(word), 4'hF);
      axi_run(job);
      if (job.write_response == SLVERR)
        refused++;
      else begin
        check(accepted_word == 0 && ready_rises != rises, $sformatf("repair write to %s accepted during the test",
                                                                    register_name(expect_address(word))));
        accepted_word = word;
        expect_words[word] = job.write_data;
      end
    end
    wait_test(status, 20000);
    compare_expected("single_cells");
    $display("review: %0d repair writes between START and DONE all refused", refused);

    // a start clears overflow, spare status and repair registers
    load_case("store_overflow");
    start_test(1'b0);
    wait_test(status, 20000);
    compare_expected("store_overflow");
    load_case("clean");
    start_test(1'b0);
    wait_test(status, 20000);
    compare_expected("clean");
    read_register(TEST_CYCLES_ADDRESS, first_cycles);
    clock_cycles(100);
    expect_register(TEST_CYCLES_ADDRESS, first_cycles, "TEST_CYCLES after DONE");

    spare_column_rule();

    // no macro access in shift mode
    for (int line = 0; line < LINES; line++)
      router_write(8'(line), random_line());
    router_drain();
    clock_cycles(4);
    monitor_on = 1'b0;
    axi_monitor_on = 1'b0;
    accesses = total_accesses();
    scan_en = 1'b1;
    for (int shift = 0; shift < 300; shift++) begin
      scan_in = 16'($urandom());
      rtr_req_valid = $urandom_range(0, 1);
      rtr_req_write = 1'b1;
      rtr_req_addr = 8'($urandom_range(0, LINES - 1));
      rtr_wdata = random_line();
      @(negedge clk);
    end
    router_stop();
    scan_in = '0;
    clock_cycles(1500);
    check(total_accesses() == accesses, $sformatf("%0d macro accesses while scan_en was high", total_accesses() - accesses));
    assert_resets();
    scan_en = 1'b0;
    finish_reset();
    for (int line = 0; line < LINES; line++)
      router_read(8'(line));
    router_drain();
    expect_register(STATUS_ADDRESS, 32'h0, "after shift mode and reset");
    $display("review: 1800 cycles with scan_en high and requests offered, no macro access, every line unchanged after it");
  endtask
