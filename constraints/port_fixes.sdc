# Drop-count handshake and core reset of the handshake outputs

# Release 1.4 carries each port's counts of frames dropped whole to the core by
# a toggle handshake, and clears cfg_ready and odu_valid with a core reset
# synchronizer of their own. The file is read after the mode's own
# constraints, in both modes.

# The toggle crosses through a two-flop synchronizer, so only the wire into
# the first stage is bounded, at the 1.0 ns of the other levels from the ports.
set_max_delay 1000 -ignore_clock_latency \
  -from [get_cells g_port*.u_rx_parser.drop_toggle*] \
  -to [get_cells g_port*.u_port_reader.u_drop_toggle_sync.stage1*]
# Hold does not apply to the toggle, which is static until acknowledged.
set_false_path -hold \
  -from [get_cells g_port*.u_rx_parser.drop_toggle*] \
  -to [get_cells g_port*.u_port_reader.u_drop_toggle_sync.stage1*]

# The acknowledge is launched from the core, so it gets the core's 700 ps.
set_max_delay 700 -ignore_clock_latency \
  -from [get_cells g_port*.u_port_reader.drop_ack*] \
  -to [get_cells g_port*.u_rx_parser.u_drop_ack_sync.stage1*]
# Hold does not apply to the acknowledge, which is static until the next toggle.
set_false_path -hold \
  -from [get_cells g_port*.u_port_reader.drop_ack*] \
  -to [get_cells g_port*.u_rx_parser.u_drop_ack_sync.stage1*]

# The counts are held from the toggle until the acknowledge returns and are
# taken two core edges after the toggle's synchronizer has seen it, so a bound
# equal to the toggle's keeps them settled when they are taken.
set_max_delay 1000 -ignore_clock_latency \
  -from [get_cells g_port*.u_rx_parser.drop_counts*] \
  -to [get_cells g_port*.u_port_reader.events*]
# Hold does not apply to the held counts, which change only after the acknowledge.
set_false_path -hold \
  -from [get_cells g_port*.u_rx_parser.drop_counts*] \
  -to [get_cells g_port*.u_port_reader.events*]

# The raw core reset also enters the synchronizer of the two handshake
# outputs, with the bound of the other reset synchronizers.
set_max_delay 1000 -ignore_clock_latency \
  -from [get_ports core_rst_n] \
  -to [get_cells u_core_out_rst_sync.stage*]
# Removal does not apply to the raw reset, for the same reason.
set_false_path -hold \
  -from [get_ports core_rst_n] \
  -to [get_cells u_core_out_rst_sync.stage*]

# The core reset clears cfg_ready and odu_valid through that synchronizer's
# asynchronous clear and one gate. The timer follows no arc through a clear
# pin, so that path is measured by the worst-path report instead.
