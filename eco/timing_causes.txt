# ============================================================================
# timing_causes.txt : slack falls of the logic ECO and their causes
# ============================================================================
# An endpoint of '*' stands for the worst slack of the check
# level         mode   corner           check   endpoint   cause
beacon_group  *      *                setup   *sram.u_macro/A_MEN    the ECO's gate stands between the enable register's hold chain and the pin, and adds its delay to the path (slack still above 4.7 ns)
beacon_group  shift  *                *       *sram.u_macro/*        with scan_en at 1 the gate holds A_MEN at 0, and the macro's checks on its other pins, which hold only while A_MEN is 1, are no longer timed in shift
beacon_group  *      *                *       *sram.u_macro/A_[AW]*  the enable nets rerouted to and from the new gates run beside the macro's address and write-enable wires; coupling, not traced path by path
beacon_group  *      *                *       g_state*.u_port.*        registers of the memory ports, beside the rerouted enable nets and the new gates; coupling, not traced path by path
beacon_group  *      slow_1p08V_125C  setup   hw_addr_reg[[]4[]]$_DFF_PN0_/SCD  scan data into a west input register, 10.2 ps at 5.54 ns of slack, beside new wires of the ECO; coupling, not traced path by path
fayette_core  *      *                *       u_group*/*               the top reads the partition's timing view of release 1.2, whose input checks and output delays follow the partition's ECO
fayette_core  *      *                setup   u_crossbar.*             the spare cells and their tie wires in the east strip stand beside the crossbar's nets, and the crossbar's launch clocks arrive up to 4 ps later; coupling, not traced path by path
fayette_core  *      slow_1p08V_125C  output_setup  dac0_i[12]         the output register beside the spare cells of the east strip, as for the crossbar; coupling, not traced path by path
