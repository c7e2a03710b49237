# Static IR drop at the modelled bumps

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Give M8 and M9 the extraction rules' resistance, which the platform leaves at zero
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
estimate_parasitics -placement

# With both corners loaded, power and drop are computed at the slow one, whose
# supply the drop is judged against
set corner_args {}
if {[llength [sta::scenes]] > 1} {
  set corner_args [list -corner slow]
}

# Load every register file with its budgeted 4 mW
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.004 {*}$corner_args
  }
}
report_power {*}[string map {-corner -scene} $corner_args]

# Model the chip's bumps, 50 um apart for each rail with the two rails interleaved,
# each feeding the M9 straps under its 16 um pad
set supply 0.63
set bump_pitch 50.0
set pad 16.0
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set results {}
foreach {net offset voltage} [list VDD 0.25 $supply VSS 0.75 0.0] {
  set sources $::env(REPORTS_DIR)/ir_$net.vsrc
  set file [open $sources w]
  set bumps 0
  for {set x [expr {$offset * $bump_pitch}]} {$x < $width} {set x [expr {$x + $bump_pitch}]} {
    for {set y [expr {$offset * $bump_pitch}]} {$y < $height} {set y [expr {$y + $bump_pitch}]} {
      puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y $pad $voltage]
      incr bumps
    }
  }
  close $file
  puts "ir_drop: $net fed at $bumps bumps"

  set_pdnsim_net_voltage -net $net -voltage $voltage
  tee -variable log [list analyze_power_grid -net $net {*}$corner_args -vsrc $sources \
    -voltage_file $::env(REPORTS_DIR)/ir_$net.voltage.csv]
  if {![regexp {Worstcase IR drop:\s+(\S+)\s+V} $log -> drop]} {
    error "ir_drop: no result for $net"
  }
  dict set results $net $drop
}

dict for {net drop} $results {
  puts [format "ir_drop: %s worst drop %.2f mV, %.2f%% of %.2f V" $net [expr {$drop * 1000}] \
    [expr {100 * $drop / $supply}] $supply]
}
