#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# plant_memory_fault.py : kit SRAM model copy with one planted fault
# ------------------------------------------------------------------------------

import argparse
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--macro", choices=["512x64", "64x64"], required=True)
parser.add_argument("--instance", required=True,
                    help="part of the hierarchical name of the faulty macro, e.g. u_lane2.u_slab1.")
parser.add_argument("--out", default="build/faults")
kinds = parser.add_subparsers(dest="kind", required=True)

stuck = kinds.add_parser("stuck", help="one cell stuck at a value")
stuck.add_argument("--address", type=lambda text: int(text, 0), required=True)
stuck.add_argument("--bit", type=int, required=True)
stuck.add_argument("--value", type=int, choices=[0, 1], required=True)

address = kinds.add_parser("address", help="one address decoded as another")
address.add_argument("--address", type=lambda text: int(text, 0), required=True)
address.add_argument("--to", type=lambda text: int(text, 0), required=True)

mask = kinds.add_parser("mask", help="one cell takes the write data while its mask bit is 0")
mask.add_argument("--address", type=lambda text: int(text, 0), required=True)
mask.add_argument("--bit", type=int, required=True)

coupling = kinds.add_parser("coupling", help="a write transition of one cell forces another")
coupling.add_argument("--aggressor", type=lambda text: int(text, 0), required=True)
coupling.add_argument("--aggressor-bit", type=int, required=True)
coupling.add_argument("--rising", type=int, choices=[0, 1], required=True)
coupling.add_argument("--victim", type=lambda text: int(text, 0), required=True)
coupling.add_argument("--victim-bit", type=int, required=True)
coupling.add_argument("--value", type=int, choices=[0, 1], required=True)

options = parser.parse_args()

MACRO = f"RM_IHPSG13_1P_{options.macro}_c2_bm_bist"
CORE = "SRAM_1P_behavioral_bm_bist"
FAULTY_CORE = CORE + "_fault"
WORDS = 512 if options.macro == "512x64" else 64
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")


def fail(message):
    sys.exit(f"plant_memory_fault: {message}")


def read(name):
    with open(os.path.join(KIT, name)) as handle:
        return handle.read()


def replace(text, old, new, count):
    if text.count(old) != count:
        fail(f"expected {count} of '{old}' in the kit model, found {text.count(old)}")
    return text.replace(old, new)


def check_address(value):
    if not 0 <= value < WORDS:
        fail(f"address {value:#x} outside the {options.macro} macro")


def check_bit(value):
    if not 0 <= value < 64:
        fail(f"bit {value} outside the word")


# ==============================================================================
# Fault
# ==============================================================================
# Every fault is a function of the address and data at the core's port,
# after the kit's BIST multiplexer, so functional and test accesses both
# see it. fault_here is set only in the instance whose name holds the
# given part.
write_value = "fault_value(ADDR_MUX, {})"
read_value = "fault_value(ADDR_MUX, {})"
mask_body = ""
extra = ""

if options.kind == "stuck":
    check_address(options.address)
    check_bit(options.bit)
    summary = f"cell {options.address:#x} bit {options.bit} stuck at {options.value}"
    value_body = (f"        if (fault_here && address == {options.address}) "
                  f"fault_value[{options.bit}] = 1'b{options.value};\n")
    address_body = ""
elif options.kind == "address":
    check_address(options.address)
    check_address(options.to)
    if options.address == options.to:
        fail("an address fault needs two addresses")
    summary = f"address {options.address:#x} decoded as {options.to:#x}"
    value_body = ""
    address_body = (f"        if (fault_here && address == {options.address}) "
                    f"fault_address = {options.to};\n")
elif options.kind == "mask":
    check_address(options.address)
    check_bit(options.bit)
    summary = f"cell {options.address:#x} bit {options.bit} written through a mask bit of 0"
    value_body = ""
    address_body = ""
    mask_body = (f"        if (fault_here && address == {options.address}) "
                 f"fault_mask[{options.bit}] = 1'b1;\n")
