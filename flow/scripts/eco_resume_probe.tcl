# Test of an ECO round's resume: the first detailed route stops on a pin without access point
# The router's own DRT-1231 stop cannot be had on demand, so detailed_route is replaced by a procedure
# that prints the router's message for PROBE_PIN and stops. eco_route.tcl should then clear the pin's
# net, write the resume under ECO_RESUME_OUT and end the session; make eco-resume routes it in a new one.

foreach name {PROBE_ODB PROBE_GUIDES PROBE_PIN ECO_RESUME_OUT} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "eco_resume_probe: $name is not set"
  }
}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
set round 2
read_db $::env(PROBE_ODB)
read_guides $::env(PROBE_GUIDES)
source $::env(FLOW_SCRIPTS)/grt_layers.tcl
array set changed {}
rename detailed_route probe_detailed_route
proc detailed_route { args } {
  puts "\[ERROR DRT-1231\] Pin $::env(PROBE_PIN) does not have access point."
  error "DRT-1231"
}
set ::eco_resumed 0
source $::env(FLOW_SCRIPTS)/eco_route.tcl
error "eco_resume_probe: the stopped route did not end the session"
