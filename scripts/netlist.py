# Flat gate-level netlist as OpenROAD and Yosys write it, for the scan and X checks
import re
import subprocess
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def clean(name):
    """A name as the database and the reports spell it, without escapes."""
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.instances = []
        self.assigns = []
        self.module = None
        self._parse(tokens(Path(path).read_text()))

    def _bits(self, words, position):
        """One connection: a net, a bit select, a constant or a concatenation."""
        bits = []
        word = words[position]
        if word == "{":
            position += 1
            while words[position] != "}":
                if words[position] == ",":
                    position += 1
                    continue
                more, position = self._bits(words, position)
                bits.extend(more)
            return bits, position + 1
        if word == ")":
            return bits, position
        name = clean(word)
        position += 1
        if words[position] == "[" and not word.startswith("\\"):
            name = f"{name}[{words[position + 1]}]"
            position += 3
        elif name in self.ports and self.ports[name][1] > 1:
            direction, width = self.ports[name]
            return [f"{name}[{index}]" for index in range(width - 1, -1, -1)], position
        return [name], position

    def _parse(self, words):
        position = 0
        count = len(words)
        while position < count:
            word = words[position]
            if word == "module":
                self.module = clean(words[position + 1])
                while words[position] != ";":
                    position += 1
                position += 1
            elif word in ("input", "output", "inout"):
                position += 1
                width = 1
                if words[position] == "[":
                    width = abs(int(words[position + 1]) - int(words[position + 3])) + 1
                    position += 5
                while words[position] != ";":
                    if words[position] != ",":
                        self.ports[clean(words[position])] = (word, width)
                    position += 1
                position += 1
            elif word in ("wire", "reg", "supply0", "supply1", "tri"):
                while words[position] != ";":
                    position += 1
                position += 1
            elif word == "assign":
                target, position = self._bits(words, position + 1)
                position += 1
                source, position = self._bits(words, position)
                self.assigns.append((target, source))
                position += 1
            elif word == "endmodule":
                position += 1
            else:
                master = word
                name = clean(words[position + 1])
                position += 3
                pins = {}
                while words[position] != ")":
                    if words[position] == ".":
                        pin = words[position + 1]
                        bits, position = self._bits(words, position + 3)
                        pins[pin] = bits
                        position += 1
                    else:
                        position += 1
                self.instances.append((master, name, pins))
                position += 2


def cell_models(liberty, work):
    """Behavioural models of the kit's cells, written by Yosys from the Liberty file."""
    models = Path(work) / "cells.v"
    if not models.exists() or models.stat().st_mtime < Path(liberty).stat().st_mtime:
        subprocess.run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {liberty}; write_verilog -noattr {models}"],
                       check=True)
    return models


def pin_directions(*files):
    """Pin directions and buffer or inverter role of each module in Verilog files."""
    directions = {}
    roles = {}
    for path in files:
        text = Path(path).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);(.*?)\bendmodule", text, flags=re.S):
            name, header, body = match.groups()
            pins = {}
            for kind, names in re.findall(r"\b(input|output|inout)\b(?:\s+wire|\s+reg)?\s*(?:\[[^\]]*\])?\s*([^;]*);", body):
                for pin in names.split(","):
                    if pin.strip():
                        pins[pin.strip()] = kind
            for kind, pin in re.findall(r"\b(input|output|inout)\b(?:\s+wire|\s+reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", header):
                pins[pin] = kind
            directions[name] = pins
            inputs = [pin for pin, kind in pins.items() if kind == "input"]
            outputs = [pin for pin, kind in pins.items() if kind == "output"]
            if len(inputs) == 1 and len(outputs) == 1 and "always" not in body and "reg " not in body:
                assigns = re.findall(r"assign\s+\S+\s*=\s*([^;]*);", body)
                if assigns and all(re.fullmatch(r"~?\s*\w+", value.strip()) for value in assigns):
                    inverted = sum(value.strip().startswith("~") for value in assigns) % 2
                    roles[name] = ("inverter" if inverted else "buffer", inputs[0], outputs[0])
    return directions, roles
