set "::so::activity(clk_core)" {2.66241e+08 0.5}
set "::so::activity(rst_core_n)" {11919.8 0.996105}
set "::so::activity(scan_en)" {0 0}
set "::so::activity(hw_valid)" 1.16337e+07 0.0438754
set "::so::activity(frame_start)" {71518.8 0.000268625}
