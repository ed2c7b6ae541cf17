# the first instance sits 300 mV below the supply
2s/,[^,]*$/,0.900000/
