# Partition view inputs

# Port slews of the view's input checks, in ps
set characterized_slews {0 5 10 20 40 80 160 320}

# Find the budgeted driver of the data inputs in the port constraints
proc budgeted_driver {sdc} {
  set input [open $sdc]
  set text [read $input]
  close $input
  if {![regexp -line {^set_driving_cell .*-lib_cell (\S+) .*-pin (\S+) } $text -> cell pin]} {
    error "$sdc names no driving cell for the inputs"
  }
  list $cell $pin
}

# Record each data input's slack, early and late, rising and falling
proc record_slacks {output kind args} {
  foreach port [all_inputs -no_clocks] {
    set slacks {}
    foreach side {min max} {
      foreach edge {rise fall} {
        lappend slacks [get_property $port slack_${side}_$edge]
      }
    }
    puts $output [join [list $kind [get_full_name $port] {*}$args {*}$slacks]]
  }
}

# Record the data inputs' slacks at a sharp edge and behind the budgeted driver
# The driver stays off the clock port, so that both keep the same clock.
proc record_driver_effect {output sdc} {
  set_input_transition 0 [all_inputs -no_clocks]
  record_slacks $output bare
  lassign [budgeted_driver $sdc] cell pin
  set_driving_cell -lib_cell $cell -pin $pin [all_inputs -no_clocks]
  record_slacks $output driven
  puts "views: slacks of [llength [all_inputs -no_clocks]] data inputs at a sharp edge and behind $cell"
}
