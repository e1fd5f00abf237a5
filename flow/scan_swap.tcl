set scan_block [ord::get_db_block]
set scan_enable [[$scan_block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan swap: scan_en drives no net"
}

# plain flops become the scan flop of the same edge, size and threshold voltage
set swapped 0
foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} [$master getName] -> edge size suffix]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDF${edge}x${size}_$suffix]
  if {$scan_master eq "NULL"} {
    error "scan swap: no scan flop for [$master getName]"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $scan_block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

# anything else that holds state and is no clock gate cannot be scanned
foreach inst [$scan_block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "CORE" && [$master isSequential] && ![string match ICG* $name] && ![string match SDF* $name]} {
    error "scan swap: [$inst getName] ($name) has no scan flop"
  }
}
puts "scan swap: $swapped flops now scan flops"
