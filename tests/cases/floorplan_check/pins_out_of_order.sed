/^    - out_q\[0\] /,/;/s/FIXED ( [0-9]* /FIXED ( 1500000 /
