# scan swap

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  error "scan_swap: port scan_en has no net"
}

# swapMaster takes only a master with the same pins, so each flop is rebuilt under its own name
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx(1|2|3)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> drive vt]} continue
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename "$name.plain"
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_en
  # SI reads the flop's own QN until the chains are stitched, which keeps a tie net of thousands of loads out of placement
  [$scan findITerm SI] connect [dict get $nets QN]
  odb::dbInst_destroy $inst
  incr swapped
}

set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF} $master]} { dict incr plain $master }
}
if {[dict size $plain]} {
  error "scan_swap: flops without a scan twin: $plain"
}
puts "scan_swap: $swapped flops swapped to SDFH"

