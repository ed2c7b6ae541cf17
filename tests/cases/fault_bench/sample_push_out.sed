# pnc_sample_in.v early:6.667
s/^\(    wire       [a-z]*_queued = (waiting != 2'd0) & \)grid_open;$/\1(grid_open | take);/
