include = ["signoff/ul_cwm.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

# The layout folder can be set with -D layout=DIR for a trial layout
[vars]
layout = "build/layout"

[files]
synth = "build/synth/ul_cwm.v"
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

# Planted faults of the own checks
# Each build step damages a built file of the copy in place. The floorplan,
# SLVT and four-state checks run their scripts directly, because their make
# targets depend on the netlist or the placed database and could start
# synthesis or layout in the copy. Cells that the layout creates are found by
# their role (a leaf of a clock tree, the first repeater on a path between two
# named registers), so their generated names never appear here. The edit script
# stops with a FAIL line when nothing matches.
[[fault]]
name = "bank_not_mirrored"
build = '''sed -i -E "s/^( +- u_bank0\.u_macro fakeram7_256x256 .*\)) FN /\1 N /" build/layout/3_place_detail.def && grep -q "u_bank0.u_macro fakeram7_256x256 .*) N " build/layout/3_place_detail.def'''
command = "tclsh scripts/check_floorplan.tcl --start build/layout/1_floorplan.def --placed build/layout/3_place_detail.def --settings flow/settings.tcl"
says = "u_bank0.u_macro N (wants FN)"
needs = ["build/layout/1_floorplan.def", "build/layout/3_place_detail.def"]

[[fault]]
name = "hold_buffer_in_clock_leaf"
build = "tclsh tests/faults/edit_netlist.tcl build/layout/6_final.v leaf rx_clk0 HB1xp67_ASAP7_75t_SL INVxp33_ASAP7_75t_SL"
command = "make --no-print-directory clock-report"
says = "miss: rx_clk0 slow skew"
needs = ["build/layout/6_final.v", "build/layout/6_final.spef"]

[[fault]]
name = "weak_tod_repeater"
build = "tclsh tests/faults/edit_netlist.tcl build/layout/6_final.v repeater 'u_tod_capture.gray_out[3]' 'u_tod_sync_core.u_gray_sync.stage1[3]' INVxp33_ASAP7_75t_R HB4xp67_ASAP7_75t_R"
command = "make --no-print-directory gray-report"
says = "miss: tod slow spread"
needs = ["build/layout/6_final.v", "build/layout/6_final.spef"]

[[fault]]
name = "slvt_mapping"
build = '''sed -i -E "s/^( +[A-Za-z0-9]+)_ASAP7_75t_R /\1_ASAP7_75t_SL /" build/synth/ul_cwm.v'''
command = "tclsh scripts/slvt_share.tcl build/synth/ul_cwm.v"
says = "SLVT, above 25.00%"
needs = ["build/synth/ul_cwm.v"]

[[fault]]
name = "odu_valid_no_reset"
patch = "tests/faults/odu_valid_no_reset.patch"
command = "scripts/check_xprop.sh"
says = "odu_valid is x"

[[fault]]
name = "odu_valid_held_in_netlist"
build = "tclsh tests/faults/edit_netlist.tcl build/synth/ul_cwm.v connect u_egress_packer.odu_valid D odu_valid"
command = "scripts/check_xprop.sh --netlist build/synth/ul_cwm.v"
says = "odu_valid is x"
needs = ["build/synth/ul_cwm.v"]

[[fault]]
name = "scan_input_tied_low"
build = "tclsh tests/faults/edit_netlist.tcl build/layout/6_final.v connect 'u_tod_capture.gray_out[3]' SI 0"
command = "make --no-print-directory check-scan"
says = "1 of 10 chains broken (chains 9)"
needs = ["build/layout/6_final.v"]

[[fault]]
name = "inverted_odu_valid_driver"
build = "tclsh tests/faults/edit_netlist.tcl build/synth/ul_cwm.v drive odu_valid BUFx2_ASAP7_75t_SL"
command = "make --no-print-directory eqcheck"
says = "FAIL synth netlist against the RTL: not equivalent"
needs = ["build/synth/ul_cwm.v", "build/synth/stages/*", "build/layout/6_final.v"]

[[fault]]
name = "inverted_odu_valid_port_buffer"
build = "tclsh tests/faults/edit_netlist.tcl build/layout/6_final.v drive odu_valid INVx3_ASAP7_75t_SL"
command = "make --no-print-directory eqcheck"
says = "FAIL final netlist against the RTL: not equivalent"
needs = ["build/synth/ul_cwm.v", "build/synth/stages/*", "build/layout/6_final.v"]

# The views check runs directly with the arguments of make views, because that
# target writes the views again from the routed database.
[[fault]]
name = "lef_pin_missing"
build = '''grep -q "^  PIN odu_valid$" build/layout/views/ul_cwm.lef && sed -i "/^  PIN odu_valid$/,/^  END odu_valid$/d" build/layout/views/ul_cwm.lef && ! grep -q "^  PIN odu_valid$" build/layout/views/ul_cwm.lef'''
command = "python3 flow/views_check.py --netlist build/layout/views/ul_cwm.v --lef build/layout/views/ul_cwm.lef --blocked M1-M7 --supply-layers M8,M9 --lib build/layout/views/ul_cwm_ss.lib --lib build/layout/views/ul_cwm_ff.lib --func-sdc build/layout/views/ul_cwm_func.sdc --sdc build/layout/views/ul_cwm_func.sdc --sdc build/layout/views/ul_cwm_shift.sdc --reset core_rst_n=core_clk --reset rx_rst_n0=rx_clk0 --reset rx_rst_n1=rx_clk1 --reset rx_rst_n2=rx_clk2 --reset rx_rst_n3=rx_clk3 --reset tod_rst_n=tod_clk --no-arcs scan_en --no-arcs 'scan_out*'"
says = "LEF has no pin odu_valid"
needs = ["build/layout/views/ul_cwm.v", "build/layout/views/ul_cwm.lef", "build/layout/views/ul_cwm_ss.lib", "build/layout/views/ul_cwm_ff.lib", "build/layout/views/ul_cwm_func.sdc", "build/layout/views/ul_cwm_shift.sdc"]

[[fault]]
name = "counter_wraps"
patch = "tests/faults/counter_wraps.patch"
command = "make --no-print-directory check-counters"
says = "DONE (FAIL"

[[fault]]
name = "quick_reservation"
patch = "tests/faults/quick_reservation.patch"
command = "make --no-print-directory check-match"
says = "DONE (FAIL"

[[fault]]
name = "list_hit_unused"
patch = "tests/faults/list_hit_unused.patch"
command = "make --no-print-directory check-list"
says = "DONE (FAIL"

# Hand-off views
# make views writes them from the routed database, and make update-views copies
# the abstract and the two timing models into views/.
[[rebuilt]]
committed = "views/ul_cwm.lef"
built = "$layout/views/ul_cwm.lef"

[[rebuilt]]
committed = "views/ul_cwm_*.lib"
built = "$layout/views/ul_cwm_*.lib"
