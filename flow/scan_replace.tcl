# scan_replace crashes on this platform, so the plain flops are swapped for mux-D scan
# flops here. SE goes to scan_en, and SI is tied to the flop's own QN until the chains
# are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive flavor]} {
    if {[string match DFF* $master_name]} {
      utl::error FLW 10 "$name is a $master_name, which has no scan equivalent"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    utl::error FLW 11 "no scan flop for $master_name"
  }

  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block ${name}_qn]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach term {D CLK QN} {
    [$scan_flop findITerm $term] connect [dict get $nets $term]
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}
utl::info FLW 12 "swapped $swapped flops for scan flops"
