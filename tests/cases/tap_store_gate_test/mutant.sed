# Hold the test enable of the RAM clock gate high
s/^    \.test_enable (scan_en),$/    .test_enable (1'b1),/
