#!/usr/bin/env python3
import argparse
import re
import sys

BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_\w+$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "signed", "supply0", "supply1", "tri"}


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    return TOKEN.findall(text)


def name(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, module_name):
        self.name = module_name
        self.direction = {}
        self.width = {}
        self.instances = []


def parse_range(words, at):
    """[msb:lsb] at words[at] as (msb, lsb, next index), or no range"""
    if at < len(words) and words[at] == "[":
        close = words.index("]", at)
        inside = words[at + 1:close]
        if ":" in inside:
            split = inside.index(":")
            return int("".join(inside[:split])), int("".join(inside[split + 1:])), close + 1
    return None, None, at


def declare(module, words):
    """input/output/wire declarations, ANSI or not"""
    direction = words[0]
    at = 1
    while at < len(words) and words[at] in KEYWORDS:
        at += 1
    msb, lsb, at = parse_range(words, at)
    for word in words[at:]:
        if word in ",()":
            continue
        if word in KEYWORDS:
            break
        port = name(word)
        if direction in ("input", "output", "inout"):
            module.direction[port] = direction
        if msb is not None:
            module.width[port] = (msb, lsb)


def bits(module, expression):
    """the single-bit nets of a connection, most significant first"""
    result = []
    at = 0
    while at < len(expression):
        word = expression[at]
        if word in "{},":
            at += 1
            continue
        if re.match(r"\d+'", word):
            width = int(word.split("'")[0])
            result.extend(["'const"] * width)
            at += 1
            continue
        net = name(word)
        at += 1
        if at < len(expression) and expression[at] == "[":
            close = expression.index("]", at)
            inside = expression[at + 1:close]
            at = close + 1
            if ":" in inside:
                split = inside.index(":")
                high, low = int("".join(inside[:split])), int("".join(inside[split + 1:]))
                step = -1 if high >= low else 1
                result.extend(f"{net}[{index}]" for index in range(high, low + step, step))
            else:
                result.append(f"{net}[{''.join(inside)}]")
        elif net in module.width:
            high, low = module.width[net]
            step = -1 if high >= low else 1
            result.extend(f"{net}[{index}]" for index in range(high, low + step, step))
        else:
            result.append(net)
    return result


def parse(path, wanted=None):
    """modules of a file; cells' bodies are skipped unless their instances are wanted"""
    with open(path) as handle:
        words = tokens(handle.read())
    modules = {}
    at = 0
    while at < len(words):
        if words[at] not in ("module", "macromodule"):
            at += 1
            continue
        module = Module(name(words[at + 1]))
        modules[module.name] = module
        at += 2
        keep = wanted is None or module.name in wanted
        statement = []
        depth = 0
        while at < len(words) and words[at] != "endmodule":
            word = words[at]
            at += 1
            if word in ("specify", "table"):
                end = "endspecify" if word == "specify" else "endtable"
                while words[at] != end:
                    at += 1
                at += 1
                continue
            # an ANSI declaration runs to the next direction or the header's end
            if word in ("input", "output", "inout") and depth == 1:
                declaration = [word]
                while words[at] not in ("input", "output", "inout") and not (words[at] == ")" and words[at + 1] == ";"):
                    declaration.append(words[at])
                    at += 1
                declare(module, declaration)
                continue
            statement.append(word)
            if word == "(":
                depth += 1
            elif word == ")":
                depth -= 1
            elif word == ";" and depth == 0:
                handle_statement(module, statement[:-1], keep)
                statement = []
        at += 1
    return modules


def handle_statement(module, words, keep):
    if not words:
        return
    if words[0] in ("input", "output", "inout", "wire", "reg", "logic", "tri"):
        declare(module, words)
        return
    if words[0] == "(":
        return
    if not keep or words[0] in ("assign", "parameter", "localparam", "initial", "always", "not", "buf", "and", "or", "nand", "nor", "xor", "xnor"):
        return
    cell = name(words[0])
    at = 1
    if words[at] == "#":
        depth = 0
        while True:
            if words[at] == "(":
                depth += 1
            elif words[at] == ")":
                depth -= 1
                if depth == 0:
                    at += 1
                    break
            at += 1
    instance = name(words[at])
    at += 1
    pins = {}
    if words[at] == "(":
        at += 1
        while at < len(words) and words[at] != ")":
            if words[at] == ".":
                pin = name(words[at + 1])
                assert words[at + 2] == "("
                depth = 1
                end = at + 3
                while depth:
                    if words[end] == "(":
                        depth += 1
                    elif words[end] == ")":
                        depth -= 1
                    end += 1
                pins[pin] = words[at + 3:end - 1]
                at = end
            else:
                at += 1
    module.instances.append((cell, instance, pins))


