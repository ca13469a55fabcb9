# Scan flop swap

# Swap each flop for its scan twin of the same drive and threshold voltage.
# scan_replace crashes on this kit, so the swap is done in the database: the
# scan flop has two more pins than the plain one, so it replaces the old
# instance under the same name. Scan enable and scan input stay open until
# the chains are stitched after the first placement, so that the unbuffered
# scan enable does not mislead the floorplan's timing repair.
set block [ord::get_db_block]
set db [ord::get_db]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> edge drive flavour]} {
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      utl::error FLW 911 "scan swap: [$inst getName] is a $master_name, which has no scan twin"
    }
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 912 "scan swap: no SDF${edge}x${drive}_ASAP7_75t_$flavour for [$inst getName]"
  }

  # Record the pins, then replace the instance
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  incr swapped
}

if {$swapped == 0} {
  utl::error FLW 913 "scan swap: no flop was found"
}
puts "scan: $swapped flops swapped for scan flops"
