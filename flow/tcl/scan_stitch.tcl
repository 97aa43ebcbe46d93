# Chains are stitched by location once global placement has spread the flops.
# Each clock domain gets its own chains, so no chain crosses a domain, and the
# synchronizer flops were never swapped, so no chain touches them.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# CHAIN PLAN
# Clock port and the scan ports of its chains. The tile's chains 5 to 20 run
# through the partitions and are wired in the RTL.
switch $level {
  afft_coset {
    set chain_plan {clk {0 1 2 3}}
  }
  afft_tile {
    set chain_plan {clk {0 1 2 3} pclk {4}}
  }
}

# Clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# SCAN FLOPS BY DOMAIN
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $chain_plan $port]} {
    error "[$inst getName] is clocked from '$port', which has no chain"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $x $y $inst]
}

# ORDER BY LOCATION
# Flops are walked in horizontal bands, alternating direction, and each domain's
# walk is cut into equal runs, one a chain.
set band_height [expr {5 * $dbu}]
set scan_enable [[$block findBTerm scan_en] getNet]
dict for {port ports} $chain_plan {
  if {![dict exists $domains $port]} {
    error "no scan flops on $port"
  }
  set walk {}
  foreach entry [dict get $domains $port] {
    lassign $entry x y inst
    set band [expr {$y / $band_height}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend walk [list $band $key $inst]
  }
  set walk [lsort -integer -index 1 $walk]
  set walk [lsort -integer -index 0 $walk]

  set count [llength $walk]
  set chains [llength $ports]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set index [lindex $ports $chain]

    # Head: scan_in drives the first SI
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $net
    }
    for {set position $first} {$position <= $last} {incr position} {
      set inst [lindex $walk $position 2]
      [$inst findITerm SI] connect $net
      set output [$inst findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${index}_$position"]
        $output connect $net
      }
    }

    # Tail: a buffer drives scan_out, which the RTL tied low
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
      $scan_out disconnect
      if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $tied
      }
    }
    set tail [lindex $walk $last 2]
    set vt [lindex [split [[$tail getMaster] getName] _] end]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_$vt] scan_out_buffer_$index]
    lassign [$tail getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block scan_chain_${index}_out]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net

    if {[regexp $synchronizer_pattern [$tail getName]]} {
      error "chain $index ends on synchronizer flop [$tail getName]"
    }
    puts "SCAN chain $index on $port: [expr {$last - $first + 1}] flops"
  }
}
