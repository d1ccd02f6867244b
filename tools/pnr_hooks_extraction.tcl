# Layout tool hooks for the repair on the sign-off extraction

# Open a trial of the design, which end_design_trial keeps or takes back
# with its wiring and parasitics
proc begin_design_trial {} {
  begin_trial
}

proc end_design_trial {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}
