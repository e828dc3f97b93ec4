# Scan flops in place of the plain ones

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "Scan: no net scan_en"
}

# DFFHQNxN becomes SDFHxN of the same threshold voltage, under the same
# name. Both have QN only, so D, CLK and QN keep their nets. The database
# swaps masters only between cells with the same pins, so each flop is
# made anew.
set flops {}
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx(\d)_(ASAP7_75t_\w+)$} $master_name -> strength suffix]} {
    set scan_master [$db findMaster "SDFHx${strength}_${suffix}"]
    if {$scan_master eq "NULL"} {
      error "Scan: no scan flop for $master_name"
    }
    lappend flops [list $inst $scan_master]
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}

set swapped 0
foreach entry $flops {
  lassign $entry inst scan_master
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan: $swapped flops swapped to SDFH, scan enable on scan_en"

# Every register must now be a scan flop
if {[llength $plain] > 0} {
  error "Scan: [llength $plain] registers have no scan twin, such as [lindex $plain 0]"
}
