# Release 1.3: the port-reset ECO of release 1.2
# The read-ahead, frame-rule and port-reset patches give the RTL, testbench,
# cases and the design file in build/eco3/, and the layout starts from the
# routed database of release 1.2, which make rebuilds from release 1.0 and the
# first two ECOs. Everything else is as in ul_cwm_eco2.toml.
include = ["signoff/ul_cwm.limits.toml", "signoff/power_sources.toml"]
design = "build/eco3/design.json"

# The layout folder can be set with -D layout=DIR for a trial layout
[vars]
layout = "build/eco3/layout"

[files]
synth = "build/eco3/synth/ul_cwm.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/tod_port_resets.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/tod_port_resets.sdc"]

# Macro power
# The other SRAMs take 2 mW each, as the plan states; the banks' 6 mW is a limit.
[power]
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeregfile_64x64 = 2.0

# SRAM views
[[macro]]
name = "fakeram7_256x256"
model = ["models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_128x64"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram7_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_128x64.lib" }
model = ["models/fakeram7_128x64.sv"]

# Elastic buffer pointers
[[crossing]]
scheme = "synchroniser"
from = ["g_port*.u_eb_write.wptr_gray*"]
to = ["g_port*.u_eb_read.u_wptr_sync.stage1*"]
gated_by = ["g_port*.u_eb_read.hold", "g_port*.u_eb_read.hold_cycles*"]
reason = "Gray-coded write pointer from rx_clkN into core_clk; the read side clears it from the sixth cycle of its hold"

[[crossing]]
scheme = "synchroniser"
from = ["g_port*.u_eb_read.rptr_gray*"]
to = ["g_port*.u_eb_write.u_rptr_sync.stage1*"]
gated_by = ["g_port*.u_eb_write.hold"]
reason = "Gray-coded read pointer from core_clk into rx_clkN"

# Elastic buffer reset handshake
[[crossing]]
scheme = "synchroniser"
from = ["g_port*.u_eb_write.busy", "g_port*.u_eb_write.hold"]
to = ["g_port*.u_eb_read.u_peer_busy_sync.stage1*", "g_port*.u_eb_read.u_peer_hold_sync.stage1*"]
reason = "busy and hold levels of the write side, static between resets"

[[crossing]]
scheme = "synchroniser"
from = ["g_port*.u_eb_read.busy", "g_port*.u_eb_read.hold"]
to = ["g_port*.u_eb_write.u_peer_busy_sync.stage1*", "g_port*.u_eb_write.u_peer_hold_sync.stage1*"]
reason = "busy and hold levels of the read side, static between resets"

# Time of day
[[crossing]]
scheme = "synchroniser"
from = ["u_tod_capture.gray_out*"]
to = ["u_tod_sync_core.u_gray_sync.stage1*", "g_port*.u_tod_sync.u_gray_sync.stage1*"]
gated_by = ["u_tod_sync_core.hold", "g_port*.u_tod_sync.hold"]
reason = "Gray-coded tick count from tod_clk into the core and the four ports"

[[crossing]]
scheme = "synchroniser"
from = ["u_tod_capture.busy"]
to = ["u_tod_sync_core.u_peer_busy_sync.stage1*", "g_port*.u_tod_sync.u_peer_busy_sync.stage1*"]
reason = "busy level of the capture register, static between resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_tod_sync_core.hold", "g_port*.u_tod_sync.hold"]
to = ["u_tod_capture.u_peer_hold_sync.stage1*"]
reason = "hold level of each receiver, static between resets"

[[crossing]]
scheme = "synchroniser"
from = ["g_port*.u_rx_rst_sync.stage2"]
to = ["u_tod_capture.u_port_reset_sync.stage1*"]
reason = "reset level of each port, which the capture register counts as that port's hold"

# Raw resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n0", "rx_rst_n1", "rx_rst_n2", "rx_rst_n3", "tod_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "rx_rst_n0", "rx_rst_n1", "rx_rst_n2", "rx_rst_n3", "tod_rst_n"]
modes = ["shift"]
reason = "reset pins held inactive through the shift, whose reset synchronizers are on no chain"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in and stitched after placement"

# Goals
# The throughput and die area goals come with the included limits. The
# write-back latency is measured by make eco3-check-writeback among the own
# checks, since the bench may not look inside the design. The line-rate case
# of the frame rules must lose no new frame.
[[goal]]
figure = "bench_linerate_new_frames_lost"
max = 0

# Frames lost after each reset
# A frame that starts after the interface's resume point of a reset, each
# port's alone, the ToD and the core reset, and a port clock stopped inside its
# reset, must be taken normally.
[[goal]]
figure = "frames_lost_after_resets"
value = "bench_resume_ports_port0_frames_lost_after_reset + bench_resume_ports_port1_frames_lost_after_reset + bench_resume_ports_port2_frames_lost_after_reset + bench_resume_ports_port3_frames_lost_after_reset + bench_resume_time_tod_frames_lost_after_reset + bench_resume_time_core_frames_lost_after_reset + bench_clock_stop_port0_frames_lost_after_reset + bench_clock_stop_port2_frames_lost_after_reset + bench_clock_stop_port3_frames_lost_after_reset + bench_clock_stop_others_frames_lost_after_reset"
max = 0

