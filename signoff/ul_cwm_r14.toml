# Release 1.4: the port repairs, on a new layout
# The read-ahead, frame-rule, port-reset and port-fix patches give the RTL,
# testbench, cases and the design file in build/r14/, and the flow lays the
# patched RTL out anew. Everything else is as in ul_cwm_eco3.toml.
include = ["signoff/ul_cwm.limits.toml", "signoff/power_sources.toml"]
design = "build/r14/design.json"

# The layout folder can be set with -D layout=DIR for a trial layout
[vars]
layout = "build/r14/layout"

[files]
synth = "build/r14/synth/ul_cwm.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc", "constraints/tod_port_resets.sdc", "constraints/port_fixes.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc", "constraints/tod_port_resets.sdc", "constraints/port_fixes.sdc"]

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

# Drop counts of each port
# The counts of frames dropped whole are held in rx_clkN registers from the
# request toggle until its acknowledge returns, as in the two-phase handshake
# of "toma and cade: two SAPHOs passing a value", sections 8.1 and 8.2.
[[crossing]]
scheme = "synchroniser"
from = ["g_port*.u_rx_parser.drop_toggle"]
to = ["g_port*.u_port_reader.u_drop_toggle_sync.stage1*"]
gated_by = ["g_port*.u_eb_read.busy", "u_core_rst_sync.stage2"]
reason = "request toggle of the drop-count handshake from rx_clkN into core_clk, cleared while the read side is busy after a core reset"

[[crossing]]
scheme = "synchroniser"
from = ["g_port*.u_port_reader.drop_ack"]
to = ["g_port*.u_rx_parser.u_drop_ack_sync.stage1*"]
gated_by = ["g_port*.u_eb_write.u_peer_busy_sync.stage2"]
reason = "acknowledge toggle of the drop-count handshake from core_clk into rx_clkN, cleared while the port sees the core busy"

[[crossing]]
scheme = "qualified"
from = ["g_port*.u_rx_parser.drop_counts*"]
to = ["g_port*.u_port_reader.events*"]
reason = "drop counts held from the request toggle until its acknowledge returns, taken when the synchronized toggle differs from drop_ack"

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
# write-back latency is measured by make r14-check-writeback among the own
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

# The outside of the block, as the floorplan of release 1.0 placed it
# Every release since has kept its ports, pins, their order and the outline
# (the frozen checks of 1.1 to 1.3). make r14-signoff-layout builds that
# floorplan from the frozen RTL first.
[frozen]
start = "build/layout/1_floorplan.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.4 is laid out anew inside the frozen outline, pins and ports"

# Planted faults of the own checks of 1.4
# The floorplan, SLVT, four-state and counter checks run the scripts that
# ul_cwm.toml plants faults in, on the files of 1.4. The write-back check is
# given the 1.0 RTL of the read side, which parks PRBs.
[[fault]]
name = "writeback_of_release_1_0"
build = "cp rtl/eb_read.sv rtl/port_reader.sv rtl/ul_cwm.sv build/r14/rtl/"
command = "make --no-print-directory r14-check-writeback"
says = "writeback: FAIL"
needs = ["build/r14/rtl/eb_read.sv", "build/r14/rtl/port_reader.sv", "build/r14/rtl/ul_cwm.sv"]

[[fault]]
name = "r14_hold_buffer_in_clock_leaf"
build = "tclsh tests/faults/edit_netlist.tcl build/r14/layout/6_final.v leaf rx_clk0 HB1xp67_ASAP7_75t_SL INVxp33_ASAP7_75t_SL"
command = "make --no-print-directory r14-clock-report"
says = "miss: rx_clk0 slow skew"
needs = ["build/r14/layout/6_final.v", "build/r14/layout/6_final.spef"]

[[fault]]
name = "r14_weak_tod_repeater"
build = "tclsh tests/faults/edit_netlist.tcl build/r14/layout/6_final.v repeater 'u_tod_capture.gray_out[3]' 'u_tod_sync_core.u_gray_sync.stage1[3]' INVxp33_ASAP7_75t_R HB4xp67_ASAP7_75t_R"
command = "make --no-print-directory r14-gray-report"
says = "miss: tod slow spread"
needs = ["build/r14/layout/6_final.v", "build/r14/layout/6_final.spef"]

