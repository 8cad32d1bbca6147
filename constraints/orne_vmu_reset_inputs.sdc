# RESET INPUTS
# Read by sign-off after the functional constraints of every release (1.0 to 2.1, the 1.0 GHz grade too), whose
# reset section gives rst_n and cfg_rst_n their clocked start at the clock's edge (input delay 0) and a crossing's
# bound of one period. The ports and registers document (Resets, Edges) promises that a change which reaches the
# pin at least 300 ps before an edge of the reset's own clock is taken at that edge. In functional mode each input
# reaches one register, the first stage of its domain's reset synchronizer. This bound, tighter than the crossing's,
# which it overrides, holds the path from the pin to that flop with its setup to 300 ps less the 33 ps of setup
# uncertainty, which a path bounded with -ignore_clock_latency does not subtract by itself. The first stage's clock
# insertion only adds margin and is left out. The flow that built the released layouts does not read this file.
set_max_delay 267 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
