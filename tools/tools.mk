# Tool commands

SYNTH_TOOL   := gatesyn
LAYOUT_TOOL  := laypnr
VIEWER_TOOL  := openroad

# Synthesis: gatesyn runs its own Tcl script
SYNTH_SCRIPT := tools/synth.tcl
run_synth     = $(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(1) 2>&1

# Layout: laypnr runs an OpenROAD Tcl stage and exits
# The stages after placement source the hooks for laypnr's own options.
run_layout    = $(LAYOUT_TOOL) -exit $(1) > $(2) 2>&1
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# Picture: OpenROAD draws offscreen
run_viewer    = QT_QPA_PLATFORM=offscreen $(VIEWER_TOOL) -exit -no_init $(1) > $(2) 2>&1

# Equivalence: eqcheck proves a netlist against gatesyn's reference of the RTL
# The arguments are a run name, the netlist, scan for a netlist with stitched scan,
# the synthesis folder whose stages hold the reference (default SYNTH_DIR), and a
# golden netlist that takes the place of the reference (optional).
EQCHECK_BUDGET := 1200
run_eqcheck   = tools/eqcheck.sh --name $(1) --netlist $(2) --stages $(if $(4),$(4),$(SYNTH_DIR))/stages \
                --out $(BUILD)/eq --budget $(EQCHECK_BUDGET) $(if $(3),--scan) $(if $(5),--golden $(5))
