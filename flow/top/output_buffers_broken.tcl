# Refusal of a partition output buffer moved away from its pin
# The final top passes the check as it stands, then one output buffer is moved 10 um along the spine, and the check
# must refuse it by name. Nothing is written back.

source flow/top/open_top.tcl
read_db $results/11_final.odb
check_output_buffers $output_buffer_reach

set entry [lindex [partition_output_buffers] 0]
lassign $entry inst iterm buffer
lassign [$buffer getLocation] x y
$buffer setLocation $x [expr {$y + 10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set name "[$inst getName]/[[$iterm getMTerm] getName]"
if {![catch {check_output_buffers $output_buffer_reach} message]} {
  error "broken: the output buffer of $name stands 10 um off its pin and passed"
}
if {[string first "stand beyond $output_buffer_reach um of their pin: $name " $message] < 0} {
  error "broken: the check failed for another reason: $message"
}
puts "broken: the output buffer of $name moved 10 um was refused: $message"
