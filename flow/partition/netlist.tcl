# Netlist of the placed partition

source flow/partition/setup.tcl
load_stage 5_place

write_verilog $build/5_place.v
