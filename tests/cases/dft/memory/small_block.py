# ============================================================================
# small_block.py : one-macro block for the memory test's own checks
# ============================================================================

import argparse
import os

WIDTH = 32
REGISTERED = 30


class Netlist:
    def __init__(self):
        self.wires = []
        self.cells = []

    def wire(self, name):
        self.wires.append(name)
        return name

    def cell(self, cell_type, name, **pins):
        connections = ", ".join(".%s(%s)" % (pin, net) for pin, net in pins.items())
        self.cells.append("  %s %s (%s);" % (cell_type, name, connections))

    def flop(self, name, data, scan, clock="clk_core"):
        output = self.wire(name + "_q")
        self.cell("sg13g2_sdfrbp_1", name + "_reg", CLK=clock, D=data, RESET_B="rst_core_n",
                  SCD=scan, SCE="scan_en", Q=output, Q_N=self.wire(name + "_qn"))
        return output


def partition(variant):
    """Port registers, an output register per reached column (all but the
    first behind a clock gate), one tie cell per tied macro pin bit and a
    two-flop sequencer whose next state opens the output clock gate."""
    netlist = Netlist()
    high = netlist.wire("tie_high")
    low = netlist.wire("tie_low")
    netlist.cell("sg13g2_tiehi", "tie_high_cell", L_HI=high)
    netlist.cell("sg13g2_tielo", "tie_low_cell", L_LO=low)
    chain = ["scan_in"]

    def flop(name, data, clock="clk_core"):
        output = netlist.flop(name, data, chain[-1], clock)
        chain.append(output)
        return output

    # sequencer and output clock gate
    run = flop("run", "run_q")
    valid = flop("valid", run)
    gated = netlist.wire("clk_dout")
    netlist.cell("sg13g2_slgcp_1", "dout_gate", CLK="clk_core", GATE=valid, SCE="scan_en", GCLK=gated)

    # port registers
    enable = flop("mem_enable", high if variant == "bad_write" else run)
    write = flop("mem_write", high if variant == "bad_write" else low)
    read = flop("mem_read", run)
    gate_output = netlist.wire("enable_gated")
    netlist.cell("sg13g2_nor2b_1", "enable_gate", A="scan_en", B_N=enable, Y=gate_output)
    pins = {}
    pins["A_MEN"] = netlist.wire("macro_men")
    netlist.cell("sg13g2_dlygate4sd3_1", "hold_men", A=gate_output, X=pins["A_MEN"])
    pins["A_WEN"] = netlist.wire("macro_wen")
    netlist.cell("sg13g2_buf_1", "buffer_wen", A=write, X=pins["A_WEN"])
    pins["A_REN"] = netlist.wire("macro_ren")
    netlist.cell("sg13g2_dlygate4sd3_1", "hold_ren", A=read, X=pins["A_REN"])
    address = []
    for bit in range(8):
        register = flop("address_%d" % bit, "address_%d_q" % bit)
        delayed = netlist.wire("address_%d_hold" % bit)
        netlist.cell("sg13g2_dlygate4sd3_1", "hold_address_%d" % bit, A=register, X=delayed)
        if bit < 3:
            inverted = netlist.wire("address_%d_inverted" % bit)
            netlist.cell("sg13g2_inv_1", "invert_address_%d" % bit, A=delayed, Y=inverted)
            pin = netlist.wire("macro_address_%d" % bit)
            netlist.cell("sg13g2_inv_1", "restore_address_%d" % bit, A=inverted, Y=pin)
        else:
            pin = delayed
        address.append(pin)
    data_in = []
    for bit in range(WIDTH):
        write_back = "dout_%d_q" % bit if bit < REGISTERED else low
        register = flop("din_%d" % bit, write_back)
        pin = netlist.wire("macro_din_%d" % bit)
        if variant == "bad_path" and bit == 5:
            netlist.cell("sg13g2_and2_1", "mask_din_%d" % bit, A=register, B=run, X=pin)
        else:
            netlist.cell("sg13g2_buf_1", "buffer_din_%d" % bit, A=register, X=pin)
        data_in.append(pin)

    # output registers, with columns 31 and 30 left open
    data_out = [netlist.wire("macro_dout_%d" % bit) for bit in range(WIDTH)]
    # dout_0 is clocked at both edges, so that the SCD of dout_1 at the
    # second edge is the macro output that dout_0 took at the first
    for bit in range(REGISTERED):
        source = data_out[bit]
        if bit % 2 == 0:
            source = netlist.wire("dout_%d_buffered" % bit)
            netlist.cell("sg13g2_buf_1", "buffer_dout_%d" % bit, A=data_out[bit], X=source)
        flop("dout_%d" % bit, source, "clk_core" if bit == 0 else gated)

    # tied macro pins
    def tie(name, level):
        net = netlist.wire(name)
        if level:
            netlist.cell("sg13g2_tiehi", name + "_cell", L_HI=net)
        else:
            netlist.cell("sg13g2_tielo", name + "_cell", L_LO=net)
        return net

    bist_enable = 1 if variant == "bad_tie" else 0
    ties = {"A_DLY": tie("tie_dly", 1), "A_BIST_CLK": tie("tie_bist_clk", 0),
            "A_BIST_EN": tie("tie_bist_en", bist_enable), "A_BIST_MEN": tie("tie_bist_men", 0),
            "A_BIST_WEN": tie("tie_bist_wen", 0), "A_BIST_REN": tie("tie_bist_ren", 0)}
    ties["A_BM"] = [tie("tie_bm_%d" % bit, 1) for bit in range(WIDTH)]
    ties["A_BIST_ADDR"] = [tie("tie_bist_addr_%d" % bit, 0) for bit in range(8)]
    ties["A_BIST_DIN"] = [tie("tie_bist_din_%d" % bit, 0) for bit in range(WIDTH)]
    ties["A_BIST_BM"] = [tie("tie_bist_bm_%d" % bit, 0) for bit in range(WIDTH)]

    bus = lambda nets: "{" + ", ".join(reversed(nets)) + "}"
    netlist.cell("RM_IHPSG13_1P_256x32_c2_bm_bist", "\\u_message_sram.u_macro ",
                 A_CLK="clk_core", A_MEN=pins["A_MEN"], A_WEN=pins["A_WEN"], A_REN=pins["A_REN"],
                 A_ADDR=bus(address), A_DIN=bus(data_in), A_DOUT=bus(data_out),
                 **{pin: bus(net) if isinstance(net, list) else net for pin, net in ties.items()})
    netlist.cell("sg13g2_buf_1", "scan_out_buffer", A=chain[-1], X="scan_out")

    lines = ["// small one-macro block (%s), written by small_block.py" % variant,
             "module beacon_group (clk_core, rst_core_n, scan_en, scan_in, scan_out);",
             "  input clk_core;", "  input rst_core_n;", "  input scan_en;", "  input scan_in;",
             "  output scan_out;"]
    lines += ["  wire %s;" % name for name in netlist.wires]
    lines += netlist.cells
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


TOP = """// small top around one partition instance, written by small_block.py
module fayette_core (clk_core, rst_core_n, scan_en, test_mode, scan_in, scan_out);
  input clk_core;
  input rst_core_n;
  input scan_en;
  input test_mode;
  input [0:0] scan_in;
  output [0:0] scan_out;
  beacon_group u_group0 (.clk_core(clk_core), .rst_core_n(rst_core_n), .scan_en(scan_en),
    .scan_in(scan_in[0]), .scan_out(scan_out[0]));
endmodule
"""


def main():
    parser = argparse.ArgumentParser(description="one-macro block for the memory test's checks")
    parser.add_argument("--variant", choices=("good", "bad_path", "bad_write", "bad_tie"), required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "top.v"), "w") as handle:
        handle.write(TOP)
    with open(os.path.join(arguments.out, "partition.v"), "w") as handle:
        handle.write(partition(arguments.variant))


if __name__ == "__main__":
    main()
