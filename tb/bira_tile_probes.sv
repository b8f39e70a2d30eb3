`include "tb/bira_tile_probe_pkg.sv"

// CLOCK GATE PROBE
// Every gate runs on the core clock, so a gated clock may rise only while the bench's clk is high. A gate
// fed an inverted clock pulses at the falling edge instead and moves its flops' updates by half a cycle.
// The probe reads the bench's clk by name upward, which resolves to the same variable in the RTL and in
// a flattened netlist.
module bira_gate_probe (
  input wire CLK,
  input wire GCLK
);

  initial bira_tile_probe_pkg::gate_probes++;

  always @(posedge GCLK) begin
    bira_tile_probe_pkg::gated_edges++;
    bira_tile_probe_pkg::check(bira_tile_probe_tb.clk === 1'b1 && CLK === 1'b1,
                               $sformatf("%m: gated clock rose while the core clock was low"));
  end

endmodule

// STORE MIRROR
// A reference store on the ungated clock takes the same fails as the domain's store, and both are
// compared before every rising clk edge. A gated store that updates off that edge, or misses an update
// because its gate was closed, differs from the mirror in the cycle after.
module bira_store_mirror
  import bira_pkg::*;
(
  input logic                                          clk,
  input logic                                          rst_n,
  input logic                                          clear,
  input logic                                          fail_valid,
  input logic [1:0]                                    fail_subarray,
  input logic [ROW_BITS-1:0]                           fail_row,
  input logic [COLUMN_BITS-1:0]                        fail_column,
  input logic                                          read_dependent,
  input logic [5:0]                                    read_index,

  // The domain's store
  input logic                                          overflow,
  input logic                                          empty,
  input entry_view_t                                   read_entry,
  input logic [7:0]                                    must_repair_column_count,
  input logic [LEADING_ENTRIES-1:0]                    leading_valid,
  input logic [LEADING_ENTRIES-1:0][1:0]               leading_subarray,
  input logic [LEADING_ENTRIES-1:0][ROW_BITS-1:0]      leading_row,
  input logic [LEADING_ENTRIES-1:0][COLUMN_BITS-1:0]   leading_column,
  input logic [LEADING_ENTRIES-1:0]                    owns_row,
  input logic [LEADING_ENTRIES-1:0]                    owns_column,
  input logic [LEADING_ENTRIES-1:0][ROW_COUNT_BITS-1:0] row_count,
  input logic [LEADING_ENTRIES-1:0][COLUMN_COUNT_BITS-1:0] column_count,
  input logic [LEADING_ENTRIES-1:0]                    local_row,
  input logic [LEADING_ENTRIES-1:0]                    local_column,
  input logic [LEADING_ENTRIES-1:0]                    global_row,
  input logic [LEADING_ENTRIES-1:0]                    must_repair_row,
  input logic [LEADING_ENTRIES-1:0]                    must_repair_column,
  input logic [DEPENDENT_ENTRIES-1:0]                  dependent_valid,
  input logic [DEPENDENT_ENTRIES-1:0][1:0]             dependent_subarray,
  input logic [DEPENDENT_ENTRIES-1:0][ROW_BITS-1:0]    dependent_row,
  input logic [DEPENDENT_ENTRIES-1:0][COLUMN_BITS-1:0] dependent_column
);

  logic        reference_overflow;
  logic        reference_empty;
  logic [7:0]  reference_columns;
  entry_view_t reference_entry;

  bira_fail_store_reference u_reference (
    .clk                      (clk),
    .rst_n                    (rst_n),
    .clear                    (clear),
    .fail_valid               (fail_valid),
    .fail_subarray            (fail_subarray),
    .fail_row                 (fail_row),
    .fail_column              (fail_column),
    .overflow                 (reference_overflow),
    .empty                    (reference_empty),
    .must_repair_column_count (reference_columns),
    .read_dependent           (read_dependent),
    .read_index               (read_index),
    .read_entry               (reference_entry)
  );

  string where;

  initial begin
    where = $sformatf("%m");
    bira_tile_probe_pkg::store_mirrors++;
  end

  // The first edge with rst_n low resets both stores, so the comparison starts at the edge after it.
  bit armed = 1'b0;

  function automatic string difference();
    if (leading_valid != u_reference.leading_valid)
      return $sformatf("leading valid %06h, mirror %06h", leading_valid, u_reference.leading_valid);
    if (dependent_valid != u_reference.dependent_valid)
      return $sformatf("dependent valid %0h, mirror %0h", dependent_valid, u_reference.dependent_valid);
    for (int i = 0; i < LEADING_ENTRIES; i++) begin
      if (leading_valid[i]
          && {leading_subarray[i], leading_row[i], leading_column[i], owns_row[i], owns_column[i], row_count[i],
              column_count[i], local_row[i], local_column[i], global_row[i], must_repair_row[i], must_repair_column[i]}
          != {u_reference.leading_subarray[i], u_reference.leading_row[i], u_reference.leading_column[i],
              u_reference.owns_row[i], u_reference.owns_column[i], u_reference.row_count[i], u_reference.column_count[i],
              u_reference.local_row[i], u_reference.local_column[i], u_reference.global_row[i],
              u_reference.must_repair_row[i], u_reference.must_repair_column[i]})
        return $sformatf("leading entry %0d differs", i);
    end
    for (int j = 0; j < DEPENDENT_ENTRIES; j++) begin
      if (dependent_valid[j]
          && {dependent_subarray[j], dependent_row[j], dependent_column[j]}
          != {u_reference.dependent_subarray[j], u_reference.dependent_row[j], u_reference.dependent_column[j]})
        return $sformatf("dependent entry %0d differs", j);
    end
    if (overflow != reference_overflow || empty != reference_empty)
      return $sformatf("overflow %0d empty %0d, mirror %0d %0d", overflow, empty, reference_overflow, reference_empty);
    if (must_repair_column_count != reference_columns)
      return $sformatf("must-repair column counts %02h, mirror %02h", must_repair_column_count, reference_columns);
    if (read_entry != reference_entry)
      return $sformatf("read port at %s %0d differs", read_dependent ? "dependent" : "leading", read_index);
    return "";
  endfunction

  always @(posedge clk) begin
    if (armed) begin
      string text;
      text = difference();
      bira_tile_probe_pkg::check(text.len() == 0, $sformatf("%s: store and mirror differ: %s", where, text));
      if (fail_valid)
        bira_tile_probe_pkg::mirrored_fails++;
    end
    if (!rst_n)
      armed = 1'b1;
  end

endmodule

// SPARE-ROW FAULTS
// Stuck bits of the package's map are forced onto the spare-row flops by upward name. Verilator accepts a
// force on one bit of a variable, which the standard leaves out, so this bench runs on Verilator only.
module bira_local_row_fault;

  int index = -1;                    // subarray number, from the instance path

  initial begin
    index = bira_tile_bench_pkg::subarray_of($sformatf("%m"));
    bira_tile_probe_pkg::check(index >= 0, $sformatf("%m: subarray not identified"));
    bira_tile_probe_pkg::local_row_hooks++;
  end

  for (genvar b = 0; b < 32; b++) begin : g_bit
    always @(bira_tile_probe_pkg::fault_version) begin
      if (index >= 0 && bira_tile_probe_pkg::local_mask[index][b])
        force bira_subarray.local_row_data[b] = bira_tile_probe_pkg::local_value[index][b];
      else
        release bira_subarray.local_row_data[b];
    end
  end

endmodule

module bira_global_row_fault #(
  parameter int DOMAIN = 0
);

  initial bira_tile_probe_pkg::global_row_hooks++;

  for (genvar k = 0; k < 2; k++) begin : g_row
    for (genvar b = 0; b < 128; b++) begin : g_bit
      always @(bira_tile_probe_pkg::fault_version) begin
        if (bira_tile_probe_pkg::global_mask[DOMAIN][k][b])
          force bira_domain.g_global_row[k].row_data[b] = bira_tile_probe_pkg::global_value[DOMAIN][k][b];
        else
          release bira_domain.g_global_row[k].row_data[b];
      end
    end
  end

endmodule

// TEST_CYCLES PRESET
// The count is forced to the preset for one edge. After the release the flop keeps the forced value
// and counts on from it.
module bira_cycle_preset;

  initial bira_tile_probe_pkg::cycle_hooks++;

  always @(bira_tile_probe_pkg::preset_version) begin
    if (bira_tile_probe_pkg::preset_on)
      force bira_control.test_cycles = bira_tile_probe_pkg::preset_value;
    else
      release bira_control.test_cycles;
  end

endmodule

// BINDINGS
bind ICGx1_ASAP7_75t_L bira_gate_probe u_gate_probe (
  .CLK  (CLK),
  .GCLK (GCLK)
);

bind bira_domain bira_store_mirror u_store_mirror (
  .clk                      (clk),
  .rst_n                    (rst_n),
  .clear                    (test_clear),
  .fail_valid               (fail_valid),
  .fail_subarray            (fail_subarray),
  .fail_row                 (fail_row),
  .fail_column              (fail_column),
  .read_dependent           (store_read_dependent),
  .read_index               (store_read_index),
  .overflow                 (store_overflow),
  .empty                    (store_empty),
  .read_entry               (store_read_entry),
  .must_repair_column_count (u_fail_store.must_repair_column_count),
  .leading_valid            (u_fail_store.leading_valid),
  .leading_subarray         (u_fail_store.leading_subarray),
  .leading_row              (u_fail_store.leading_row),
  .leading_column           (u_fail_store.leading_column),
  .owns_row                 (u_fail_store.owns_row),
  .owns_column              (u_fail_store.owns_column),
  .row_count                (u_fail_store.row_count),
  .column_count             (u_fail_store.column_count),
  .local_row                (u_fail_store.local_row),
  .local_column             (u_fail_store.local_column),
  .global_row               (u_fail_store.global_row),
  .must_repair_row          (u_fail_store.must_repair_row),
  .must_repair_column       (u_fail_store.must_repair_column),
  .dependent_valid          (u_fail_store.dependent_valid),
  .dependent_subarray       (u_fail_store.dependent_subarray),
  .dependent_row            (u_fail_store.dependent_row),
  .dependent_column         (u_fail_store.dependent_column)
);

bind bira_domain bira_global_row_fault #(.DOMAIN(DOMAIN)) u_global_row_fault ();

bind bira_subarray bira_local_row_fault u_local_row_fault ();

bind bira_control bira_cycle_preset u_cycle_preset ();
