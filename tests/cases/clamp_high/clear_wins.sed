# a write of 1 to STATUS bit 5 clears CLAMP_HIGH even in the cycle of a high clamp event, so the event is lost
s/status_high_q <= clamp_high_event | (status_high_q & ~status_high_clear);/status_high_q <= (clamp_high_event | status_high_q) \& ~status_high_clear;/
