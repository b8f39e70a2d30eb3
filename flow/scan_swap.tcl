# SWAP FLOPS FOR SCAN FLOPS
# Every flop becomes the scan flop of the same drive and flavour. Its scan input is stitched after global
# placement, and the scan enable goes to the port now. The macro wrappers' shift_exit flops stay plain:
# they must capture scan_en itself while the chains shift.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The must-repair column counts were held through the dead logic sweep only
set released 0
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] && [string match "*/u_fail_store/must_repair_column_count*" [$inst getName]] } {
    $inst setDoNotTouch 0
    incr released
  }
}
utl::info FLW 904 "scan_swap: $released must-repair column count flops released"

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match "*u_sram/shift_exit*" [$inst getName]] || [string match "u_global_columns/shift_exit*" [$inst getName]] } {
    incr kept
    continue
  }
  if { [regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} $master -> drive flavour] } {
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$flavour"]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      if { $net ne "NULL" } {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  } elseif { [regexp {^(DFF|SDF|DHL|DLL)} $master] } {
    error "scan_swap: $master at [$inst getName] has no scan twin"
  }
}
utl::info FLW 902 "scan_swap: $swapped flops swapped for scan flops, $kept kept off the chains"
if { $kept == 0 } {
  error "scan_swap: no shift_exit flop found in the macro wrappers"
}
