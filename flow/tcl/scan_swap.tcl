# Every functional flop becomes its scan twin. The stock scan commands crash on
# this kit, so the swap is done in the database: a new instance of the twin takes
# the old one's name and nets, and SE goes to scan_en. SI stays open until the
# chains are stitched by location after global placement.
#
# SDFH and SDFL have only QN, with QN = !D like DFFHQN. A flop with a true Q
# output gets an inverter in front of D, so its output net keeps its function.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

proc move_to_scan_twin {inst twin invert} {
  global block db scan_enable scan_inverters
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  if {$invert} {
    set output [[$inst findITerm Q] getNet]
  } else {
    set output [[$inst findITerm QN] getNet]
  }
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $twin $name]
  if {$invert} {
    set vt [lindex [split [$twin getName] _] end]
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_$vt] scan_invert_$scan_inverters]
    set inverted [odb::dbNet_create $block scan_invert_net_$scan_inverters]
    incr scan_inverters
    [$inverter findITerm A] connect $data
    [$inverter findITerm Y] connect $inverted
    set data $inverted
  }
  [$flop findITerm D] connect $data
  [$flop findITerm CLK] connect $clock
  if {$output ne "NULL"} {
    [$flop findITerm QN] connect $output
  }
  [$flop findITerm SE] connect $scan_enable
}

# SWAP
set scan_inverters 0
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])(QN?)x(\d)_ASAP7_75t_(\w+)$} $master -> edge output drive vt]} {
    continue
  }
  if {[regexp $synchronizer_pattern [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  move_to_scan_twin $inst $twin [expr {$output eq "Q"}]
  incr swapped
}

# Latches and flops with asynchronous pins have no twin, and the RTL has none.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFFASR|DHL|DLL)} $master] && ![regexp $synchronizer_pattern [$inst getName]]} {
    error "[$inst getName] ($master) has no scan twin"
  }
}

puts "SCAN swapped $swapped flops, $scan_inverters with an inverter on D"
puts "SCAN kept [llength $kept] synchronizer flops off the chains"
foreach name [lsort $kept] {
  puts "  $name"
}
