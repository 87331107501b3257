# Release 1.1: the functional ECO of release 1.0
# The patches in eco/ give the RTL and the design file in build/eco/, and the
# ECO's layout starts from the routed database of 1.0, which make rebuilds from
# the frozen RTL and scripts. Everything else is as in ul_cwm.toml.
include = ["signoff/ul_cwm.limits.toml", "signoff/power_sources.toml"]
design = "build/eco/design.json"

# The layout folder can be set with -D layout=DIR for a trial layout
[vars]
layout = "build/eco/layout"

[files]
synth = "build/eco/synth/ul_cwm.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
gated_by = ["g_port*.u_eb_read.hold"]
reason = "Gray-coded write pointer from rx_clkN into core_clk"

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
# The line-rate goal (at least 446 M/s in 28-byte units) and the die area goal (at most
# 68,410 um2) come with the included limits and hold here as for 1.0. The
# write-back latency (at most 7 core cycles) is no figure of this command,
# since its bench may not look inside the design: make eco-check-writeback
# measures it on the patched RTL among the own checks.

# The frozen layout of release 1.0, as its DEF, which sign-off's own reader takes
# Only the block's outside is kept: the ECO changes the port readers' logic,
# places their new cells among the old ones and routes the nets it touched.
[frozen]
start = "build/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the read-ahead ECO changes logic, placement and routing inside the block only"

# Planted faults of the ECO's own checks
# The floorplan, SLVT, four-state and counter checks run the scripts that
# ul_cwm.toml plants faults in, on the ECO's files. The write-back check is
# given the 1.0 RTL, which parks PRBs.
[[fault]]
name = "writeback_of_release_1_0"
build = "cp rtl/eb_read.sv rtl/port_reader.sv rtl/ul_cwm.sv build/eco/rtl/"
command = "make --no-print-directory eco-check-writeback"
says = "writeback: FAIL"
needs = ["build/eco/rtl/eb_read.sv", "build/eco/rtl/port_reader.sv", "build/eco/rtl/ul_cwm.sv"]

[[fault]]
name = "eco_hold_buffer_in_clock_leaf"
build = "tclsh tests/faults/edit_netlist.tcl build/eco/layout/6_final.v leaf rx_clk0 HB1xp67_ASAP7_75t_SL INVxp33_ASAP7_75t_SL"
command = "make --no-print-directory eco-clock-report"
says = "miss: rx_clk0 slow skew"
needs = ["build/eco/layout/6_final.v", "build/eco/layout/6_final.spef"]

[[fault]]
name = "eco_weak_tod_repeater"
build = "tclsh tests/faults/edit_netlist.tcl build/eco/layout/6_final.v repeater 'u_tod_capture.gray_out[3]' 'u_tod_sync_core.u_gray_sync.stage1[3]' INVxp33_ASAP7_75t_R HB4xp67_ASAP7_75t_R"
command = "make --no-print-directory eco-gray-report"
says = "miss: tod slow spread"
needs = ["build/eco/layout/6_final.v", "build/eco/layout/6_final.spef"]

[[fault]]
name = "eco_scan_input_tied_low"
build = "tclsh tests/faults/edit_netlist.tcl build/eco/layout/6_final.v connect 'u_tod_capture.gray_out[3]' SI 0"
command = "make --no-print-directory eco-check-scan"
says = "1 of 10 chains broken (chains 9)"
needs = ["build/eco/layout/6_final.v", "build/eco/layout/scan_chains.txt"]

[[fault]]
name = "eco_inverted_odu_valid_port_buffer"
build = "tclsh tests/faults/edit_netlist.tcl build/eco/layout/6_final.v drive odu_valid INVx3_ASAP7_75t_SL"
command = "make --no-print-directory eco-eqcheck"
says = "FAIL eco_final netlist against the RTL: not equivalent"
needs = ["build/eco/synth/ul_cwm.v", "build/eco/synth/stages/*", "build/eco/layout/6_final.v", "build/eco/rtl/*"]

# Hand-off views of the ECO database
# make eco-views writes them, and make update-eco-views copies the abstract and
# the two timing models into views/eco/.
[[rebuilt]]
committed = "views/eco/ul_cwm.lef"
built = "$layout/views/ul_cwm.lef"

[[rebuilt]]
committed = "views/eco/ul_cwm_*.lib"
built = "$layout/views/ul_cwm_*.lib"
