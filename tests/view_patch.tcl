# Margins added by view_patch land on the right pin, check and edge, and a
# constraint without a measurement or with values over several lines stops it.
source [file join [file dirname [info script]] .. flow tcl view_margins.tcl]

set view {library (sample) {
  cell ("block") {
    pin("data[0]") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("10.00000");
        }
        fall_constraint(scalar) {
          values("20.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-30.00000");
        }
        fall_constraint(scalar) {
          values("-40.00000");
        }
      }
    }
    pin("result") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          values("50.00000, 60.00000");
        }
      }
    }
  }
}
}

set folder [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] view_patch_[pid]]
file mkdir $folder
set raw $folder/raw.lib
set patched $folder/patched.lib
set stream [open $raw w]
puts -nonewline $stream $view
close $stream

proc values_of {file} {
  set stream [open $file r]
  set found [regexp -all -inline {values\("([^"]*)"\)} [read $stream]]
  close $stream
  return [lmap {whole numbers} $found {set numbers}]
}

set failures 0
proc expect {name condition} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "PASS view_patch: $name"
  } else {
    puts "FAIL view_patch: $name"
    incr ::failures
  }
}

# MARGINS ADDED
set margins [dict create {data[0]} [dict create setup {rise 1.5 fall 2.5} hold {rise 3.0 fall 4.0}]]
set changed [view_patch $raw $patched $margins]
expect "four constraints changed" {$changed == 4}
expect "hold, setup and output values" \
  {[values_of $patched] eq {13.00000 24.00000 -28.50000 -37.50000 {50.00000, 60.00000}}}

# MISSING MEASUREMENT
set missing [dict create {data[0]} [dict create setup {rise 1.5 fall 2.5}]]
expect "a constraint without a margin stops the patch" \
  {[catch {view_patch $raw $patched $missing} message] && [string match "*no measurement*" $message]}

# SPLIT VALUES
# A constraint table written over several lines is not parsed, so it stops
# the patch rather than passing unchanged.
set stream [open $raw w]
puts -nonewline $stream [string map [list {values("-30.00000");} "values(\"-30.00000, \\\n              -31.00000\");"] $view]
close $stream
expect "a values table over two lines stops the patch" \
  {[catch {view_patch $raw $patched $margins} message] && [string match "*not on one line*" $message]}

file delete -force $folder
exit [expr {$failures > 0}]
