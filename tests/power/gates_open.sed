/^ ICG.*\\\(u_loader_gate\|g_lane\[[0-9]\]\.u_lane_gate\|u_corr[01]_gate\|u_accumulator_gate\|u_sequencer\.u_pipe_gate\)\./,/;/{
  s/\.ENA([^)]*)/.ENA(1'b1)/
}
