#!/bin/sh
# deliberate test bug: the lane capture clock gate of a revised top's final DEF (default: the all-layer revision's) moves by one site
set -e
layout=${1:-build/ahm_top_eco/final.def}
awk '/^    - u_lane_port\.u_capture_gate\.u_icg [A-Za-z0-9_]+ \+ PLACED \( [0-9]+ [0-9]+ \)/ {
         match($0, /\( [0-9]+ /); x = substr($0, RSTART + 2, RLENGTH - 3)
         sub(/\( [0-9]+ /, "( " (x + 54) " "); changed = 1 }
     { print }
     END { exit !changed }' $layout > $layout.fault
mv $layout.fault $layout
