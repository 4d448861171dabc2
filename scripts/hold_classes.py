# Hold buffers by path class

import sys
from collections import Counter

import odb


def is_buffer(inst):
    return inst.getName().startswith("hold")


def output_net(inst):
    for term in inst.getITerms():
        if term.isOutputSignal():
            return term.getNet()
    return None


def input_net(inst):
    for term in inst.getITerms():
        if term.isInputSignal():
            return term.getNet()
    return None


def sinks(net, seen):
    """Pins that a hold chain reaches through further hold buffers."""
    found = []
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        if is_buffer(inst):
            if inst.getName() not in seen:
                seen.add(inst.getName())
                following = output_net(inst)
                if following:
                    found.extend(sinks(following, seen))
        else:
            found.append(term)
    found.extend(f"port {bterm.getName()}" for bterm in net.getBTerms() if bterm.getIoType() == "OUTPUT")
    return found


def source(net):
    """The driver of a chain's first net, behind the hold buffers."""
    while True:
        for term in net.getITerms():
            if term.isOutputSignal():
                inst = term.getInst()
                if is_buffer(inst):
                    net = input_net(inst)
                    break
                return term
        else:
            ports = [bterm.getName() for bterm in net.getBTerms()]
            return f"port {ports[0]}" if ports else None


def clock_net(inst):
    for term in inst.getITerms():
        if term.getMTerm().getSigType() == "CLOCK" or term.getMTerm().getName() in ("CLK", "clk"):
            net = term.getNet()
            return net.getName() if net else None
    return None


def main():
    database = odb.dbDatabase.create()
    odb.read_db(database, sys.argv[1])
    block = database.getChip().getBlock()

    # Start at each chain head: a hold buffer whose input is not driven by another hold buffer
    buffers = [inst for inst in block.getInsts() if is_buffer(inst)]
    if not buffers:
        sys.exit("FAIL  no hold buffer found")
    classes = Counter()
    chain_buffers = Counter()
    for inst in buffers:
        head_net = input_net(inst)
        if head_net is None or any(is_buffer(term.getInst()) for term in head_net.getITerms() if term.isOutputSignal()):
            continue
        driver = source(head_net)
        launch = driver.getInst() if driver is not None and not isinstance(driver, str) else None
        seen = {inst.getName()}
        kinds = set()
        for sink in sinks(output_net(inst), seen):
            if isinstance(sink, str):
                kind = "output port"
            elif sink.getInst().getMaster().isBlock():
                kind = "SRAM pin"
            elif sink.getMTerm().getName() == "SI":
                same = launch is not None and clock_net(launch) == clock_net(sink.getInst())
                kind = "scan in, same clock net" if same else "scan in, other clock net"
            elif sink.getMTerm().getName() == "SE":
                kind = "scan enable"
            else:
                kind = "functional"
            if isinstance(driver, str):
                kind += ", from input port"
            classes[kind] += 1
            kinds.add(kind)
        chain_buffers[kinds.pop() if len(kinds) == 1 else "mixed"] += len(seen)

    print(f"Hold classes: {len(buffers):,} hold buffers")
    print("\nEndpoints behind hold buffers, by class\n")
    for kind, count in classes.most_common():
        print(f"   {kind:45s} {count:8,d}")
    print("\nHold buffers by the pin that their chain reaches first\n")
    for kind, count in chain_buffers.most_common():
        print(f"   {kind:45s} {count:8,d}")


main()
