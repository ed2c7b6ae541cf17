# the list was written for another sign-off run
1s/^report ./report x/
