[options]
mode prove
depth 16

[engines]
smtbmc yices

[script]
read_slang --top port_reader ul_cwm_pkg.sv port_reader.sv list_formal.sv
prep -top port_reader

[files]
rtl/ul_cwm_pkg.sv
rtl/port_reader.sv
tb/list_formal.sv
