# the round with its carry chain of CCU2C cells against the plain sum of simulation
read_verilog -nosynthesis rtl/lib/group_hash_round.v
rename group_hash_round group_hash_round_plain
read_verilog +/ecp5/common_sim.vh +/ecp5/ccu2c_sim.vh
read_verilog rtl/lib/group_hash_round.v
hierarchy -check
select -assert-count 16 group_hash_round/t:*CCU2C
proc
flatten
miter -equiv -flatten -make_assert group_hash_round_plain group_hash_round miter
hierarchy -top miter
flatten
opt
sat -verify -prove-asserts miter
