s/(\.A(scan_in\[7\])/(.A(1'b0)/
