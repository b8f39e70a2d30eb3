  // REGISTER MAP
  localparam logic [11:0] CTRL_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] TEST_CYCLES_ADDRESS = 12'h008;
  localparam logic [11:0] REVISION_ADDRESS = 12'h00C;
  localparam logic [11:0] SPARE_ROW_BAD_ADDRESS = 12'h010;
  localparam logic [11:0] LOCAL_COLUMN_BAD_ADDRESS = 12'h014;
  localparam logic [11:0] GLOBAL_COLUMN_BAD_ADDRESS = 12'h018;
  localparam int EXPECT_WORDS = 76;
  localparam int REPAIR_WORDS = 72;  // expect words 1..72 are the repair registers

  // STATUS FIELDS
  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int PORT_CLOSED = 2;
  localparam int TESTING = 3;
  localparam int ANALYZING = 4;
  localparam int TILE_REPAIRABLE = 16;

  function automatic logic [11:0] local_row_address(int subarray);
    return 12'h100 + 12'(4 * subarray);
  endfunction

  function automatic logic [11:0] local_column_address(int subarray);
    return 12'h140 + 12'(4 * subarray);
  endfunction

  function automatic logic [11:0] global_row_address(int domain, int row);
    return 12'h180 + 12'(8 * domain + 4 * row);
  endfunction

  function automatic logic [11:0] global_column_address(int domain, int column);
    return 12'h1C0 + 12'(32 * domain + 4 * column);
  endfunction

  // Address of expect word 1..75
  function automatic logic [11:0] expect_address(int word);
    if (word <= 16)
      return local_row_address(word - 1);
    if (word <= 32)
      return local_column_address(word - 17);
    if (word <= 40)
      return 12'h180 + 12'(4 * (word - 33));
    if (word <= 72)
      return 12'h1C0 + 12'(4 * (word - 41));
    return SPARE_ROW_BAD_ADDRESS + 12'(4 * (word - 73));
  endfunction

  // Bits that a repair register keeps
  function automatic logic [31:0] repair_mask(int word);
    if (word <= 16)
      return 32'h0000_01FF;
    if (word <= 32)
      return 32'h0000_3F3F;
    if (word <= 40)
      return 32'h0000_01FF;
    return 32'h0000_00FF;
  endfunction

  function automatic string register_name(logic [11:0] address);
    int word;
    case (address)
      CTRL_ADDRESS:              return "CTRL";
      STATUS_ADDRESS:            return "STATUS";
      TEST_CYCLES_ADDRESS:       return "TEST_CYCLES";
      REVISION_ADDRESS:          return "REVISION";
      SPARE_ROW_BAD_ADDRESS:     return "SPARE_ROW_BAD";
      LOCAL_COLUMN_BAD_ADDRESS:  return "LOCAL_COLUMN_BAD";
      GLOBAL_COLUMN_BAD_ADDRESS: return "GLOBAL_COLUMN_BAD";
      default: ;
    endcase
    word = int'(address[11:2]);
    if (address >= 12'h100 && address < 12'h140)
      return $sformatf("LOCAL_ROW[%0d]", (word - 'h40));
    if (address >= 12'h140 && address < 12'h180)
      return $sformatf("LOCAL_COLUMN[%0d]", (word - 'h50));
    if (address >= 12'h180 && address < 12'h1C0)
      return $sformatf("GLOBAL_ROW[%0d][%0d]", (word - 'h60) / 2, (word - 'h60) % 2);
    if (address >= 12'h1C0 && address < 12'h240)
      return $sformatf("GLOBAL_COLUMN[%0d][%0d]", (word - 'h70) / 8, (word - 'h70) % 8);
    return $sformatf("unmapped %03h", address);
  endfunction

  // CLOCK STEPS
  realtime axi_drive_time = -1.0;

  task automatic clock_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // AXI inputs change at the falling clk edge inside the high phase of aclk, half a clk cycle away from
  // every clock edge.
  task automatic axi_step();
    do
      @(negedge clk);
    while (!aclk);
    axi_drive_time = $realtime;
  endtask

  task automatic axi_align();
    if ($realtime != axi_drive_time)
      axi_step();
  endtask

  // RESETS
  // Both resets, with a write of line 0 offered from the release on: it must be accepted at the second
  // edge that samples rst_n high.
  task automatic reset_tile();
    @(negedge clk);
    assert_resets();
    finish_reset();
  endtask

  function automatic void assert_resets();
    router_stop();
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
    rst_n = 1'b0;
    aresetn = 1'b0;
  endfunction

  task automatic finish_reset();
    clock_cycles(4);
    monitor_on = 1'b1;
    axi_monitor_on = 1'b1;
    flight.delete();
    clock_cycles(4);
    rst_n = 1'b1;
    aresetn = 1'b1;
    router_write(8'd0, random_line());
    router_stop();
    expect_first_access("both resets");
  endtask

  task automatic expect_first_access(string what);
    check(first_accept_after_release == release_edge + 1, $sformatf("%s: request held through the reset accepted at cycle %0d, release edge %0d",
                                                                    what, first_accept_after_release, release_edge));
  endtask

  // ROUTER
  function automatic logic [LINE_BITS-1:0] random_line();
    logic [LINE_BITS-1:0] line;
    for (int word = 0; word < LINE_BITS / 32; word++)
      line[32*word +: 32] = $urandom();
    return line;
  endfunction

  bit router_withdraw = 1'b0;        // a request waiting for ready is given up

  // Called at a falling clk edge, it returns at the falling edge after the request is taken.
  task automatic router_send(bit write, logic [ROW_BITS-1:0] address, logic [LINE_BITS-1:0] data);
    rtr_req_valid = 1'b1;
    rtr_req_write = write;
    rtr_req_addr = address;
    rtr_wdata = data;
    while (!rtr_req_ready) begin
      if (router_withdraw) begin
        router_stop();
        return;
      end
      @(negedge clk);
    end
    @(negedge clk);
  endtask

  task automatic router_write(logic [ROW_BITS-1:0] address, logic [LINE_BITS-1:0] data);
    router_send(1'b1, address, data);
  endtask

  task automatic router_read(logic [ROW_BITS-1:0] address);
    router_send(1'b0, address, random_line());
  endtask

  function automatic void router_stop();
    rtr_req_valid = 1'b0;
    rtr_req_write = 1'b0;
  endfunction

  task automatic router_drain();
    router_stop();
    for (int wait_cycles = 0; wait_cycles < 40 && flight.size() > 0; wait_cycles++)
      @(negedge clk);
    check(flight.size() == 0, "read responses missing after the drain");
  endtask

  // Write every line with random data, read it back, then the same with every bit inverted.
  task automatic check_all_lines();
    for (int line = 0; line < LINES; line++)
      router_write(8'(line), random_line());
    for (int line = 0; line < LINES; line++)
      router_read(8'(line));
    for (int line = 0; line < LINES; line++)
      router_write(8'(line), ~line_data[line]);
    for (int line = 0; line < LINES; line++)
      router_read(8'(line));
    router_drain();
  endtask

  // AXI MANAGER
  typedef struct {
    bit          write;
    logic [11:0] write_address;
    logic [31:0] write_data;
    logic [3:0]  strobe;
    int          address_delay;       // aclk cycles before each valid rises
    int          data_delay;
    int          response_delay;      // aclk cycles a response is held before its ready rises
    bit          read;
    logic [11:0] read_address;
    int          read_delay;
    int          read_response_delay;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] read_data;
    longint      address_edge;
    longint      data_edge;
    longint      read_edge;
    longint      response_edge;
    longint      read_response_edge;
    longint      start_edge;          // aclk edge before the first drive point
    bit          aborted;
  } axi_job_t;

  bit axi_abort = 1'b0;

  function automatic axi_job_t write_job(logic [11:0] address, logic [31:0] data, logic [3:0] strobe);
    axi_job_t job;
    job = '{default: 0};
    job.write = 1'b1;
    job.write_address = address;
    job.write_data = data;
    job.strobe = strobe;
    return job;
  endfunction

  function automatic axi_job_t read_job(logic [11:0] address);
    axi_job_t job;
    job = '{default: 0};
    job.read = 1'b1;
    job.read_address = address;
    return job;
  endfunction

  // One write, one read or both at once, each channel with its own delay. A handshake is taken at the edge
  // after a drive point at which valid and ready are both high.
  task automatic axi_run(inout axi_job_t job);
    int step;
    int response_wait;
    int read_wait;
    bit address_done;
    bit data_done;
    bit response_done;
    bit read_done;
    bit read_response_done;
    bit address_fire;
    bit data_fire;
    bit response_fire;
    bit read_fire;
    bit read_response_fire;
    address_done = !job.write;
    data_done = !job.write;
    response_done = !job.write;
    read_done = !job.read;
    read_response_done = !job.read;
    step = 0;
    response_wait = 0;
    read_wait = 0;
    job.aborted = 1'b0;
    axi_align();
    job.start_edge = axi_cycle;
    axi_awaddr = job.write_address;
    axi_wdata = job.write_data;
    axi_wstrb = job.strobe;
    axi_araddr = job.read_address;
    forever begin
      if (axi_abort) begin
        job.aborted = 1'b1;
        break;
      end
      axi_awvalid = !address_done && step >= job.address_delay;
      axi_wvalid = !data_done && step >= job.data_delay;
      axi_arvalid = !read_done && step >= job.read_delay;
      axi_bready = !response_done && (job.response_delay == 0 || (axi_bvalid && response_wait >= job.response_delay));
      axi_rready = !read_response_done && (job.read_response_delay == 0 || (axi_rvalid && read_wait >= job.read_response_delay));
      if (axi_bvalid && !response_done)
        response_wait++;
      if (axi_rvalid && !read_response_done)
        read_wait++;
      address_fire = axi_awvalid && axi_awready;
      data_fire = axi_wvalid && axi_wready;
      response_fire = axi_bvalid && axi_bready;
      read_fire = axi_arvalid && axi_arready;
      read_response_fire = axi_rvalid && axi_rready;
      if (response_fire)
        job.write_response = axi_bresp;
      if (read_response_fire) begin
        job.read_response = axi_rresp;
        job.read_data = axi_rdata;
      end
      axi_step();
      if (address_fire) begin
        address_done = 1'b1;
        job.address_edge = axi_cycle;
      end
      if (data_fire) begin
        data_done = 1'b1;
        job.data_edge = axi_cycle;
      end
      if (response_fire) begin
        response_done = 1'b1;
        job.response_edge = axi_cycle;
      end
      if (read_fire) begin
        read_done = 1'b1;
        job.read_edge = axi_cycle;
      end
      if (read_response_fire) begin
        read_response_done = 1'b1;
        job.read_response_edge = axi_cycle;
      end
      if (response_done && read_response_done)
        break;
      step++;
      if (step > 5000) begin
        fail($sformatf("AXI transfer to %s / from %s got no response", register_name(job.write_address), register_name(job.read_address)));
        job.aborted = 1'b1;
        break;
      end
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = 1'b0;
    axi_rready = 1'b0;
  endtask

  function automatic string response_name(logic [1:0] response);
    return response == OKAY ? "OKAY" : response == SLVERR ? "SLVERR" : $sformatf("%b", response);
  endfunction

  task automatic axi_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, output logic [1:0] response);
    axi_job_t job;
    job = write_job(address, data, strobe);
    axi_run(job);
    response = job.write_response;
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    axi_job_t job;
    job = read_job(address);
    axi_run(job);
    data = job.read_data;
    response = job.read_response;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data, logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, 4'hF, response);
    check(response == expected, $sformatf("write %s <= %08h: %s, expected %s", register_name(address), data,
                                          response_name(response), response_name(expected)));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    check(response == OKAY, $sformatf("read %s: %s", register_name(address), response_name(response)));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    check(data == expected, $sformatf("%s: %s reads %08h, expected %08h", what, register_name(address), data, expected));
  endtask

  // TEST CONTROL
  task automatic start_test(bit keep_closed);
    write_register(CTRL_ADDRESS, {30'b0, keep_closed, 1'b1}, OKAY);
  endtask

  // STATUS polls of the last wait_test
  int testing_polls = 0;
  int analyzing_polls = 0;

  // The analysis follows the march, so TESTING must not be seen again once ANALYZING has been.
  task automatic wait_test(output logic [31:0] status, input longint limit);
    longint first;
    first = cycle;
    testing_polls = 0;
    analyzing_polls = 0;
    do begin
      read_register(STATUS_ADDRESS, status);
      if (status[TESTING])
        testing_polls++;
      if (status[ANALYZING]) begin
        analyzing_polls++;
        check(status[BUSY] && status[PORT_CLOSED] && !status[DONE], $sformatf("ANALYZING without BUSY and PORT_CLOSED, or with DONE (STATUS %08h)", status));
      end
      check(!(status[TESTING] && analyzing_polls > 0), $sformatf("TESTING seen after ANALYZING (STATUS %08h)", status));
    end while (status[BUSY] && cycle - first < limit);
    check(!status[BUSY] && status[DONE], $sformatf("test not done after %0d cycles (STATUS %08h)", cycle - first, status));
  endtask

  task automatic close_port();
    logic [31:0] status;
    longint first;
    write_register(CTRL_ADDRESS, 32'h2, OKAY);
    first = cycle;
    do
      read_register(STATUS_ADDRESS, status);
    while (!status[PORT_CLOSED] && cycle - first < 200);
    check(status[PORT_CLOSED], $sformatf("port not closed %0d cycles after PORT_CLOSE (STATUS %08h)", cycle - first, status));
  endtask

  task automatic open_port();
    write_register(CTRL_ADDRESS, 32'h0, OKAY);
  endtask

  // CASE FILES
  logic [31:0] fault_words [2049];
  logic [31:0] expect_words [EXPECT_WORDS];

  // REVISION must read the base revision's value (Lauenburg-BIRA tile interface, section REVISION)
  function automatic logic [31:0] expected_revision();
    return 32'h0001_0000;
  endfunction

  task automatic load_case(string name);
    int count;
    for (int word = 0; word < 2049; word++)
      fault_words[word] = '0;
    for (int word = 0; word < EXPECT_WORDS; word++)
      expect_words[word] = 32'hDEAD_BEEF;
    $readmemh({"tests/cases/", name, ".faults.hex"}, fault_words);
    $readmemh({"tests/cases/", name, ".expect.hex"}, expect_words);
    clear_faults();
    count = 0;
    while (count < 2048 && fault_words[count] != '0) begin
      check(add_fault_word(fault_words[count]), $sformatf("case %s: fault word %0d (%08h) is not valid", name, count, fault_words[count]));
      count++;
    end
    check(expect_words[EXPECT_WORDS-1] != 32'hDEAD_BEEF, $sformatf("case %s: expect file shorter than %0d words", name, EXPECT_WORDS));
  endtask

  task automatic read_index(output string names [$], input string index = "tests/cases/index.txt");
    int file;
    string line;
    names.delete();
    file = $fopen(index, "r");
    if (file == 0) begin
      fail({index, " cannot be read"});
      return;
    end
    while ($fgets(line, file) > 0) begin
      string name;
      name = "";
      for (int position = 0; position < line.len(); position++) begin
        if (line[position] != " " && line[position] != "\n" && line[position] != "\r" && line[position] != "\t")
          name = {name, string'(line[position])};
      end
      if (name.len() > 0)
        names.push_back(name);
    end
    $fclose(file);
  endtask
