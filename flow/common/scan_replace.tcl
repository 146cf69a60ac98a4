# ----------------------------------------------------------------------------
# scan_replace.tcl  Swap flops for their scan twins
# ----------------------------------------------------------------------------

# Every DFFHQN or DFFLQN becomes the SDFH or SDFL of the same drive and
# flavour, with SE on the scan enable port. SI stays open until the chains
# are stitched after global placement. Flops with an asynchronous set or
# reset have no scan twin and stay as they are.

set block [ord::get_db_block]
set db    [ord::get_db]

set enable_port [$block findBTerm $::env(SCAN_ENABLE_PORT)]
if {$enable_port eq "NULL"} {
  utl::error FLW 921 "Scan enable port $::env(SCAN_ENABLE_PORT) not found."
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE_PORT)]
  $enable_port connect $enable_net
}

set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {^$}}]

set swapped  0
set excluded {}
set skipped  0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive flavour]} {
    if {[regexp {^DFF} $master_name]} {
      incr skipped
    }
    continue
  }
  set name [$inst getName]
  if {[regexp $exclude $name]} {
    lappend excluded $name
    continue
  }

  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error FLW 922 "No scan twin for $master_name."
  }

  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}

utl::info FLW 923 "Scan flops: $swapped swapped, [llength $excluded] excluded by name, $skipped without a scan twin."
foreach name $excluded {
  utl::info FLW 924 "Kept out of scan: $name"
}
