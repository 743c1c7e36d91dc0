yosys -import
source flow/read_rtl.tcl

read_rtl
synth_ecp5 -top card_top -nowidelut -abc9 -json build/synth/card_top.json
tee -q -o build/synth/card_top_stat.json stat -json
