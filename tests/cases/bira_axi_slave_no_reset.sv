// Deliberately broken copy of bira_axi_slave for the four-state check: aresetn no longer clears axi_bvalid.
module bira_axi_slave
  import bira_pkg::*;
(
  input  logic                         aclk,
  input  logic                         aresetn,
  input  logic                         rst_n,               // core reset, sampled as a level

  // AXI4-LITE
  input  logic                         axi_awvalid,
  output logic                         axi_awready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                  axi_awaddr,          // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                         axi_wvalid,
  output logic                         axi_wready,
  input  logic [31:0]                  axi_wdata,
  input  logic [3:0]                   axi_wstrb,
  output logic                         axi_bvalid,
  input  logic                         axi_bready,
  output logic [1:0]                   axi_bresp,
  input  logic                         axi_arvalid,
  output logic                         axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]                  axi_araddr,          // bits 1:0 ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                         axi_rvalid,
  input  logic                         axi_rready,
  output logic [31:0]                  axi_rdata,
  output logic [1:0]                   axi_rresp,

  // HOST WRITE HANDSHAKE
  output logic                         write_request,       // toggle
  output logic [11:0]                  write_address,
  output logic [31:0]                  write_data,
  output logic [3:0]                   write_strobe,
  input  logic                         write_acknowledge,   // toggle
  input  logic                         write_error,

  // CORE REGISTERS
  input  logic [31:0]                  control_word,
  input  logic [31:0]                  status_word,
  input  logic [23:0]                  test_cycles,
  input  spare_status_t [DOMAINS-1:0]  spare_status,
  input  repair_set_t [DOMAINS-1:0]    repair_value
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // PORT REGISTERS
  logic        awvalid_port;
  logic [11:2] awaddr_port;
  logic        wvalid_port;
  logic [31:0] wdata_port;
  logic [3:0]  wstrb_port;
  logic        arvalid_port;
  logic [11:2] araddr_port;

  always_ff @(posedge aclk) begin
    awvalid_port <= axi_awvalid;
    awaddr_port <= axi_awaddr[11:2];
    wvalid_port <= axi_wvalid;
    wdata_port <= axi_wdata;
    wstrb_port <= axi_wstrb;
    arvalid_port <= axi_arvalid;
    araddr_port <= axi_araddr[11:2];
  end

  // ACCEPTANCE
  // A ready is raised for one cycle after its valid was registered, so the port registers of the edge that
  // follows hold the accepted transfer.
  logic aw_offered;                                    // awready at the last edge
  logic w_offered;
  logic ar_offered;
  logic aw_accepted;
  logic w_accepted;
  logic ar_accepted;

  assign aw_accepted = awvalid_port & aw_offered;
  assign w_accepted = wvalid_port & w_offered;
  assign ar_accepted = arvalid_port & ar_offered;

  // WRITE COLLECTION
  logic        aw_held;
  logic        w_held;
  logic        aw_present;
  logic        w_present;
  logic        write_pending;                          // request toggled, acknowledge awaited
  logic        core_reset_error;
  logic        write_fault;
  logic        write_send;
  logic        write_reply;
  logic [1:0]  write_response;
  logic [11:2] write_word;

  assign aw_present = aw_held | aw_accepted;
  assign w_present = w_held | w_accepted;

  // A write held while the core is in reset is answered with SLVERR and never reaches the core. A transfer
  // accepted at the first reset edge is seen one edge later, which the two-cycle minimum reset still covers.
  assign write_fault = core_reset_error | (~rst_n & (aw_present | w_present));
  assign write_send = ~write_pending & aw_present & w_present & ~write_fault;

  always_comb begin
    write_reply = 1'b0;
    write_response = RESPONSE_OKAY;
    if (write_pending) begin
      if (!rst_n) begin
        write_reply = 1'b1;
        write_response = RESPONSE_SLVERR;
      end else if (write_acknowledge == write_request) begin
        write_reply = 1'b1;
        write_response = write_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
      end
    end else if (aw_present & w_present & write_fault) begin
      write_reply = 1'b1;
      write_response = RESPONSE_SLVERR;
    end
  end

  always_ff @(posedge aclk) begin
    if (aw_accepted) begin
      write_word <= awaddr_port;
    end
    if (w_accepted) begin
      write_data <= wdata_port;
      write_strobe <= wstrb_port;
    end
  end

  assign write_address = {write_word, 2'b00};

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      write_pending <= 1'b0;
      core_reset_error <= 1'b0;
    end else if (write_reply) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      write_pending <= 1'b0;
      core_reset_error <= 1'b0;
    end else begin
      aw_held <= aw_present;
      w_held <= w_present;
      write_pending <= write_pending | write_send;
      core_reset_error <= write_fault;
    end
  end

  always_ff @(posedge aclk) begin
    if (!aresetn || !rst_n) begin
      write_request <= 1'b0;
    end else if (write_send) begin
      write_request <= ~write_request;
    end
  end

  // WRITE RESPONSE
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      axi_bresp <= RESPONSE_OKAY;
    end else if (write_reply) begin
      axi_bvalid <= 1'b1;
      axi_bresp <= write_response;
    end else if (axi_bready) begin
      axi_bvalid <= 1'b0;
    end
  end

  // READ MUX
  logic [31:0]                                           read_value;
  logic                                                  read_hit;
  logic [31:0]                                           spare_row_bad;
  logic [31:0]                                           local_column_bad;
  logic [31:0]                                           global_column_bad;
  spare_row_t [SUBARRAYS-1:0]                            local_rows;
  local_column_t [SUBARRAYS-1:0][LOCAL_COLUMNS-1:0]      local_columns;
  spare_row_t [DOMAINS*GLOBAL_ROWS-1:0]                  global_rows;
  global_column_t [DOMAINS*GLOBAL_COLUMNS-1:0]           global_columns;
  spare_row_t                                            local_row_selected;
  local_column_t [LOCAL_COLUMNS-1:0]                     local_column_selected;
  spare_row_t                                            global_row_selected;
  global_column_t                                        global_column_selected;

  assign spare_row_bad[31:SUBARRAYS+DOMAINS*GLOBAL_ROWS] = '0;

  for (genvar d = 0; d < DOMAINS; d++) begin : g_domain
    assign local_rows[SUBARRAYS_PER_DOMAIN*d +: SUBARRAYS_PER_DOMAIN] = repair_value[d].local_row;
    assign local_columns[SUBARRAYS_PER_DOMAIN*d +: SUBARRAYS_PER_DOMAIN] = repair_value[d].local_column;
    assign global_rows[GLOBAL_ROWS*d +: GLOBAL_ROWS] = repair_value[d].global_row;
    assign global_columns[GLOBAL_COLUMNS*d +: GLOBAL_COLUMNS] = repair_value[d].global_column;

    assign spare_row_bad[SUBARRAYS_PER_DOMAIN*d +: SUBARRAYS_PER_DOMAIN] = spare_status[d].local_row_bad;
    assign spare_row_bad[SUBARRAYS+GLOBAL_ROWS*d +: GLOBAL_ROWS] = spare_status[d].global_row_bad;
    for (genvar j = 0; j < GLOBAL_COLUMNS; j++) begin : g_global_column
      assign global_column_bad[GLOBAL_COLUMNS*d+j] = spare_status[d].global_column[j].bad;
    end
    for (genvar t = 0; t < SUBARRAYS_PER_DOMAIN; t++) begin : g_subarray
      for (genvar k = 0; k < LOCAL_COLUMNS; k++) begin : g_local_column
        assign local_column_bad[LOCAL_COLUMNS*(SUBARRAYS_PER_DOMAIN*d+t)+k] = spare_status[d].local_column[t][k].bad;
      end
    end
  end

  // Global columns of domains 0 and 1 sit at 0x1C0..0x1FF, those of domains 2 and 3 at 0x200..0x23F.
  assign local_row_selected = local_rows[araddr_port[5:2]];
  assign local_column_selected = local_columns[araddr_port[5:2]];
  assign global_row_selected = global_rows[araddr_port[4:2]];
  assign global_column_selected = global_columns[{araddr_port[9], araddr_port[5:2]}];

  always_comb begin
    read_value = '0;
    read_hit = 1'b1;
    if (araddr_port[11:5] == 7'd0) begin
      case (araddr_port[4:2])
        3'd0: read_value = control_word;
        3'd1: read_value = status_word;
        3'd2: read_value = {8'd0, test_cycles};
        3'd3: read_value = REVISION;
        3'd4: read_value = spare_row_bad;
        3'd5: read_value = local_column_bad;
        3'd6: read_value = global_column_bad;
        default: read_hit = 1'b0;
      endcase
    end else if (araddr_port[11:6] == 6'b000100) begin
      read_value = {23'd0, local_row_selected};
    end else if (araddr_port[11:6] == 6'b000101) begin
      read_value = {18'd0, local_column_selected[1], 2'd0, local_column_selected[0]};
    end else if (araddr_port[11:5] == 7'b0001100) begin
      read_value = {23'd0, global_row_selected};
    end else if ((araddr_port[11:6] == 6'b000111) | (araddr_port[11:6] == 6'b001000)) begin
      read_value = {24'd0, global_column_selected};
    end else begin
      read_hit = 1'b0;
    end
  end

  // READ RESPONSE
  logic read_fault;

  assign read_fault = ~read_hit | ~rst_n;

  always_ff @(posedge aclk) begin
    if (ar_accepted) begin
      axi_rdata <= read_fault ? 32'd0 : read_value;
    end
  end

  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      axi_rvalid <= 1'b0;
      axi_rresp <= RESPONSE_OKAY;
    end else if (ar_accepted) begin
      axi_rvalid <= 1'b1;
      axi_rresp <= read_fault ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

  // READIES
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      aw_offered <= 1'b0;
      w_offered <= 1'b0;
      ar_offered <= 1'b0;
    end else begin
      axi_awready <= rst_n & awvalid_port & ~axi_awready & ~aw_present & ~axi_bvalid;
      axi_wready <= rst_n & wvalid_port & ~axi_wready & ~w_present & ~axi_bvalid;
      axi_arready <= rst_n & arvalid_port & ~axi_arready & ~ar_accepted & ~axi_rvalid;
      aw_offered <= axi_awready;
      w_offered <= axi_wready;
      ar_offered <= axi_arready;
    end
  end

endmodule
