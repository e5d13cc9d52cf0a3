# ============================================================================
# macro_model.py : macro models with one planted fault
# ============================================================================

import argparse
import os
import re
import sys

KIT_VERILOG = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref",
                           "sg13g2_sram", "verilog")
CORE_FILE = "RM_IHPSG13_1P_core_behavioral_bm_bist.v"
WRAPPER_FILES = ("RM_IHPSG13_1P_256x64_c2_bm_bist.v", "RM_IHPSG13_1P_256x32_c2_bm_bist.v")
CORE_INSTANCE = "i_SRAM_1P_behavioral_bm_bist"

# One plant a class. Every plant but the last must fail the memory test; the
# last sits on a column that reaches no register, so it passes and is
# reported as untested.
PLANTS = [
    {"class": "stuck_cell", "macro": "u_group1/g_state[0].u_sram.u_macro",
     "word": 37, "bit": 11, "value": 1,
     "text": "bit 11 of word 37 stuck at 1"},
    {"class": "transition", "macro": "u_group2/u_message_sram.u_macro",
     "word": 200, "bit": 5,
     "text": "bit 5 of word 200 cannot rise from 0 to 1"},
    {"class": "coupling_word", "macro": "u_group0/g_state[2].u_sram.u_macro",
     "word": 90, "aggressor": 11, "victim": 12, "value": 1,
     "text": "a rise of bit 11 of word 90 forces bit 12 of the same word to 1"},
    {"class": "coupling_words", "macro": "u_group3/u_schedule_sram.u_macro",
     "aggressor_word": 200, "victim_word": 17, "bit": 20, "value": 0,
     "text": "a rise of bit 20 of word 200 forces bit 20 of word 17 to 0"},
    {"class": "address_joined", "macro": "u_group1/g_state[1].u_sram.u_macro",
     "word": 5, "alias": 133,
     "text": "address 133 reaches word 5, so words 5 and 133 are joined"},
    {"class": "stuck_output", "macro": "u_group2/g_state[0].u_sram.u_macro",
     "bit": 40, "value": 0,
     "text": "A_DOUT[40] stuck at 0"},
    {"class": "stuck_output_unreached", "macro": "u_group3/g_state[1].u_sram.u_macro",
     "bit": 63, "value": 1, "untested": True,
     "text": "A_DOUT[63] stuck at 1, a column that reaches no register"},
]


def plant_suffix(plant):
    """Hierarchical path of the core inside the plant's macro, as the
    simulator prints it without escapes and from the partition instance."""
    return "." + plant["macro"].replace("/", ".") + "." + CORE_INSTANCE


# ----------------------------------------------------------------------------
# Verilog of the plant
# ----------------------------------------------------------------------------
def selection(plant):
    suffix = plant_suffix(plant)
    return """
    // Planted fault, written by dft/macro_model.py: %(text)s.
    // It acts only in the instance whose path ends in %(suffix)s.
    localparam [8*160-1:0] FAULT_SUFFIX = "%(suffix)s";
    localparam FAULT_SUFFIX_LENGTH = %(length)d;
    reg fault_here;
    reg [8*512-1:0] fault_path;
    reg [7:0] fault_character;
    integer fault_index;
    integer fault_matched;
    reg fault_same;

    // Escapes and spaces are dropped, because simulators print escaped
    // instance names differently.
    initial begin
        $sformat(fault_path, "%%m");
        fault_same = 1'b1;
        fault_matched = 0;
        for (fault_index = 0; fault_index < 512; fault_index = fault_index + 1) begin
            fault_character = fault_path[8*fault_index +: 8];
            if (fault_matched < FAULT_SUFFIX_LENGTH && fault_character != 8'h5c
                    && fault_character != 8'h20 && fault_character != 8'h00) begin
                if (fault_character != FAULT_SUFFIX[8*fault_matched +: 8])
                    fault_same = 1'b0;
                fault_matched = fault_matched + 1;
            end
        end
        fault_here = fault_same && fault_matched == FAULT_SUFFIX_LENGTH;
        if (fault_here)
            $display("planted fault %(name)s: %(text)s in %%m");
    end
""" % {"text": plant["text"], "suffix": suffix, "length": len(suffix), "name": plant["class"]}


def store_function(plant):
    """Words that a write leaves and that a read returns."""
    kind = plant["class"]
    store = load = ""
    if kind == "stuck_cell":
        store = """        if (fault_here && address == %(word)d)
            fault_store[%(bit)d] = 1'b%(value)d;
""" % plant
        load = store.replace("fault_store", "fault_load")
    elif kind == "transition":
        store = """        if (fault_here && address == %(word)d && old_word[%(bit)d] === 1'b0
                && new_word[%(bit)d] === 1'b1)
            fault_store[%(bit)d] = 1'b0;
""" % plant
    elif kind == "coupling_word":
        store = """        if (fault_here && address == %(word)d && old_word[%(aggressor)d] === 1'b0
                && new_word[%(aggressor)d] === 1'b1)
            fault_store[%(victim)d] = 1'b%(value)d;
""" % plant
    return """
    function [P_DATA_WIDTH-1:0] fault_store;
        input [P_ADDR_WIDTH-1:0] address;
        input [P_DATA_WIDTH-1:0] old_word;
        input [P_DATA_WIDTH-1:0] new_word;
        begin
        fault_store = new_word;
%s        end
    endfunction

    function [P_DATA_WIDTH-1:0] fault_load;
        input [P_ADDR_WIDTH-1:0] address;
        input [P_DATA_WIDTH-1:0] word;
        begin
        fault_load = word;
%s        end
    endfunction
""" % (store, load)


