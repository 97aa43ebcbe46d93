set level $::env(BUDGET_LEVEL)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set side [dict get {slow max fast min} $corner]
set table $::env(BUDGET_DIR)/${level}_${mode}_$corner.tsv
file delete $table

# DESIGN
# The tile is linked flat with its four partition copies. The partition alone
# takes the same views, so that both sessions time a port path alike.
if {$level eq "afft_tile"} {
  source [file join [file dirname [info script]] ../../checks/flat_timing/flat_design.tcl]
  if {!$parasitics} {
    error "port budgets need the extraction of both levels"
  }
} else {
  set tag [dict get {slow SS fast FF} $corner]
  set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  proc require {file} {
    if {![file readable $file]} {
      error "missing input $file"
    }
    return $file
  }
  suppress_msg 1212
  foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_${tag}_nldm_211120 INVBUF_${vt}_${tag}_nldm_220122 \
                     OA_${vt}_${tag}_nldm_211120 SIMPLE_${vt}_${tag}_nldm_211120] {
      read_liberty [require $kit_lib/asap7sc7p5t_$group.lib.gz]
    }
    read_liberty [require $::env(FLAT_LIBERTY)/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
  }
  foreach macro {fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty [require $kit_lib/$macro.lib]
  }
  read_verilog [require $::env(FLAT_COSET_NETLIST)]
  link_design afft_coset
  read_spef [require $::env(FLAT_COSET_PARASITICS)/$tag.spef]
  set_operating_conditions -analysis_type on_chip_variation
}

# CONSTRAINTS
# The extraction is read again after the SDC, as in the flat timing run.
set ::clock_tree_built 1
read_sdc [require $::env(BUDGET_SDC)]
if {$level eq "afft_tile"} {
  read_parasitics
} else {
  read_spef [require $::env(FLAT_COSET_PARASITICS)/$tag.spef]
}

# Required times are kept only at endpoints until asked for everywhere.
sta::find_requireds

# CLOCK REFERENCE
# Mean of the early and of the late clock arrival over the registers of each
# copy. Macros are left out, as the port budgets leave them out of the mean.
set macros {fakeregfile_128x64 fakeregfile_64x64 fakeram7_256x256 thermal_voltage_sensor}
set prefixes [expr {$level eq "afft_tile" ? {u_coset0/ u_coset1/ u_coset2/ u_coset3/} : {{}}}]
set sums {}
foreach pin [sta::all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] in $macros} continue
  set name [sta::get_full_name $pin]
  foreach prefix $prefixes {
    if {$prefix ne "" && ![string match $prefix* $name]} continue
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} continue
    foreach bound {min max} {
      dict for {key time} [::clock_arrival::edges $vertex $edge $bound] {
        if {[lindex $key 0] ne "clk" || [lindex $key 2] ne "rise"} continue
        dict lappend sums [list $prefix $bound] $time
      }
    }
  }
}

set output [open $table.new w]
foreach prefix $prefixes {
  set copy [expr {$prefix eq "" ? "afft_coset" : [string trimright $prefix /]}]
  foreach bound {min max} {
    if {![dict exists $sums [list $prefix $bound]]} {
      error "$copy: no register has a clk arrival"
    }
    set times [dict get $sums [list $prefix $bound]]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
    puts $output [join [list clock $copy $bound [format %.2f $mean] [llength $times]] \t]
    puts "BUDGET $level $mode $corner $copy clk mean $bound [format %.1f $mean] ps over [llength $times] registers"
  }
}

# PORT PINS
# Inputs are timed at the loads of the port net inside the partition, outputs
# at its driver, because the partition pin itself is no timing node when the
# tile is linked flat.
proc pin_time {pin what bound} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set paths [$vertex path_iterator $edge $bound]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ clk [v^] clk_src} [$path tag]]} continue
        set time [$path $what]
        if {abs($time) > 1e-6} continue
        set worst [expr {($what eq "arrival") == ($bound eq "max") ? "max" : "min"}]
        set found [expr {$found eq "" ? $time : [tcl::mathfunc::$worst $found $time]}]
      }
      $paths finish
    }
  }
  return [expr {$found eq "" ? "none" : [format %.2f [expr {$found * 1e12}]]}]
}

# Worst slack on clk of the paths through the pin, at the session's side
# (max: setup, min: hold), in ps. The slack is searched path by path, since
# the required times that the timer keeps at a pin in the flat tile can miss
# an endpoint behind it (u_coset2's bc_valid load read 225.3 ps of hold
# slack there and 190.7 ps on its worst path, T13 with P15).
proc pin_slack {pin bound} {
  set found {}
  foreach end [find_timing_paths -to [get_clocks clk] -through $pin \
                 -path_delay $bound -group_path_count 1 -endpoint_path_count 1] {
    if {![regexp {^\S+ \S+ \S+ clk [v^] clk_src} [[$end path] tag]]} continue
    set slack [$end slack]
    if {abs($slack) > 1e-6} continue
    set found [expr {$found eq "" ? $slack : min($found, $slack)}]
  }
  return [expr {$found eq "" ? "none" : [format %.2f [expr {$found * 1e12}]]}]
}

set pins_table $::env(BUDGET_DIR)/afft_coset_pins.tsv
if {$level eq "afft_coset"} {
  set pins_out [open $pins_table.new w]
  # Every port that the SDC budgets. clk, scan_en and test_mode have none.
  foreach port [get_ports {bc_* cfg_* rst_n res_* coset_* scan_in* scan_out*}] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    set net [get_nets -quiet $name]
    if {![llength $net]} {
      error "port $name has no net"
    }
    set filter [expr {$direction eq "input" ? "direction == input" : "direction == output"}]
    set leaves [get_pins -quiet -of_objects $net -filter $filter]
    if {![llength $leaves]} {
      error "port $name reaches no cell"
    }
    foreach leaf $leaves {
      puts $pins_out [join [list $name $direction [get_full_name $leaf]] \t]
    }
  }
  close $pins_out
  file rename -force $pins_table.new $pins_table
}

# Port delays as the SDC applied them, for the partition alone
if {$level eq "afft_coset"} {
  write_sdc -no_timestamp -digits 4 $::env(BUDGET_DIR)/afft_coset_${mode}_$corner.sdc
}

set pins_in [open [require $pins_table]]
set count 0
foreach line [split [string trim [read $pins_in]] \n] {
  lassign [split $line \t] port direction leaf
  set what [expr {$direction eq "input" ? "arrival" : "required"}]
  foreach prefix $prefixes {
    set copy [expr {$prefix eq "" ? "afft_coset" : [string trimright $prefix /]}]
    set pin [get_pins -quiet $prefix$leaf]
    if {![llength $pin]} {
      error "$copy has no pin $prefix$leaf for port $port"
    }
    puts $output [join [list port $copy $port $direction $leaf $what $side [pin_time $pin $what $side] \
                          [pin_slack $pin $side]] \t]
    incr count
  }
}
close $pins_in
close $output
file rename -force $table.new $table
puts "BUDGET $level $mode $corner: $count port pins timed"
