# Scan flop replacement

set block [ord::get_db_block]

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
if { $enable_port eq "NULL" } {
  error "scan: the design has no scan_en port"
}
set enable [$enable_port getNet]
if { $enable eq "NULL" } {
  set enable [odb::dbNet_create $block scan_en]
  $enable_port connect $enable
}

# Pick the rising-edge flops that have a scan twin
set flops {}
set plain 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [string match DFFHQN* $name] } {
    lappend flops $inst
  } elseif { [regexp {^(DFF|SDF)} $name] } {
    incr plain
  }
}

# Replace each by its scan twin under the same name and nets
foreach inst $flops {
  regsub {^DFFHQN} [[$inst getMaster] getName] SDFH twin
  set master [[ord::get_db] findMaster $twin]
  if { $master eq "NULL" } {
    error "scan: no master $twin for [$inst getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin { D CLK QN } {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $master $name]
  dict for { pin net } $nets {
    if { $net ne "NULL" } {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
}
puts "scan: [llength $flops] flops replaced by scan flops, $plain other flops left plain"
