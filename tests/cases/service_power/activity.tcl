# ============================================================================
# activity.tcl : macro pin duties of a sign-off activity table
# ============================================================================
set "::so::activity(clk_core)" {2.66241e+08 0.5}
set "::so::activity(u_ram.A_MEN)" {3.92161e+06 0.300546}
set "::so::activity(u_ram.A_REN)" {3.8489e+07 0.144565}
set "::so::activity(u_ram.A_WEN)" {4.14809e+07 0.155981}