class Netlist:
    def __init__(self, module, library):
        self.module = module
        self.driver = {}
        self.pin_net = {}
        self.cells = {}
        for cell, instance, pins in module.instances:
            self.cells[instance] = cell
            master = library.get(cell)
            for pin, expression in pins.items():
                nets = bits(module, expression)
                width = master.width.get(pin) if master else None
                if width and len(nets) > 1:
                    high, low = width
                    step = -1 if high >= low else 1
                    names = [f"{pin}[{index}]" for index in range(high, low + step, step)]
                elif width:
                    names = [f"{pin}[{width[1]}]"]
                else:
                    names = [pin]
                for pin_name, net in zip(names, nets):
                    self.pin_net[(instance, pin_name)] = net
                    base = pin_name.split("[")[0]
                    if master and master.direction.get(base) == "output" and net != "'const":
                        self.driver[net] = (instance, pin_name)

    # Back from a net to an input port, through buffers, inverters, scan flops and the chains
    # of hardened blocks. A trace that stops elsewhere still returns what it found, so that
    # the bench fails on that chain and the note says where.
    def trace(self, end_net, chains_of):
        net = end_net
        flops = 0
        inverted = False
        seen = set()
        while True:
            if net in seen:
                return None, flops, inverted, f"loop at {net}"
            seen.add(net)
            port = net.split("[")[0]
            if self.module.direction.get(port) == "input":
                return net, flops, inverted, ""
            if net not in self.driver:
                return None, flops, inverted, f"{net} has no driver"
            instance, pin = self.driver[net]
            cell = self.cells[instance]
            if BUFFER.match(cell):
                net = self.pin_net.get((instance, "A"))
            elif INVERTER.match(cell):
                inverted = not inverted
                net = self.pin_net.get((instance, "A"))
            elif SCAN_FLOP.match(cell):
                flops += 1
                inverted ^= pin == "QN"
                net = self.pin_net.get((instance, "SI"))
            elif cell in chains_of and pin.startswith("scan_out["):
                bit = pin[len("scan_out["):-1]
                length, block_inverted = chains_of[cell][int(bit)]
                flops += length
                inverted ^= block_inverted
                net = self.pin_net.get((instance, f"scan_in[{bit}]"))
            else:
                return None, flops, inverted, f"{net} is driven by {cell} {instance}.{pin}"
            if net is None:
                return None, flops, inverted, f"{instance} ({cell}) has its chain input open"

    def scan_flops(self, block_flops):
        return sum(1 if SCAN_FLOP.match(cell) else block_flops.get(cell, 0) for cell in self.cells.values())


def chains(netlist, chains_of, in_port, out_port):
    found = []
    high, low = netlist.module.width[out_port]
    for bit in range(min(high, low), max(high, low) + 1):
        source, flops, inverted, note = netlist.trace(f"{out_port}[{bit}]", chains_of)
        if source != f"{in_port}[{bit}]" and not note:
            note = f"starts at {source}"
        found.append((bit, flops, inverted, note))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", action="append", default=[], help="netlist of a hardened block")
    parser.add_argument("--cells", action="append", default=[], help="cell and macro models")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--table", required=True)
    parser.add_argument("--include", required=True)
    arguments = parser.parse_args()

    library = {}
    for path in arguments.cells:
        library.update(parse(path, wanted=set()))

    chains_of = {}
    block_flops = {}
    for path in arguments.block:
        for block in parse(path).values():
            library[block.name] = block
            block_netlist = Netlist(block, library)
            block_flops[block.name] = block_netlist.scan_flops(block_flops)
            found = chains(block_netlist, chains_of, arguments.scan_in, arguments.scan_out)
            chains_of[block.name] = [(flops, inverted) for _, flops, inverted, _ in found]
            for bit, flops, inverted, note in found:
                if note:
                    print(f"{block.name} chain {bit}: {note}", file=sys.stderr)

    modules = parse(arguments.netlist, wanted={arguments.top})
    if arguments.top not in modules:
        sys.exit(f"no module {arguments.top} in {arguments.netlist}")
    for module_name, module in modules.items():
        library.setdefault(module_name, module)
    netlist = Netlist(modules[arguments.top], library)
    found = chains(netlist, chains_of, arguments.scan_in, arguments.scan_out)
    total = netlist.scan_flops(block_flops)

    with open(arguments.table, "w") as table:
        table.write("chain flops inverted note\n")
        for bit, flops, inverted, note in found:
            table.write(f"{bit} {flops} {int(inverted)} {note or '-'}\n")
            if note:
                print(f"{arguments.top} chain {bit}: {note}", file=sys.stderr)

    with open(arguments.include, "w") as include:
        include.write(f"localparam int CHAINS = {len(found)};\n")
        include.write(f"localparam int SCAN_FLOPS = {total};\n")
        include.write(f"localparam int LONGEST_CHAIN = {max(flops for _, flops, _, _ in found)};\n")
        include.write("localparam int CHAIN_FLOPS [CHAINS] = '{%s};\n" % ", ".join(str(flops) for _, flops, _, _ in found))
        include.write("localparam bit CHAIN_INVERTED [CHAINS] = '{%s};\n" % ", ".join(str(int(inverted)) for _, _, inverted, _ in found))
    print(f"{arguments.top}: {len(found)} chains, {sum(flops for _, flops, _, _ in found)} of {total} scan flops traced")


if __name__ == "__main__":
    main()
