s/^  assign write_due      = .*;$/  assign write_due      = 1'b0;/