# The frozen layout of release 1.2, as its DEF
# Only the block's outside is kept. The netlist, logic, clock tree and
# placement are not, because the port-reset patch changes the reset of the
# ports' ToD copies, whose cones are replaced and whose new cells take places.
[frozen]
start = "build/eco2/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the port-reset ECO changes logic, placement and routing inside the block only"

# Planted faults of the own checks of 1.3
# The floorplan, SLVT, four-state and counter checks run the scripts that
# ul_cwm.toml plants faults in, on the files of 1.3. The write-back check is
# given the 1.0 RTL of the read side, which parks PRBs.
[[fault]]
name = "writeback_of_release_1_0"
build = "cp rtl/eb_read.sv rtl/port_reader.sv rtl/ul_cwm.sv build/eco3/rtl/"
command = "make --no-print-directory eco3-check-writeback"
says = "writeback: FAIL"
needs = ["build/eco3/rtl/eb_read.sv", "build/eco3/rtl/port_reader.sv", "build/eco3/rtl/ul_cwm.sv"]

[[fault]]
name = "eco3_hold_buffer_in_clock_leaf"
build = "tclsh tests/faults/edit_netlist.tcl build/eco3/layout/6_final.v leaf rx_clk0 HB1xp67_ASAP7_75t_SL INVxp33_ASAP7_75t_SL"
command = "make --no-print-directory eco3-clock-report"
says = "miss: rx_clk0 slow skew"
needs = ["build/eco3/layout/6_final.v", "build/eco3/layout/6_final.spef"]

[[fault]]
name = "eco3_weak_tod_repeater"
build = "tclsh tests/faults/edit_netlist.tcl build/eco3/layout/6_final.v repeater 'u_tod_capture.gray_out[3]' 'u_tod_sync_core.u_gray_sync.stage1[3]' INVxp33_ASAP7_75t_R HB4xp67_ASAP7_75t_R"
command = "make --no-print-directory eco3-gray-report"
says = "miss: tod slow spread"
needs = ["build/eco3/layout/6_final.v", "build/eco3/layout/6_final.spef"]

[[fault]]
name = "eco3_scan_input_tied_low"
build = "tclsh tests/faults/edit_netlist.tcl build/eco3/layout/6_final.v connect 'u_tod_capture.gray_out[3]' SI 0"
command = "make --no-print-directory eco3-check-scan"
says = "1 of 10 chains broken (chains 9)"
needs = ["build/eco3/layout/6_final.v", "build/eco3/layout/scan_chains.txt"]

[[fault]]
name = "eco3_inverted_odu_valid_port_buffer"
build = "tclsh tests/faults/edit_netlist.tcl build/eco3/layout/6_final.v drive odu_valid INVx3_ASAP7_75t_SL"
command = "make --no-print-directory eco3-eqcheck"
says = "FAIL eco3_final netlist against the synthesized netlist: not equivalent"
needs = ["build/eco3/synth/ul_cwm.v", "build/eco3/synth/stages/*", "build/eco3/layout/6_final.v", "build/eco3/rtl/*"]

# The counter proof of 1.3 is bound into the design's own counter block, so
# that it covers every counter the block holds, the top of counter 53 too.
[[fault]]
name = "eco3_counter_top_inverted"
build = "patch -s -p1 -d build/eco3 < tests/faults/counter_top_inverted.patch"
command = "make --no-print-directory eco3-check-counters"
says = "DONE (FAIL"
needs = ["build/eco3/rtl/config_ctrl_counters.sv", "build/eco3/tb/counters_formal.sv", "build/eco3/tb/counters_formal.sby"]

# The port reset clears the port's ToD copy again, as in release 1.2: the
# reset cases lose the first frame after each port reset.
[[fault]]
name = "eco3_port_reset_clears_tod_copy"
build = "sed -i 's/[.]rst_n           (1.b1),/.rst_n           (rx_rst_sync_n[p]),/' build/eco3/rtl/ul_cwm.sv"
fails = "bench"
needs = ["build/eco3/rtl/ul_cwm.sv"]

# The core's bit of the ToD capture's mask of ports in reset is set again, as
# in the first layout of 1.3 (design review C10): the capture's assertion
# fails in the bench.
[[fault]]
name = "eco3_core_counted_in_port_reset"
build = '''sed -i "s/{{(RECEIVERS - PORTS){1'b0}}, ~port_rst_n}/RECEIVERS'(~port_rst_n)/" build/eco3/rtl/tod_capture.sv'''
fails = "bench"
needs = ["build/eco3/rtl/tod_capture.sv"]

# The statistics proof covers the arrival statistics, which 1.3 keeps.
[[fault]]
name = "hist_sweep_reads"
patch = "tests/faults/hist_sweep_reads.patch"
command = "make --no-print-directory check-stats"
says = "DONE (FAIL"

# The quantile bin is first read after a whole epoch, far beyond the base
# case, so this fault fails the induction step alone.
[[fault]]
name = "quantile_found_kept"
patch = "tests/faults/quantile_found_kept.patch"
command = "make --no-print-directory check-stats"
says = "failed assertion"

# Hand-off views of the 1.3 database
# make eco3-views writes them, and make update-eco3-views copies the abstract
# and the two timing models into views/eco3/.
[[rebuilt]]
committed = "views/eco3/ul_cwm.lef"
built = "$layout/views/ul_cwm.lef"

[[rebuilt]]
committed = "views/eco3/ul_cwm_*.lib"
built = "$layout/views/ul_cwm_*.lib"
