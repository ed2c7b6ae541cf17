/^    - VSS + NET VSS/,/^    - /s/FIXED ( \([0-9]*\) 1000 )/FIXED ( 1\1 1000 )/
