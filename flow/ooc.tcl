yosys -import
source flow/read_rtl.tcl

set unit $::env(UNIT)
read_rtl
synth_ecp5 -top $unit -nowidelut -abc9 -json build/ooc/$unit/$unit.json
tee -q -o build/ooc/$unit/stat.json stat -json
