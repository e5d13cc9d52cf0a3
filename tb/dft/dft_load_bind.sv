// ============================================================================
// dft_load_bind.sv : parallel load drivers on the kit's scan flops
// ============================================================================

// The driver sits on the data net between the scan multiplexer and the
// storage element of the kit's cell model (int_fwire_d), so the cell's pins
// and the nets around it stay as the netlist connects them.
bind sg13g2_sdfrbp_1 dft_load_port u_dft_load (.data(int_fwire_d));
bind sg13g2_sdfrbp_2 dft_load_port u_dft_load (.data(int_fwire_d));
