# the first segment carries 1 A
2s/,[^,]*$/,1.000e+00/
