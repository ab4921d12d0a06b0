# Detailed route of an ECO round in a session of its own, after the round's route stopped
# eco.tcl (or an earlier resume) wrote the round's database, guides and changed cells under ECO_RESUME_IN's
# stem when a pin without an access point stopped its route. This session reads them, routes what has
# no wires, and goes on as the round would have. A route that stops again writes the next resume.

foreach name {ECO_RESUME_IN ECO_OUT ECO_GUIDES_OUT ECO_ROUND} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "eco_resume: $name is not set"
  }
}
foreach suffix {odb guide changed} {
  if { ![file readable $::env(ECO_RESUME_IN).$suffix] } {
    error "eco_resume: cannot read $::env(ECO_RESUME_IN).$suffix"
  }
}
set round $::env(ECO_ROUND)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
puts "eco: round $round: resuming the route from $::env(ECO_RESUME_IN).odb"
read_db $::env(ECO_RESUME_IN).odb
read_guides $::env(ECO_RESUME_IN).guide
source $::env(FLOW_SCRIPTS)/grt_layers.tcl

# The cells that the round changed, for the description of a pin without access
array set changed {}
set channel [open $::env(ECO_RESUME_IN).changed]
foreach name [read $channel] {
  set changed($name) 1
}
close $channel
puts "eco: round $round: [array size changed] cells changed by the round"

set ::eco_resumed 1
source $::env(FLOW_SCRIPTS)/eco_route.tcl
