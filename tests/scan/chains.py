import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\[\d+:\d+\]|[(){}.,;=]|\S")
SCAN_FLOP = re.compile(r"SDFH")
BUFFER = re.compile(r"(BUF|HB\d)")
INVERTER = re.compile(r"(INV|CKINVDC)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BLOCK = "tsu_tile"


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.widths = {}
        self.masters = {}
        self.loads = defaultdict(list)
        self.alias = {}
        self.parse(path)
        self.pin_net = {load: name for name, loads in self.loads.items() for load in loads}
        self.driver = {name: inst for name, loads in self.loads.items() for inst, pin in loads if pin in OUTPUT_PINS}
        self.scan_outputs = {self.net(port): port for port in self.ports if port.startswith("scan_out[")}

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def parse(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        statement = []
        connections = []
        for token in TOKEN.findall(text):
            if token == ";":
                self.statement(statement, connections)
                statement = []
            else:
                statement.append(token)
        for inst, pin, name in connections:
            self.loads[self.net(name)].append((inst, pin))

    def statement(self, tokens, connections):
        if not tokens or tokens[0] in ("module", "endmodule", "wire"):
            return
        if tokens[0] in ("input", "output", "inout"):
            width = re.match(r"\[(\d+):(\d+)\]", tokens[1])
            for name in (token for token in tokens[1:] if token != "," and not token.startswith("[")):
                self.widths[name] = (tokens[0], int(width.group(1)) + 1 if width else 0)
                bits = range(int(width.group(1)) + 1) if width else [None]
                for bit in bits:
                    self.ports[name if bit is None else f"{name}[{bit}]"] = tokens[0]
            return
        if tokens[0] == "assign":
            self.alias[tokens[1]] = tokens[3]
            return

        # an instance: master, name, then .PIN(net) or .PIN({net, ...}) connections
        master, inst = tokens[0], tokens[1]
        self.masters[inst] = master
        position = 2
        while position < len(tokens):
            if tokens[position] != ".":
                position += 1
                continue
            pin = tokens[position + 1]
            end = tokens.index(")", position + 3)
            nets = [token for token in tokens[position + 3:end] if token not in ("{", "}", ",")]
            if len(nets) == 1:
                connections.append((inst, pin, nets[0]))
            else:
                for index, name in enumerate(nets):
                    connections.append((inst, f"{pin}[{len(nets) - 1 - index}]", name))
            position = end + 1


def clock_port(netlist, net):
    for _ in range(64):
        if net is None or netlist.ports.get(net) == "input":
            return net
        driver = netlist.driver.get(net)
        if driver is None:
            return None
        net = netlist.pin_net.get((driver, "CLK" if netlist.masters[driver].startswith("ICG") else "A"))
    return None


def chain_loads(netlist, net, inverted, seen):
    # scan inputs behind buffers and inverters, with the inversion on the way
    found = []
    if net in seen:
        return found
    seen.add(net)
    if net in netlist.scan_outputs:
        found.append(("port", netlist.scan_outputs[net], inverted))
    for inst, pin in netlist.loads.get(net, []):
        master = netlist.masters[inst]
        if SCAN_FLOP.match(master) and pin == "SI":
            found.append(("flop", inst, inverted))
        elif master == BLOCK and pin.startswith("scan_in["):
            found.append(("block", (inst, int(pin[8:-1])), inverted))
        elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
            output = netlist.pin_net.get((inst, "Y"))
            if output is not None:
                found += chain_loads(netlist, output, inverted ^ bool(INVERTER.match(master)), seen)
    return found


def trace(netlist, block_chains):
    results = []
    errors = []
    for chain in sorted(int(port[8:-1]) for port in netlist.ports if port.startswith("scan_in[")):
        net = netlist.net(f"scan_in[{chain}]")
        flops = 0
        inverters = 0
        segments = []
        clocks = set()
        while True:
            loads = chain_loads(netlist, net, False, set())
            if len(loads) != 1:
                where = segments[-1][0] if segments else f"scan_in[{chain}]"
                errors.append(f"chain {chain}: {len(loads)} scan inputs follow {where} "
                              f"({', '.join(str(load[1]) for load in loads) or 'none'})")
                break
            kind, target, inverted = loads[0]
            inverters += inverted
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    errors.append(f"chain {chain}: ends at {target}")
                break
            if kind == "flop":
                flops += 1
                segments.append((target, 1))
                clocks.add(clock_port(netlist, netlist.pin_net.get((target, "CLK"))))
                net = netlist.pin_net.get((target, "QN"))
            else:
                inst, block_chain = target
                length, block_inverters, block_clock = block_chains[block_chain]
                flops += length
                inverters += block_inverters
                segments.append((f"{inst}:{block_chain}", length))
                clocks.add(clock_port(netlist, netlist.pin_net.get((inst, block_clock))))
                net = netlist.pin_net.get((inst, f"scan_out[{block_chain}]"))
            if net is None:
                errors.append(f"chain {chain}: {segments[-1][0]} drives nothing")
                break
        if len(clocks) != 1 or None in clocks:
            errors.append(f"chain {chain}: clocked from {sorted(str(clock) for clock in clocks)}")
        results.append((chain, flops, inverters, segments, min(str(clock) for clock in clocks) if clocks else None))
    return results, errors


def write_stand_in(path, block, block_chains):
    # a tile whose chains are shift registers of the traced length, clock and inversion
    lines = [f"module {BLOCK} ({', '.join(block.widths)});"]
    for name, (direction, width) in block.widths.items():
        lines.append(f"  {direction} {f'[{width - 1}:0] ' if width else ''}{name};")
    for chain, (length, inverters, clock) in sorted(block_chains.items()):
        lines += [
            f"  reg [{length - 1}:0] chain_{chain};",
            f"  always @(posedge {clock}) chain_{chain} <= #100 scan_en === 1'b1 ? "
            f"{{chain_{chain}[{length - 2}:0], scan_in[{chain}]}} : {{{length}{{1'bx}}}};",
            f"  assign scan_out[{chain}] = chain_{chain}[{length - 1}] ^ 1'b{(length + inverters) % 2};",
        ]
    lines.append("endmodule")
    with open(path, "w") as stand_in:
        stand_in.write("`timescale 1ps / 1ps\n" + "\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--block", help="netlist of the tile, for a top netlist")
    parser.add_argument("--stand-in", help="write a tile with chains alone, for a top netlist")
    parser.add_argument("--expected", required=True, help="length and parity of each chain, for the testbench")
    arguments = parser.parse_args()

    errors = []
    block_chains = {}
    if arguments.block:
        block = Netlist(arguments.block)
        results, block_errors = trace(block, {})
        errors += [f"{BLOCK} {error}" for error in block_errors]
        for chain, flops, inverters, segments, clock in results:
            block_chains[chain] = (flops, inverters, clock)
            print(f"{BLOCK} chain {chain}: {flops} flops on {clock}, {inverters} inverters")
        if arguments.stand_in:
            write_stand_in(arguments.stand_in, block, block_chains)

    netlist = Netlist(arguments.netlist)
    results, trace_errors = trace(netlist, block_chains)
    errors += trace_errors

    # every scan flop and every tile chain on exactly one chain
    scan_flops = {inst for inst, master in netlist.masters.items() if SCAN_FLOP.match(master)}
    on_chains = [name for result in results for name, length in result[3] if ":" not in name]
    if len(on_chains) != len(set(on_chains)) or set(on_chains) != scan_flops:
        errors.append(f"{len(scan_flops)} scan flops, {len(set(on_chains) & scan_flops)} of them on chains")
    blocks = sorted(inst for inst, master in netlist.masters.items() if master == BLOCK)
    used = [name for result in results for name, length in result[3] if ":" in name]
    wanted = [f"{inst}:{chain}" for inst in blocks for chain in block_chains]
    if sorted(used) != sorted(wanted):
        errors.append(f"{len(wanted)} tile chains, {len(set(used) & set(wanted))} of them threaded")

    # tile order of each chain
    if blocks:
        index = {inst: int(re.search(r"\[(\d+)\]", inst).group(1)) for inst in blocks}
        gclk_block_chains = len(block_chains) - 1
        last = len(results) - 1
        for chain, flops, inverters, segments, clock in results:
            order = [(index[name.split(":")[0]], int(name.split(":")[1])) for name, length in segments if ":" in name]
            if chain < last:
                expected = [(tile, block_chain) for tile in range(chain, len(blocks), last)
                            for block_chain in range(gclk_block_chains)]
            else:
                expected = [(tile, gclk_block_chains) for tile in range(len(blocks))]
            if order != expected:
                errors.append(f"chain {chain}: tiles in order {order}, expected {expected}")

    with open(arguments.expected, "w") as expected:
        for chain, flops, inverters, segments, clock in results:
            own = sum(length for name, length in segments if ":" not in name)
            tiles = " ".join(name.split(".")[0].lstrip("\\") + "/" + name.split(":")[1]
                             for name, length in segments if ":" in name)
            own_first = bool(segments) and ":" not in segments[0][0]
            parts = [f"{own} own", tiles] if own_first else [tiles, f"{own} own"]
            print(f"chain {chain}: {flops} flops on {clock} ({', then '.join(part for part in parts if part and part != '0 own')}), "
                  f"{inverters} inverters, scan_out {'inverted' if (flops + inverters) % 2 else 'true'}")
            expected.write(f"{flops:08x}\n{(flops + inverters) % 2:08x}\n")

    for error in errors:
        print(f"TRACE ERROR {error}")
    print("CHAIN TRACE " + ("FAIL" if errors else "PASS"))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
