# Accumulate and return a gradient for tap 3 of each filter at three taps
s/^    if (N < NUM_TAPS) begin : g_used$/    if (N < 4) begin : g_used/
