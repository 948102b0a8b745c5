# Netlist of the placed top, with the partitions and regfiles as instances

source flow/top/setup.tcl
load_stage 5_place

write_verilog $build/5_place.v
