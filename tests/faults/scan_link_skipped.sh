#!/bin/sh
# deliberate test bug: in the slice's final netlist, add_data[100] of bank 0
# takes its scan input from ahead of add_data[101] (the net on add_data[101]'s
# SI pin), so its chain loses a flop
set -e
netlist=build/ahm_slice/final.v
ahead=$(awk '/^ SDFHx1_ASAP7_75t_R \\g_bank\[0\]\.u_bank\.add_data\[101\]\$_DFF_P_ / { found = 1 }
     found && match($0, /\.SI\([^)]*\)/) { print substr($0, RSTART + 4, RLENGTH - 5); exit }' $netlist)
test -n "$ahead"
awk -v ahead="$ahead" '/^ SDFHx1_ASAP7_75t_R \\g_bank\[0\]\.u_bank\.add_data\[100\]\$_DFF_P_ / { found = 1 }
     found && /\.SI\([^)]*\)\);/ { sub(/\.SI\([^)]*\)/, ".SI(" ahead ")"); found = 0; changed = 1 }
     { print }
     END { exit !changed }' $netlist > $netlist.fault
mv $netlist.fault $netlist
