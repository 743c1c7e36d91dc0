yosys -import
source flow/read_rtl.tcl

set unit $::env(UNIT)
read_rtl
read_verilog flow/ooc/io_standin.v
chtype -map ODDRX1F ooc_oddrx1f -map IDDRX1F ooc_iddrx1f -map DELAYG ooc_delayg
synth_ecp5 -top $unit -nowidelut -abc9 -json build/ooc/$unit/$unit.json
tee -q -o build/ooc/$unit/stat.json stat -json
