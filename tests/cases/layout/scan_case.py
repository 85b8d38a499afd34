import re
import sys

CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def net_heads(lines):
    """The line number of each net's first line in the NETS section."""
    start = lines.index(next(line for line in lines if line.startswith("NETS ")))
    heads = {}
    for number in range(start + 1, len(lines)):
        if lines[number].startswith("END NETS"):
            break
        match = re.match(r"\s+- (\S+) ", lines[number])
        if match:
            heads[match.group(1)] = number
    return heads


# One scan flop's SI moves onto another flop's QN net, so the chain through
# the second flop breaks and the chain through the first forks.
def break_partition(lines):
    heads = net_heads(lines)
    si_net = {}
    qn_net = {}
    sinks = {}
    for net, number in heads.items():
        for inst, pin in CONNECTION.findall(lines[number]):
            if pin == "SI":
                si_net[inst] = net
                sinks[net] = sinks.get(net, 0) + 1
            elif pin == "QN":
                qn_net[inst] = net

    flops = sorted(inst for inst in si_net if inst in qn_net)
    first = next(inst for inst in flops if sinks.get(qn_net[inst], 0) == 1)
    second = next(inst for inst in flops[len(flops) // 2:] if inst != first and si_net[inst] != qn_net[first])

    old = heads[si_net[second]]
    lines[old] = lines[old].replace(f"( {second} SI )", "", 1)
    new = heads[qn_net[first]]
    lines[new] = lines[new].replace(f"( {first} QN )", f"( {first} QN ) ( {second} SI )", 1)
    return f"moved {second}/SI from {si_net[second]} to {qn_net[first]}, the QN net of {first}"


# The nets into u_stop0/scan_in[0] and u_stop1/scan_in[0] swap their partition
# pins, so chains 0 and 8 change phase without a lockup latch and end at each
# other's scan_out port.
def break_top(lines):
    heads = net_heads(lines)
    pins = ("( u_stop0 scan_in[0] )", "( u_stop1 scan_in[0] )")
    found = [next(number for number in heads.values() if pin in lines[number]) for pin in pins]
    lines[found[0]] = lines[found[0]].replace(pins[0], pins[1], 1)
    lines[found[1]] = lines[found[1]].replace(pins[1], pins[0], 1)
    return "swapped u_stop0/scan_in[0] and u_stop1/scan_in[0] between their nets"


def main(kind, source, target):
    with open(source) as file:
        lines = file.read().split("\n")
    change = {"partition": break_partition, "top": break_top}[kind](lines)
    with open(target, "w") as file:
        file.write("\n".join(lines))
    print(change)


if __name__ == "__main__":
    main(*sys.argv[1:4])
