# Print one line more than release 1.5 before the test starts
/^    case (test)$/i\    $display("%s: one line more than the release", test);
