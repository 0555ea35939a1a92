# ECO stage hook

# Trials for the clock changes on the routed design: the router's own
# commands open a trial, and keep what followed or take it back with its
# wiring, parasitics and constraints
proc eco_trial_begin {} {
  begin_trial
}

proc eco_trial_end {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}
