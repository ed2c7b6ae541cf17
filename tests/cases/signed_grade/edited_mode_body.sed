# the shared body of the func mode is edited after sign-off
/ constraints\/pnc_func_mode.sdc$/s/^./x/
