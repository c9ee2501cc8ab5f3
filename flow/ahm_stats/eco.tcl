# Statistics partition ECO
# The clip-count ECO changes the slices alone, so this partition keeps its
# base database and views in both revisions and this step changes nothing.
