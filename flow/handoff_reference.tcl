# Sign-off timing of run 11

# Worst setup and hold slack in ns by mode and corner, as the sign-off
# command's slack check gave them on run 11's final DEF, whose SHA-256 is
# below, in its whole run at commit a2b5176. Setup covers recovery, clock
# gating and output paths too, and hold covers removal. The worst of them
# are the run record's setup_slack_ns and hold_slack_ns.
set signoff_run 11
set signoff_def_sha256 d35b45f2b13f6cd7911ad712ff01c23cf6496ace1a6808e0c30fbf91f67452ef
set signoff_slack {
  fast {
    ss_100C_1v60 {1.057928 0.325188}
    tt_025C_1v80 {3.581229 0.173542}
    ff_n40C_1v95 {4.066108 0.106066}
  }
  slow {
    ss_100C_1v60 {3.198102 0.325188}
    tt_025C_1v80 {4.478468 0.173542}
    ff_n40C_1v95 {4.74901 0.106066}
  }
  shift {
    ss_100C_1v60 {3.703187 0.469476}
    tt_025C_1v80 {4.478468 0.208519}
    ff_n40C_1v95 {4.74901 0.106066}
  }
}

# Largest difference in ns that a hand-off view may show against the sign-off
# run or against flat timing
set tolerance 0.005

# Differences of the models from flat timing that may pass the tolerance,
# each as a pattern of mode, corner, port group and figure, with its largest
# size in ns and its cause
set model_differences {
  {fast ss_100C_1v60 smp_* hold} 0.012
  "flat timing takes clk_core's late latency for hold, 13.7 ps above its early one through the switch gates, and the model's arcs carry one latency"
  {slow ss_100C_1v60 smp_* setup} 0.013
  "flat timing takes clk_core's early latency for setup, 13.4 ps below its late one through the switch gates, and the model's arcs carry one latency"
  {* ss_100C_1v60 m_axis_* late} 0.007
  "the model's late arcs lie above flat timing already at their own table points, so the model is late by that much"
  {* ss_100C_1v60 ring_out_* late} 0.011
  "the model's late arcs lie above flat timing already at their own table points, so the model is late by that much"
}
