# ============================================================================
# unequal_points.txt : unequal points against release 1.3's RTL
# ============================================================================
# level         point                                                       reason

fayette_core    u_apb_regfile.u_registers.response_data[8]$_DFF_P_:data     REVISION 0x14 clears bit 8 of STATUS, which 0x13 set
fayette_core    u_apb_regfile.u_registers.response_data[9]$_DFF_P_:data     REVISION 0x14 clears bit 9 of STATUS, which 0x13 set
fayette_core    u_apb_regfile.u_registers.response_data[10]$_DFF_P_:data    REVISION 0x14 sets bit 10 of STATUS, which 0x13 left at 0