else:
    check_address(options.aggressor)
    check_address(options.victim)
    check_bit(options.aggressor_bit)
    check_bit(options.victim_bit)
    if options.aggressor == options.victim:
        fail("the coupling fault is placed between two words")
    edge = "rising" if options.rising else "falling"
    summary = (f"{edge} write of cell {options.aggressor:#x} bit {options.aggressor_bit} "
               f"forces cell {options.victim:#x} bit {options.victim_bit} to {options.value}")
    value_body = ""
    address_body = ""
    old = f"memory[{options.aggressor}][{options.aggressor_bit}]"
    new = f"fault_written[{options.aggressor_bit}]"
    before, after = ("!" + old, new) if options.rising else (old, "!" + new)
    extra = (f"            if (fault_here && ADDR_MUX == {options.aggressor} && {before} && {after}) begin\n"
             f"                memory[{options.victim}][{options.victim_bit}] <= 1'b{options.value};\n"
             f"            end\n")

functions = f"""
// ------------------------------------------------------------------------------
// Planted fault: {summary}
// ------------------------------------------------------------------------------
localparam string FAULT_INSTANCE = "{options.instance}";

bit fault_here = 1'b0;

function automatic bit fault_path_holds(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
        if (path.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
endfunction

initial begin
    fault_here = fault_path_holds($sformatf("%m"), FAULT_INSTANCE);
    if (fault_here) $display("planted fault in %m: {summary}");
end

function automatic [P_ADDR_WIDTH-1:0] fault_address(input [P_ADDR_WIDTH-1:0] address);
    begin
        fault_address = address;
{address_body}    end
endfunction

function automatic [P_DATA_WIDTH-1:0] fault_value(input [P_ADDR_WIDTH-1:0] address,
                                                  input [P_DATA_WIDTH-1:0] data);
    begin
        fault_value = data;
{value_body}    end
endfunction

function automatic [P_DATA_WIDTH-1:0] fault_mask(input [P_ADDR_WIDTH-1:0] address,
                                                 input [P_DATA_WIDTH-1:0] mask);
    begin
        fault_mask = mask;
{mask_body}    end
endfunction

wire [P_DATA_WIDTH-1:0] fault_bit_mask = fault_mask(ADDR_MUX, BM_MUX);
wire [P_DATA_WIDTH-1:0] fault_written  = (memory[fault_address(ADDR_MUX)] & ~fault_bit_mask) | (DIN_MUX & fault_bit_mask);

"""

# ==============================================================================
# Copy of the kit model
# ==============================================================================
macro = read(f"{MACRO}.v")
macro = replace(macro, f"{CORE} #(", f"{FAULTY_CORE} #(", 2)

core = read("RM_IHPSG13_1P_core_behavioral_bm_bist.v")
core = replace(core, f"module {CORE} (", f"module {FAULTY_CORE} (", 1)
core = replace(core,
               "\t\tmemory[ADDR_MUX] <= (memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX);\n",
               "\t\tmemory[fault_address(ADDR_MUX)] <= " + write_value.format("fault_written") + ";\n" + extra,
               1)
core = replace(core,
               "\t\t\tdr_r<= (memory[ADDR_MUX] & ~BM_MUX) | (DIN_MUX & BM_MUX);\n",
               "\t\t\tdr_r<= " + read_value.format("fault_written") + ";\n",
               1)
core = replace(core,
               "        dr_r<=memory[ADDR_MUX];\n",
               "        dr_r<=" + read_value.format("memory[fault_address(ADDR_MUX)]") + ";\n",
               1)
core = replace(core, "always @(posedge CLK_MUX) begin\n", functions + "always @(posedge CLK_MUX) begin\n", 1)

os.makedirs(options.out, exist_ok=True)
output = os.path.join(options.out, f"{MACRO}.v")
with open(output, "w") as handle:
    handle.write(f"// Written by tests/cases/plant_memory_fault.py from the kit's model: {summary}\n")
    handle.write(f"// in the instance whose name holds {options.instance}\n")
    handle.write(macro)
    handle.write("\n")
    handle.write(core)
print(f"plant_memory_fault: {output}: {summary} in {options.instance}")
