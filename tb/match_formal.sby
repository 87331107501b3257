[options]
mode prove
depth 16

[engines]
smtbmc yices

[script]
read_slang --top hub_match ul_cwm_pkg.sv time_calc.sv hub_match.sv match_formal.sv
prep -top hub_match

[files]
rtl/ul_cwm_pkg.sv
rtl/time_calc.sv
rtl/hub_match.sv
tb/match_formal.sv
