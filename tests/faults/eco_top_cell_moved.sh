#!/bin/sh
# deliberate test bug: one clock gate of the revised top's final DEF moves by one site
set -e
layout=build/ahm_top_eco/final.def
awk '/^    - u_lane_port\.u_capture_gate\.u_icg ICGx5_ASAP7_75t_SL \+ PLACED \( 78462 155790 \)/ {
         sub(/78462/, "78516"); changed = 1 }
     { print }
     END { exit !changed }' $layout > $layout.fault
mv $layout.fault $layout
