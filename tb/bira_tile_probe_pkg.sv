`ifndef BIRA_TILE_PROBE_PKG_SV
`define BIRA_TILE_PROBE_PKG_SV

package bira_tile_probe_pkg;

  // ERRORS
  int errors = 0;
  longint checks = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t: %s", $realtime, text);
    else if (errors == 41)
      $display("ERROR further probe errors are not printed");
  endfunction

  function automatic void check(bit condition, string text);
    checks++;
    if (!condition)
      fail(text);
  endfunction

  // HOOKS
  // Each bound module counts itself. The RTL hooks vanish in a flattened netlist, where only the clock
  // gate cells keep their module.
  int gate_probes = 0;
  int store_mirrors = 0;
  int local_row_hooks = 0;
  int global_row_hooks = 0;
  int cycle_hooks = 0;
  longint gated_edges = 0;
  longint mirrored_fails = 0;

  // SPARE-ROW FAULTS
  logic [31:0]  local_mask [16] = '{default: '0};
  logic [31:0]  local_value [16] = '{default: '0};
  logic [127:0] global_mask [4][2] = '{default: '{default: '0}};
  logic [127:0] global_value [4][2] = '{default: '{default: '0}};
  int           fault_version = 0;       // the hooks apply the map when it changes
  int           spare_fault_count = 0;

  function automatic void clear_spare_faults();
    for (int subarray = 0; subarray < 16; subarray++) begin
      local_mask[subarray] = '0;
      local_value[subarray] = '0;
    end
    for (int domain = 0; domain < 4; domain++) begin
      for (int spare = 0; spare < 2; spare++) begin
        global_mask[domain][spare] = '0;
        global_value[domain][spare] = '0;
      end
    end
    spare_fault_count = 0;
    fault_version++;
  endfunction

  // Fault word with macro 17 (local spare row, row field = subarray) or 18 (global spare row, row field =
  // 8d + 4k + t for slice t of global row k of domain d)
  function automatic bit add_spare_fault_word(logic [31:0] word);
    int row;
    int column;
    row = int'(word[23:16]);
    column = int'(word[13:8]);
    if (!word[31] || column >= 32)
      return 1'b0;
    if (word[28:24] == 5'd17 && row < 16) begin
      local_mask[row][column] = 1'b1;
      local_value[row][column] = word[30];
    end
    else if (word[28:24] == 5'd18 && row < 32) begin
      global_mask[row / 8][(row / 4) % 2][32 * (row % 4) + column] = 1'b1;
      global_value[row / 8][(row / 4) % 2][32 * (row % 4) + column] = word[30];
    end
    else begin
      return 1'b0;
    end
    spare_fault_count++;
    fault_version++;
    return 1'b1;
  endfunction

  // TEST_CYCLES PRESET
  bit          preset_on = 1'b0;
  logic [23:0] preset_value = '0;
  int          preset_version = 0;

endpackage

`endif
