s/\.A(scan_in\[5\])/.A(scan_in[6])/
