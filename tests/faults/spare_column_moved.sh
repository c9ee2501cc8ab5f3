#!/bin/sh
# deliberate test bug: the slice's west column of grid groups stands 100 um further east
set -e
layout=build/ahm_slice/final.def
awk '/^    - spare_grid0_[0-9]+_[a-z0-9]+ .* FIXED \( / {
         match($0, /\( [0-9]+ /); x = substr($0, RSTART + 2, RLENGTH - 3)
         sub(/\( [0-9]+ /, "( " (x + 100000) " "); moved++ }
     { print }
     END { exit moved != 39 }' $layout > $layout.fault
mv $layout.fault $layout
