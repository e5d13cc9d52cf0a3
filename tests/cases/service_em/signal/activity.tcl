set "::so::activity(u_drive.X)" {1e+08 0.5}
set "::so::activity(u_load.A)" {1e+08 0.5}
set "::so::activity(u_far.A)" {1e+08 0.5}
