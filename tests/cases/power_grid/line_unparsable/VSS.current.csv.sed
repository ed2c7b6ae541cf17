# a current that is not a number
3s/,[^,]*$/,nan/