[[fault]]
name = "r14_scan_input_tied_low"
build = "tclsh tests/faults/edit_netlist.tcl build/r14/layout/6_final.v connect 'u_tod_capture.gray_out[3]' SI 0"
command = "make --no-print-directory r14-check-scan"
says = "1 of 10 chains broken (chains 9)"
needs = ["build/r14/layout/6_final.v", "build/r14/layout/scan_chains.txt"]

[[fault]]
name = "r14_inverted_odu_valid_port_buffer"
build = "tclsh tests/faults/edit_netlist.tcl build/r14/layout/6_final.v drive odu_valid INVx3_ASAP7_75t_SL"
command = "make --no-print-directory r14-eqcheck"
says = "FAIL r14_final netlist against the synthesized netlist: not equivalent"
needs = ["build/r14/synth/ul_cwm.v", "build/r14/synth/stages/*", "build/r14/layout/6_final.v", "build/r14/rtl/*"]

# The counter proof of 1.4 is bound into the design's own counter block, so
# that it covers every counter the block holds, the top of counter 53 too.
[[fault]]
name = "r14_counter_top_inverted"
build = "patch -s -p1 -d build/r14 < tests/faults/counter_top_inverted.patch"
command = "make --no-print-directory r14-check-counters"
says = "DONE (FAIL"
needs = ["build/r14/rtl/config_ctrl_counters.sv", "build/r14/tb/counters_formal.sv", "build/r14/tb/counters_formal.sby"]

# The port reset clears the port's ToD copy again, as in release 1.2: the
# reset cases lose the first frame after each port reset.
[[fault]]
name = "r14_port_reset_clears_tod_copy"
build = "sed -i 's/[.]rst_n           (1.b1),/.rst_n           (rx_rst_sync_n[p]),/' build/r14/rtl/ul_cwm.sv"
fails = "bench"
needs = ["build/r14/rtl/ul_cwm.sv"]

# The core's bit of the ToD capture's mask of ports in reset is set again, as
# in the first layout of 1.3 (design review C10): the capture's assertion
# fails in the bench.
[[fault]]
name = "r14_core_counted_in_port_reset"
build = '''sed -i "s/{{(RECEIVERS - PORTS){1'b0}}, ~port_rst_n}/RECEIVERS'(~port_rst_n)/" build/r14/rtl/tod_capture.sv'''
fails = "bench"
needs = ["build/r14/rtl/tod_capture.sv"]

# A negative window offset is compared as unsigned again, as in release 1.3
# (design review C11): the offset cases miss their deadlines.
[[fault]]
name = "r14_offsets_compared_unsigned"
build = "sed -i 's/[$]signed(offsets[[]p[]]) >= [$]signed(offsets[[]other_port(p, r)[]])/offsets[p] >= offsets[other_port(p, r)]/' build/r14/rtl/time_calc.sv"
fails = "bench"
needs = ["build/r14/rtl/time_calc.sv"]

# A correction context is freed at its release again, as in release 1.3
# (C12): its late commit reaches a later context of the entry.
[[fault]]
name = "r14_correction_freed_at_release"
build = "sed -i 's/state       <= (correction [&][&] (outstanding_left == .0)) ? ST_FREE : ST_CLOSED;/state       <= correction ? ST_FREE : ST_CLOSED;/' build/r14/rtl/ctx_entry.sv"
fails = "bench"
needs = ["build/r14/rtl/ctx_entry.sv"]

# The SLVT share is read off the final netlist: with every RVT cell of it
# taken as SLVT the check must fail.
[[fault]]
name = "r14_slvt_in_final_netlist"
build = '''sed -i -E "s/^( +[A-Za-z0-9]+)_ASAP7_75t_R /\1_ASAP7_75t_SL /" build/r14/layout/6_final.v'''
command = "make --no-print-directory r14-check-slvt"
says = "SLVT, above 25.00%"
needs = ["build/r14/layout/6_final.v"]

# The statistics proof covers the arrival statistics, which 1.4 keeps.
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

# Hand-off views of the 1.4 database
# make r14-views writes them, and make update-r14-views copies the abstract
# and the two timing models into views/r14/.
[[rebuilt]]
committed = "views/r14/ul_cwm.lef"
built = "$layout/views/ul_cwm.lef"

[[rebuilt]]
committed = "views/r14/ul_cwm_*.lib"
built = "$layout/views/ul_cwm_*.lib"
