# Drop the end of the module, so the crossing cannot be built
/^endmodule$/d
