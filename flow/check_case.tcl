# One of the flow's checks on a bad input, passing only if the check fails

source flow/lib.tcl
source flow/scan.tcl

start_from_stage place slow
source $::env(CASE_FILE)
if {![catch {uplevel #0 $case_check} message]} {
  puts "case: [file tail $::env(CASE_FILE)] passed its check, which should have failed"
  exit 1
}
puts "case: [file tail $::env(CASE_FILE)] failed its check as it should: $message"
