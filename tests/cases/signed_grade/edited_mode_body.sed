# a mode body sourced by the SDC is edited after sign-off
2s/^./x/
