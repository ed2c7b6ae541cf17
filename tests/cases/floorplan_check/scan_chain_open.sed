s/( PIN scan_out\[3\] ) //
