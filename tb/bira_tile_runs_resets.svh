  // RESETS
  localparam int RESET_CYCLES = 8;   // four aclk cycles

  // Edges from the drive point that offers a transfer to its acceptance, on an idle slave
  longint read_latency = 0;
  longint write_latency = 0;

  task automatic measure_latency();
    axi_job_t job;
    job = read_job(REVISION_ADDRESS);
    axi_run(job);
    read_latency = job.read_edge - job.start_edge;
    job = write_job(local_row_address(15), 32'h0, 4'hF);
    axi_run(job);
    write_latency = job.address_edge - job.start_edge;
    check(job.data_edge == job.address_edge, "AW and W offered together were taken at different edges");
    $display("resets: an idle slave takes AR %0d and AW/W %0d aclk edges after they are offered", read_latency, write_latency);
  endtask

  // Releases one reset at an AXI drive point and offers a read in the same cycle. The slave may raise a
  // ready before or after its valid, so the read must be taken as on an idle slave, with no extra edge.
  task automatic release_with_read(bit core, logic [11:0] address, logic [31:0] expected, string what);
    axi_job_t job;
    longint release_point;
    axi_align();
    if (core)
      rst_n = 1'b1;
    else
      aresetn = 1'b1;
    release_point = axi_cycle;
    job = read_job(address);
    axi_run(job);
    check(job.read_edge == release_point + read_latency, $sformatf("%s: read offered at the release taken %0d aclk edges later, %0d on an idle slave",
                                                                    what, job.read_edge - release_point, read_latency));
    check(job.read_response == OKAY && job.read_data == expected, $sformatf("%s: %s reads %08h (%s), expected %08h", what,
                                                                            register_name(address), job.read_data,
                                                                            response_name(job.read_response), expected));
  endtask

  task automatic expect_cleared(string what);
    expect_register(CTRL_ADDRESS, 32'h0, what);
    expect_register(TEST_CYCLES_ADDRESS, 32'h0, what);
    for (int word = 1; word < EXPECT_WORDS; word++)
      expect_register(expect_address(word), 32'h0, what);
  endtask

  task automatic run_resets();
    logic [31:0] status;
    logic [31:0] reference_cycles;
    logic [31:0] test_cycles;
    logic [LINE_BITS-1:0] line_26;
    longint falls;
    longint valid_before;
    longint accepted_before;
    watchdog_cycles = 45000;
    reset_tile();
    load_case("clean");
    measure_latency();

    // CORE RESET IN MID-TRAFFIC
    close_port();
    write_register(local_row_address(2), 32'h0000_0105, OKAY);
    write_register(local_column_address(9), 32'h0000_2A2A, OKAY);
    write_register(global_row_address(3, 1), 32'h0000_01F0, OKAY);
    write_register(global_column_address(1, 3), 32'h0000_008A, OKAY);
    open_port();
    for (int line = 0; line < LINES; line++)
      router_write(8'(line), random_line());
    line_26 = line_data[26];
    router_write(8'd20, random_line());
    router_read(8'd20);
    router_read(8'd21);
    router_read(8'd22);
    router_read(8'd23);
    router_write(8'd24, random_line());
    router_read(8'd24);
    router_write(8'd25, random_line());
    rst_n = 1'b0;
    router_write(8'd26, random_line());
    check(dropped_requests == 1, $sformatf("%0d requests accepted at the reset edge, expected 1", dropped_requests));
    check(line_data[26] == line_26, "the write accepted at the reset edge reached the scoreboard");
    fork
      router_write(8'd27, random_line());
      begin
        clock_cycles(RESET_CYCLES);
        release_with_read(1'b1, STATUS_ADDRESS, 32'h0, "core reset in mid-traffic");
      end
    join
    expect_first_access("core reset in mid-traffic");
    router_read(8'd27);
    for (int line = 0; line < LINES; line++)
      router_read(8'(line));
    router_drain();
    expect_cleared("after the core reset in mid-traffic");
    $display("resets: core reset in mid-traffic, reads with T5 before it answered and 3 after it not, write at the reset edge dropped, first request accepted");

    // CORE RESET DURING A TEST
    forget_at_close = 1'b1;
    start_test(1'b0);
    do
      read_register(STATUS_ADDRESS, status);
    while (!status[TESTING] && cycle < 30000);
    clock_cycles(600);
    axi_align();
    rst_n = 1'b0;
    fork
      router_write(8'd30, random_line());
      begin
        clock_cycles(RESET_CYCLES);
        release_with_read(1'b1, STATUS_ADDRESS, 32'h0, "core reset during a test");
      end
    join
    expect_first_access("core reset during a test");
    router_read(8'd30);
    router_drain();
    expect_cleared("after the core reset during a test");
    falls = ready_falls;
    clock_cycles(3000);
    check(ready_falls == falls, "the port closed again after the core reset aborted the test");
    expect_register(STATUS_ADDRESS, 32'h0, "3000 cycles after the aborted test");
    $display("resets: core reset during the march aborted the test, registers read 0, no test restarted");

    // CORE RESET AT AN AXI HANDSHAKE
    core_reset_at_handshake();

    // AXI RESET IN MID-TRAFFIC
    for (int line = 0; line < LINES; line++)
      router_write(8'(line), random_line());
    falls = ready_falls;
    valid_before = valid_cycles;
    accepted_before = accepted_lines;
    traffic_running = 1'b1;
    fork
      traffic_until_stopped(50);
      begin
        clock_cycles(40);
        axi_align();
        aresetn = 1'b0;
        clock_cycles(RESET_CYCLES);
        release_with_read(1'b0, REVISION_ADDRESS, expected_revision(), "AXI reset in mid-traffic");
        clock_cycles(40);
        traffic_running = 1'b0;
      end
    join
    router_drain();
    check(ready_falls == falls && accepted_lines - accepted_before == valid_cycles - valid_before,
          "router port stalled by the AXI reset");
    $display("resets: AXI reset in mid-traffic, %0d lines accepted in %0d cycles with valid high",
             accepted_lines - accepted_before, valid_cycles - valid_before);

    // AXI RESET DURING A TEST
    start_test(1'b0);
    wait_test(status, 20000);
    read_register(TEST_CYCLES_ADDRESS, reference_cycles);
    start_test(1'b0);
    do
      read_register(STATUS_ADDRESS, status);
    while (!status[TESTING] && cycle < 40000);
    clock_cycles(300);
    axi_reset_during_read();
    read_register(STATUS_ADDRESS, status);
    check(status[BUSY], $sformatf("test not running after the AXI reset (STATUS %08h)", status));
    wait_test(status, 20000);
    read_register(TEST_CYCLES_ADDRESS, test_cycles);
    check(test_cycles == reference_cycles, $sformatf("test across an AXI reset took %0d cycles, %0d without", test_cycles, reference_cycles));
    compare_expected("clean");
    falls = ready_falls;
    clock_cycles(3000);
    check(ready_falls == falls, "a second test started after the AXI reset");
    expect_register(STATUS_ADDRESS, 32'h0001_0F02, "3000 cycles after the test");
    $display("resets: AXI reset during the march, test continued, TEST_CYCLES %0d as without it", test_cycles);

    // AXI RESET IN MID-HANDSHAKE
    axi_reset_at_handshakes();

    // access after both resets
    reset_tile();
    router_write(8'd1, random_line());
    router_read(8'd1);
    router_drain();
  endtask

  // rst_n falls one drive point before the edge that takes the transfers, so the aclk side first samples
  // the reset at that edge while the readies are still high.
  task automatic core_reset_at_handshake();
    axi_job_t job;
    longint first_edge;
    logic [31:0] status;
    for (int variant = 0; variant < 2; variant++) begin
      job = write_job(CTRL_ADDRESS, 32'h1, 4'hF);
      job.read = variant == 0 && read_latency == write_latency;
      job.read_address = REVISION_ADDRESS;
      job.data_delay = variant == 0 ? 0 : 6;
      axi_align();
      first_edge = axi_cycle + write_latency;
      fork
        axi_run(job);
        begin
          repeat (write_latency - 1)
            axi_step();
          rst_n = 1'b0;
          clock_cycles(RESET_CYCLES);
          axi_align();
          rst_n = 1'b1;
        end
      join
      check(job.address_edge == first_edge && (!job.read || job.read_edge == first_edge),
            $sformatf("transfers meant for the first core reset edge taken %0d (AW) and %0d (AR) edges after it", job.address_edge - first_edge,
                      job.read_edge - first_edge));
      check(job.write_response == SLVERR, $sformatf("write whose AW was taken at the first core reset edge: %s, expected SLVERR",
                                                    response_name(job.write_response)));
      if (job.read)
        check(job.read_response == SLVERR && job.read_data == 0, $sformatf("read taken at the first core reset edge: %s with %08h, expected SLVERR with 0",
                                                                         response_name(job.read_response), job.read_data));
      clock_cycles(20);
      read_register(STATUS_ADDRESS, status);
      check(status == 32'h0, $sformatf("START taken at the core reset edge reached the core (STATUS %08h)", status));
      if (job.read)
        $display("resets: write and read at the first core reset edge answered with %s and %s", response_name(job.write_response),
                 response_name(job.read_response));
      else
        $display("resets: write address at the first core reset edge, data after the reset, answered with %s", response_name(job.write_response));
    end
  endtask

  // An AXI reset while a read waits in R, with the test running.
  task automatic axi_reset_during_read();
    axi_job_t job;
    job = read_job(STATUS_ADDRESS);
    job.read_response_delay = 100000;
    fork
      axi_run(job);
      begin
        while (!read_open)
          @(negedge clk);
        clock_cycles(6);
        axi_abort = 1'b1;
        axi_align();
        aresetn = 1'b0;
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        axi_arvalid = 1'b0;
      end
    join
    clock_cycles(RESET_CYCLES);
    axi_abort = 1'b0;
    release_with_read(1'b0, REVISION_ADDRESS, expected_revision(), "AXI reset during a test");
  endtask

  // Half a write, a whole write waiting in B and a read waiting in R, each cut by an AXI reset.
  task automatic axi_reset_at_handshakes();
    axi_job_t job;
    logic [31:0] value;
    close_port();
    for (int variant = 0; variant < 4; variant++) begin
      logic [11:0] address;
      address = local_row_address(4 + variant);
      job = write_job(address, 32'h0000_0100 | 32'(variant + 1), 4'hF);
      case (variant)
        0: job.data_delay = 1000;
        1: job.address_delay = 1000;
        2: job.response_delay = 100000;
        default: begin
          job.write = 1'b0;
          job.read = 1'b1;
          job.read_address = address;
          job.read_response_delay = 100000;
        end
      endcase
      fork
        axi_run(job);
        begin
          clock_cycles(12);
          axi_abort = 1'b1;
          axi_align();
          aresetn = 1'b0;
          axi_awvalid = 1'b0;
          axi_wvalid = 1'b0;
          axi_arvalid = 1'b0;
        end
      join
      clock_cycles(RESET_CYCLES);
      axi_abort = 1'b0;
      release_with_read(1'b0, REVISION_ADDRESS, expected_revision(), $sformatf("AXI reset in handshake %0d", variant));

      // A half left behind would pair with the next write's other half.
      job = write_job(local_row_address(12), 32'h0000_0120 | 32'(variant), 4'hF);
      job.address_delay = variant == 0 ? 4 : 0;
      job.data_delay = variant == 1 ? 4 : 0;
      axi_run(job);
      check(job.write_response == OKAY, $sformatf("first write after AXI reset %0d: %s", variant, response_name(job.write_response)));
      expect_register(local_row_address(12), 32'h0000_0120 | 32'(variant), "write after an AXI reset");
      read_register(address, value);
      if (variant < 2)
        check(value == 32'h0, $sformatf("half a write cut by an AXI reset changed %s to %08h", register_name(address), value));
      else if (variant == 2)
        check(value == 32'h0 || value == (32'h0000_0100 | 32'(variant + 1)),
              $sformatf("write cut in B left %s at %08h", register_name(address), value));
    end
    open_port();
    $display("resets: AXI reset after AW only, after W only, in B and in R; no response after it, next transfers clean");
  endtask
