[options]
mode prove
depth 2

[engines]
smtbmc yices

[script]
read_slang --top counters_formal counters_formal.sv config_ctrl_counters.sv
prep -top counters_formal

[files]
tb/counters_formal.sv
rtl/config_ctrl_counters.sv
