# Top ECO
# The top already reads stat_clip_count over the ring, and the slices keep
# their pins and outline, so the top's database stays as it is. Only the
# slices' new timing views are read for its second sign-off.
