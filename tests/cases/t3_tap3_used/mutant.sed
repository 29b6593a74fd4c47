# Build the tap bank and the filter with four taps, so that tap 3 of each filter is written and used
/^  tap_bank #($/,/^  ) u_tap_bank ($/s/^    \.NUM_TAPS (NUM_TAPS)$/    .NUM_TAPS (4)/
/^  butterfly_fir #($/,/^  ) u_butterfly_fir ($/s/^    \.NUM_TAPS (NUM_TAPS)$/    .NUM_TAPS (4)/
