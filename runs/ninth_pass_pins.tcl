# Run record support (runs/ninth_pass.rst): partition clock pin arrivals, trunk
# buffer arrivals and the lane nets' guides of a global-routed tile, at SS with
# global-route parasitics. Environment as for flow/tcl/groute.tcl, plus DB (the
# database) and FLOWTCL (flow/tcl).
read_db $::env(DB)
source $::env(FLOWTCL)/setup.tcl
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -global_routing
foreach c {0 1 2 3} {
  set pin [get_pins u_coset$c/clk]
  puts [format "PIN u_coset%d/clk %.1f ps" $c [get_property $pin arrival_max_rise]]
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name {clktrunk_1_out clktrunk_foot_west_out clktrunk_foot_east_out clktrunk_split_west_out clktrunk_split_east_out} {
  set net [$block findNet $name]
  if {$net eq "NULL"} { puts "NET $name missing"; continue }
  set xs {}; set ys {}
  foreach g [$net getGuides] { set b [$g getBox]; lappend xs [$b xMin] [$b xMax]; lappend ys [$b yMin] [$b yMax] }
  puts [format "NET %-26s %3d guides x %.1f-%.1f y %.1f-%.1f" $name [llength [$net getGuides]] [expr {[tcl::mathfunc::min {*}$xs]/double($dbu)}] [expr {[tcl::mathfunc::max {*}$xs]/double($dbu)}] [expr {[tcl::mathfunc::min {*}$ys]/double($dbu)}] [expr {[tcl::mathfunc::max {*}$ys]/double($dbu)}]]
}
foreach name {clktrunk_1 clktrunk_foot_west clktrunk_foot_east clktrunk_split_west clktrunk_split_east clktrunk_u_coset0 clktrunk_u_coset1 clktrunk_u_coset2 clktrunk_u_coset3} {
  set a [get_property [get_pins $name/A] arrival_max_rise]
  set y [get_property [get_pins $name/Y] arrival_max_rise]
  set sa [get_property [get_pins $name/A] slew_max_rise]
  puts [format "BUF %-22s A %.1f (slew %.1f) Y %.1f" $name $a $sa $y]
}
