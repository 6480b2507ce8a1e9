# Scan flop swap

source flow/setup.tcl
read_db $build/pdn/$design.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Swap each plain flop for the scan flop of the same drive. The scan input takes the flop's own
# data until the chains are stitched after global placement, so the logic is unchanged meanwhile.
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "scan: no scan_en net"
}
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_L$} $master -> drive]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_en
  [$scan findITerm SI] connect [dict get $nets D]
  incr swapped
}
puts "scan: $swapped flops swapped"

# Fail on any register left without scan
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    error "scan: [$inst getName] is a $master, which has no scan twin here"
  }
}

global_connect
write_db $build/scan/$design.odb
write_def $build/scan/$design.def
