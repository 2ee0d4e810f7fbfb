# Handoff corners

source flow/common/open_stage.tcl

# Read one process's cells, flops' Vt first
proc read_kit_corner {process {scene ""}} {
  global platform_dir cell_vts
  set scope [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach vt $cell_vts {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty {*}$scope [lindex [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_*.lib*]] 0]
    }
  }
}

# Read one process's cells, then the SRAMs and the timing views of the hardened blocks
# HANDOFF_BLOCK_VIEWS names each block's view with % for the process. The SRAMs have a single typical view, which
# every corner takes.
proc read_corner {process {scene ""}} {
  global platform_dir macro_masters
  read_kit_corner $process $scene
  set scope [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach macro $macro_masters {
    read_liberty {*}$scope $platform_dir/lib/NLDM/$macro.lib
  }
  foreach view [expr {[info exists ::env(HANDOFF_BLOCK_VIEWS)] ? $::env(HANDOFF_BLOCK_VIEWS) : {}}] {
    read_liberty {*}$scope [string map [list % $process] $view]
  }
}

# Stop the run on a finding
proc fail {message} {
  puts "handoff: FAIL $message"
  exit 1
}

# Check that each input exists and is not empty
proc require_inputs {args} {
  foreach input $args {
    if {![file isfile $input] || [file size $input] == 0} {
      fail "$input is missing or empty"
    }
  }
}

# Open the routed level with its extracted parasitics
proc open_routed {database spef} {
  require_inputs $database $spef
  read_db $database
  read_spef $spef
}
