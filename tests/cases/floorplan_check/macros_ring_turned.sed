/u_ring1\.u_mem RM_/s/) FS /) N /
