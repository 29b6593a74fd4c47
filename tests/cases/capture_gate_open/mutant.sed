# Hold the RAM clock gate open
s/^    \.enable      (enable),$/    .enable      (1'b1),/
