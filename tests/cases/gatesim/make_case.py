import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "scripts"))
import gatesim

# Each case names the check that must fail, the level whose netlist it edits, the
# messages that the check must give and those that it may give besides. Flops cut
# out of a chain keep unknown values, which the capture then shows.
CASES = {
    "swapped_flops": ("scan", "rri_stop", [r"chain 2: flush gives length \d+"],
                      [r"unknown captured bit not from macro read data"]),
    "broken_scan_net": ("scan", "rri_stop", [r"chain 3: the flush pattern never comes out"], []),
    "cut_mismatch": ("mbist", "rri_stop", [r"the planted fault is not reported"], []),
    "resting_phase": ("scan", "rri_top", [r"before a mode change, phases 0000, partition clk 0001",
                                          r"after a mode change, phases 0000, partition clk 0001"], []),
}
FAULTS = {"cut_mismatch": ["g_lane[5].u_bank.g_macro[3]"]}


def statement(text, instance):
    start = text.find(f"\\{instance} ")
    if start < 0:
        start = text.find(f" {instance} (")
    if start < 0:
        raise SystemExit(f"instance {instance} not found")
    return start, text.index(";", start)


def connect(text, instance, pin, net):
    start, end = statement(text, instance)
    old = re.search(rf"\.{pin}\(([^()]*)\)", text[start:end])
    if old is None:
        raise SystemExit(f"{instance} has no pin {pin}")
    edited = text[start:end].replace(old[0], f".{pin}({net})")
    return text[:start] + edited + text[end:], old[1]


def chain_flops(path, chain):
    modules = {}
    gatesim.read_netlist(path, modules)
    gatesim.link_drivers(modules)
    flops, inversions, start = gatesim.trace_chain(modules, modules["rri_stop"], f"scan_out[{chain}]")
    if start != f"scan_in[{chain}]":
        raise SystemExit(f"chain {chain} of {path} does not trace back to its input: {start}")
    return flops


def make(name, source, output):
    text = Path(source).read_text()

    # Swapping the scan inputs of two flops of chain 2, 400 places apart, closes
    # those 400 flops into a loop and leaves a shorter chain.
    if name == "swapped_flops":
        flops = chain_flops(source, 2)
        later, earlier = flops[500], flops[900]
        text, later_input = connect(text, later, "SI", "SWAP_PLACEHOLDER")
        text, earlier_input = connect(text, earlier, "SI", later_input)
        text, _ = connect(text, later, "SI", earlier_input)

    # Tying one scan input of chain 3 low cuts the chain there.
    elif name == "broken_scan_net":
        flops = chain_flops(source, 3)
        text, _ = connect(text, flops[1000], "SI", "1'b0")

    # With the compare register of one macro held low, the engines cannot see a
    # fault planted in that macro.
    elif name == "cut_mismatch":
        names = re.findall(r"\\(g_lane\[5\]\.u_bank\.g_macro\[3\]\.u_sram\.bist_mismatch\S*) ", text)
        if len(names) != 1:
            raise SystemExit(f"expected one compare register of g_lane[5].u_bank.g_macro[3], found {len(names)}")
        text, _ = connect(text, names[0], "D", "1'b0")

    # An inverter after the phase 0 gate leaves the roots of partition 0 and top
    # group 0 high whenever test_clk stops, as a divided phase would.
    elif name == "resting_phase":
        gate = "u_shift_clock_gen.g_phase[0].u_clock_gate.u_icg"
        text, phase_net = connect(text, gate, "GCLK", "case_gate_output")
        inverter = f" INVx1_ASAP7_75t_R case_phase_inverter (.A(case_gate_output), .Y({phase_net}));\n"
        position = text.rindex("endmodule")
        text = text[:position] + inverter + text[position:]

    else:
        raise SystemExit(f"unknown case {name}")
    Path(output).write_text(text)