def replace_once(text, pattern, replacement, what):
    matches = list(re.finditer(pattern, text))
    if len(matches) != 1:
        raise ValueError("the kit's core model has %d lines matching %s, not one" % (len(matches), what))
    return text[:matches[0].start()] + replacement + text[matches[0].end():]


def insert_after(text, pattern, insertion, what):
    matches = list(re.finditer(pattern, text))
    if len(matches) != 1:
        raise ValueError("the kit's core model has %d lines matching %s, not one" % (len(matches), what))
    end = matches[0].end()
    return text[:end] + insertion + text[end:]


def planted_core(text, plant):
    """The kit's core model with the plant: the selection and functions
    after the declaration of dr_r, and the write, read and output lines
    routed through them."""
    kind = plant["class"]
    text = insert_after(text, r"reg \[P_DATA_WIDTH-1:0\]\s+dr_r;\n",
                        selection(plant) + store_function(plant), "the declaration of dr_r")
    new_word = "(memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX)"
    store = "memory[ADDR_MUX] <= fault_store(ADDR_MUX, memory[ADDR_MUX], %s);" % new_word
    if kind == "coupling_words":
        store += ("\n\t\tif (fault_here && ADDR_MUX == %(aggressor_word)d"
                  " && memory[ADDR_MUX][%(bit)d] === 1'b0"
                  " && DIN_MUX[%(bit)d] === 1'b1 && BM_MUX[%(bit)d] === 1'b1)\n"
                  "\t\t\tmemory[%(victim_word)d][%(bit)d] <= 1'b%(value)d;" % plant)
    kit_store = r"memory\[ADDR_MUX\]\s*<=\s*\(memory\[ADDR_MUX\] & ~BM_MUX\) \| \(DIN_MUX & BM_MUX\);"
    text = replace_once(text, kit_store, store, "the write of a word")
    text = replace_once(text, r"dr_r\s*<=\s*memory\[ADDR_MUX\];",
                        "dr_r <= fault_load(ADDR_MUX, memory[ADDR_MUX]);", "the read of a word")
    if kind == "address_joined":
        text = replace_once(
            text, r"assign ADDR_MUX=\(A_BIST_EN==1'b1\)\?A_BIST_ADDR:A_ADDR;",
            "wire [P_ADDR_WIDTH-1:0] ADDR_KIT = (A_BIST_EN==1'b1) ? A_BIST_ADDR : A_ADDR;\n"
            "assign ADDR_MUX = (fault_here && ADDR_KIT == %(alias)d) ? %(word)d : ADDR_KIT;" % plant,
            "the address multiplexer")
    if kind in ("stuck_output", "stuck_output_unreached"):
        mask = "{{(P_DATA_WIDTH-1){1'b0}}, 1'b1} << %(bit)d" % plant
        text = replace_once(
            text, r"assign A_DOUT=\s*dr_r;",
            "assign A_DOUT = fault_here ? ((dr_r & ~(%s)) | (%s & {P_DATA_WIDTH{1'b%d}})) : dr_r;"
            % (mask, mask, plant["value"]), "the output assignment")
    return text


# ----------------------------------------------------------------------------
# Model copies
# ----------------------------------------------------------------------------
def write_models(out, kit=KIT_VERILOG):
    with open(os.path.join(kit, CORE_FILE)) as handle:
        core = handle.read()
    wrappers = {}
    for name in WRAPPER_FILES:
        with open(os.path.join(kit, name)) as handle:
            wrappers[name] = handle.read()
        if CORE_INSTANCE not in wrappers[name]:
            raise ValueError("%s does not instance %s" % (name, CORE_INSTANCE))
    index = ["# generated by dft/macro_model.py from the kit's models in %s" % kit,
             "# class folder macro expect description"]
    for plant in PLANTS:
        folder = os.path.join(out, plant["class"])
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, CORE_FILE), "w") as handle:
            handle.write(planted_core(core, plant))
        for name, text in wrappers.items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(text)
        with open(os.path.join(folder, "models.f"), "w") as handle:
            for name in (CORE_FILE,) + WRAPPER_FILES:
                handle.write(os.path.abspath(os.path.join(folder, name)) + "\n")
        expect = "pass-untested" if plant.get("untested") else "fail"
        with open(os.path.join(folder, "fault.txt"), "w") as handle:
            handle.write("# generated by dft/macro_model.py\n")
            handle.write("class %s\n" % plant["class"])
            handle.write("macro %s\n" % plant["macro"])
            handle.write("path_suffix %s\n" % plant_suffix(plant))
            handle.write("fault %s\n" % plant["text"])
            handle.write("expect %s\n" % expect)
            handle.write("banner planted fault %s:\n" % plant["class"])
        index.append("%s %s %s %s %s" % (plant["class"], os.path.abspath(folder), plant["macro"], expect,
                                         plant["text"]))
    with open(os.path.join(out, "models.txt"), "w") as handle:
        handle.write("\n".join(index) + "\n")
    return len(PLANTS)


def main():
    parser = argparse.ArgumentParser(description="macro models with one planted fault")
    parser.add_argument("--out", required=True)
    parser.add_argument("--kit", default=KIT_VERILOG)
    arguments = parser.parse_args()
    try:
        count = write_models(arguments.out, arguments.kit)
    except (OSError, ValueError) as error:
        sys.exit("macro_model: FAIL, %s" % error)
    print("macro_model: %d planted models in %s" % (count, arguments.out))


if __name__ == "__main__":
    main()
