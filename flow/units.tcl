yosys -import
source flow/read_rtl.tcl

# hierarchy is kept here only to attribute cells to units, the flat run is the one placed
read_rtl
synth_ecp5 -top card_top -nowidelut -abc9 -noflatten
tee -q -o build/synth/units_stat.json stat -json
