# Port reset levels into the time of day capture

# Release 1.3 reads each port's reset level at the ToD capture register
# through a two-flop synchronizer, and counts a port in reset as holding. The
# level is static while the count is captured, so only the wire into the
# first stage is bounded, at the 1.0 ns of the other levels from the ports.
# The file is read after the mode's own constraints, in both modes.
set_max_delay 1000 -ignore_clock_latency \
  -from [get_cells g_port*.u_rx_rst_sync.stage2*] \
  -to [get_cells u_tod_capture.u_port_reset_sync.stage1*]
# Hold does not apply to the synchronized reset levels.
set_false_path -hold \
  -from [get_cells g_port*.u_rx_rst_sync.stage2*] \
  -to [get_cells u_tod_capture.u_port_reset_sync.stage1*]
