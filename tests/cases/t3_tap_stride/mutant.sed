# Index the taps of filter f from NUM_TAPS*f, which is the same as 4*f at four taps
s/tap_real\[4\*f + n\]/tap_real[NUM_TAPS*f + n]/
s/tap_imag\[4\*f + n\]/tap_imag[NUM_TAPS*f + n]/
