/^    - rp_req /,/;/s/LAYER Metal3/LAYER TopMetal1/
