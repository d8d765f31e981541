# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and Vt, under the same name.
# OpenROAD's scan_replace crashes on this kit, so the swap is done in odb.
# SI is tied to the flop's own QN until the chains are stitched by location
# after global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_en]
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $scan_master $name]
  [$scan findITerm D] connect $data
  [$scan findITerm CLK] connect $clock
  [$scan findITerm QN] connect $output
  [$scan findITerm SE] connect $enable_net
  [$scan findITerm SI] connect $output
  incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    puts "Error: [$inst getName] ($master_name) has no scan twin"
    incr remaining
  }
}
puts "scan_swap: $swapped flops replaced by scan flops"
if {$remaining > 0} {
  error "scan_swap: $remaining sequential cells left without scan"
}
