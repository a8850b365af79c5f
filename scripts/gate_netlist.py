import glob
import os
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\[[^\]]*\]|[().,;{}=:]|\S")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


class Netlist:
    def __init__(self, path, output_pins):
        self.top = None
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        with open(path) as handle:
            tokens = TOKEN.findall(handle.read())
        statement = []
        for token in tokens:
            if token == ";" or token == "endmodule":
                if statement:
                    self.statement(statement)
                statement = []
            else:
                statement.append(token)
        if self.top is None or not self.instances:
            raise NetlistError(f"{path}: no module with instances")

        # drivers by net
        self.drivers = {}
        for instance in self.instances.values():
            outputs = output_pins.get(instance.cell)
            if outputs is None:
                raise NetlistError(f"no pin directions for cell {instance.cell}")
            for pin, nets in instance.pins.items():
                if pin in outputs:
                    for net in nets:
                        self.drive(net, (instance, pin))
        for name, (direction, bits) in self.ports.items():
            if direction == "input":
                for bit in bits:
                    self.drive(bit, ("port", bit))
        for target, source in self.aliases.items():
            self.drive(target, ("assign", source))

    def drive(self, net, driver):
        if net in self.drivers:
            raise NetlistError(f"net {net} has two drivers")
        self.drivers[net] = driver

    def statement(self, tokens):
        keyword = tokens[0]
        if keyword == "module":
            self.top = tokens[1]
        elif keyword in ("input", "output", "inout", "wire"):
            width = None
            names = []
            for token in tokens[1:]:
                if token.startswith("["):
                    width = [int(bound) for bound in token[1:-1].split(":")]
                elif token != ",":
                    names.append(net_name(token))
            if keyword == "wire":
                return
            for name in names:
                if width:
                    high, low = width
                    step = 1 if high >= low else -1
                    bits = [f"{name}[{bit}]" for bit in range(low, high + step, step)]
                else:
                    bits = [name]
                self.ports[name] = (keyword, bits)
        elif keyword == "assign":
            if "=" not in tokens:
                raise NetlistError("unparsed assign: " + " ".join(tokens))
            split = tokens.index("=")
            target, source = join_selects(tokens[1:split]), join_selects(tokens[split + 1:])
            if len(target) != 1 or len(source) != 1:
                raise NetlistError("unparsed assign: " + " ".join(tokens))
            self.aliases[target[0]] = source[0]
        elif len(tokens) >= 4 and tokens[2] == "(" and tokens[-1] == ")":
            self.instance(tokens)
        else:
            raise NetlistError("unparsed statement: " + " ".join(tokens[:12]))

    def instance(self, tokens):
        cell, name = tokens[0], net_name(tokens[1])
        pins = {}
        body = tokens[3:-1]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                raise NetlistError(f"unparsed connection of {name}: " + " ".join(body[index:index + 6]))
            pin = body[index + 1]
            depth = 0
            end = index + 2
            while True:
                if body[end] == "(":
                    depth += 1
                elif body[end] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            expression = [token for token in body[index + 3:end] if token not in "{},"]
            pins[pin] = join_selects(expression)
            index = end + 1
        self.instances[name] = Instance(cell, name, pins)


def net_name(token):
    return token[1:] if token.startswith("\\") else token


def join_selects(tokens):
    nets = []
    for token in tokens:
        if token.startswith("[") and nets:
            nets[-1] += token
        else:
            nets.append(net_name(token))
    return nets


def output_pins(kit, macro_models):
    outputs = {}
    pattern = re.compile(r"^module (\w+)_ASAP7_75t_R\s*\(.*?\);\s*output ([^;]+);", re.M | re.S)
    for path in glob.glob(os.path.join(kit, "*.v")):
        with open(path) as handle:
            for match in pattern.finditer(handle.read()):
                pins = {pin.strip() for pin in match.group(2).split(",")}
                for flavour in ("R", "L", "SL"):
                    outputs[f"{match.group(1)}_ASAP7_75t_{flavour}"] = pins
    for path in macro_models:
        with open(path) as handle:
            text = handle.read()
        module = re.search(r"^module (\w+)", text, re.M).group(1)
        outputs[module] = set(re.findall(r"output\s+logic\s*(?:\[[^\]]*\])?\s*(\w+)", text))
    for cell in ("TAPCELL", "FILLER", "FILLERxp5", "DECAPx1", "DECAPx2", "DECAPx4", "DECAPx6", "DECAPx10"):
        for flavour in ("R", "L", "SL"):
            outputs[f"{cell}_ASAP7_75t_{flavour}"] = set()
    return outputs
