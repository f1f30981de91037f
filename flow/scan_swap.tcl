# Every flop becomes the scan flop of the same drive and threshold, with SE on
# scan_en. SI stays open until the chains are stitched after a first placement.
set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL)} $master]} {
      error "scan_swap: [$inst getName] is a $master, which has no scan twin"
    }
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan_swap: no master SDFHx${drive}_ASAP7_75t_$vt"
  }
  # swapMaster needs equal pin sets, so the flop is built anew under its name
  # and in its group.
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
  }
  [$scan findITerm SE] connect $scan_en
  if {$group ne "NULL"} { $group addInst $scan }
  incr swapped
}
utl::info FLW 901 "scan_swap: $swapped flops swapped to scan flops"
if {$swapped == 0} {
  error "scan_swap: no flop was swapped"
}
