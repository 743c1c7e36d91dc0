read_verilog tb/gate/ram_check_memories.v
synth_ecp5 -top ram_check_memories -nowidelut -abc9
rename ram_check_memories ram_check_netlist
