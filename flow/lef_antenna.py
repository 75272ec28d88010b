#!/usr/bin/env python3
import argparse
import os
import re
from collections import namedtuple
from decimal import Decimal
from pathlib import Path

SUPPLY_USES = ("POWER", "GROUND")
DIODE_CLASS = "CORE ANTENNACELL"
MACRO_STATEMENTS = {"CLASS", "ORIGIN", "FOREIGN", "SIZE", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "SOURCE"}
PIN_STATEMENTS = {"SHAPE", "NETEXPR", "MUSTJOIN", "TAPERRULE", "SUPPLYSENSITIVITY",
                  "GROUNDSENSITIVITY", "PROPERTY", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA",
                  "ANTENNAPARTIALCUTAREA", "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}
ROUTING_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")
Figures = namedtuple("Figures", "direction net gate diff gates diffs")
AREA = re.compile(r"(ANTENNAGATEAREA|ANTENNADIFFAREA)\s+([0-9]*\.?[0-9]+(?:[eE][-+]?[0-9]+)?)(?:\s+LAYER\s+(\S+))?\s*;")


def fail(message):
    raise SystemExit(f"lef_antenna: FAIL: {message}")


def text(value):
    return format(value.normalize(), "f")


class Pin:
    def __init__(self, name, line):
        self.name = name
        self.line = line
        self.direction = None
        self.use = "SIGNAL"
        self.layers = []
        self.port_index = None
        self.gate = []
        self.diff = []
        self.antenna_lines = []


class Macro:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.macro_class = ""
        self.pins = {}
        self.problems = []


# LEF
def read_pin(lines, index, name, path, problems):
    pin = Pin(name, index)
    model = "OXIDE1"
    while index < len(lines):
        line = lines[index].strip()
        words = line.split()
        index += 1
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        where = f"{path}:{index}"
        if keyword == "END":
            if words[1:] == [name]:
                return pin, index
            problems.append(f"{where}: unexpected '{line}' in PIN {name}")
        elif keyword == "PORT":
            if pin.port_index is None:
                pin.port_index = index - 1
            while index < len(lines) and lines[index].split()[:1] != ["END"]:
                port_words = lines[index].split()
                if port_words[:1] == ["LAYER"] and len(port_words) > 1 and port_words[1] not in pin.layers:
                    pin.layers.append(port_words[1])
                index += 1
            index += 1
        elif keyword == "DIRECTION" and len(words) >= 3:
            pin.direction = words[1]
        elif keyword == "USE" and len(words) >= 3:
            pin.use = words[1]
        elif keyword == "ANTENNAMODEL" and len(words) == 3:
            model = words[1]
            pin.antenna_lines.append(line)
        elif keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
            pin.antenna_lines.append(line)
            match = AREA.fullmatch(line)
            if not match:
                problems.append(f"{where}: cannot read '{line}'")
            elif keyword == "ANTENNADIFFAREA":
                pin.diff.append(Decimal(match.group(2)))
            elif model != "OXIDE1":
                problems.append(f"{where}: gate area of PIN {name} under {model}, only OXIDE1 is read")
            else:
                pin.gate.append(Decimal(match.group(2)))
        elif keyword in PIN_STATEMENTS:
            if keyword.startswith("ANTENNA"):
                pin.antenna_lines.append(line)
        else:
            problems.append(f"{where}: cannot read '{line}' in PIN {name}")
    fail(f"{path}: PIN {name} has no END")


def read_macro(lines, index, path):
    macro = Macro(lines[index].split()[1], path)
    index += 1
    while index < len(lines):
        line = lines[index].strip()
        words = line.split()
        index += 1
        if not words or words[0].startswith("#"):
            continue
        keyword = words[0]
        if keyword == "END" and words[1:] == [macro.name]:
            return macro, index
        if keyword == "PIN" and len(words) == 2:
            pin, index = read_pin(lines, index, words[1], path, macro.problems)
            if pin.name in macro.pins:
                macro.problems.append(f"{path}:{pin.line}: PIN {pin.name} given twice")
            macro.pins[pin.name] = pin
        elif keyword == "OBS":
            while index < len(lines) and lines[index].split()[:1] != ["END"]:
                index += 1
            index += 1
        elif keyword == "CLASS":
            macro.macro_class = " ".join(word for word in words[1:] if word != ";")
        elif keyword not in MACRO_STATEMENTS:
            macro.problems.append(f"{path}:{index}: cannot read '{line}' in MACRO {macro.name}")
    fail(f"{path}: MACRO {macro.name} has no END")


def read_lef(path):
    if not path.is_file():
        fail(f"{path} is missing")
    lines = path.read_text().splitlines()
    macros = {}
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if words == ["PROPERTYDEFINITIONS"]:
            while index < len(lines) and lines[index].split() != ["END", "PROPERTYDEFINITIONS"]:
                index += 1
            index += 1
        elif words[:1] == ["MACRO"] and len(words) == 2:
            macro, index = read_macro(lines, index, path)
            if macro.name in macros:
                fail(f"{path}: MACRO {macro.name} given twice")
            macros[macro.name] = macro
        else:
            index += 1
    return lines, macros


# DEF
def connections(words):
    found = []
    index = 2
    while index < len(words) and words[index] not in ("+", ";"):
        if words[index] != "(":
            return None
        close = words.index(")", index) if ")" in words[index:] else -1
        if close - index < 3:
            return None
        found.append((words[index + 1], words[index + 2]))
        index = close + 1
    return found


def read_def(path):
    if not path.is_file():
        fail(f"{path} is missing")
    components = {}
    pins = {}
    pin_nets = {}
    net_members = {}
    counts = {}
    section = None
    statement = []
    with path.open() as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                        fail(f"{path}:{number}: cannot read '{line.strip()}'")
                    section = words[0]
                    counts[section] = int(words[1])
                continue
            if not statement:
                if words == ["END", section]:
                    section = None
                    continue
                if words[0] != "-" or len(words) < 2:
                    fail(f"{path}:{number}: cannot read '{line.strip()}' in {section}")
            if ";" in words[:-1]:
                fail(f"{path}:{number}: more than one statement on '{line.strip()}'")
            if section == "NETS" and statement and "+" in statement:
                done = words[-1] == ";"
            else:
                statement.extend(words)
                done = statement[-1] == ";"
            if not done:
                continue

            name = statement[1]
            if section == "COMPONENTS":
                if len(statement) < 4:
                    fail(f"{path}:{number}: cannot read component {name}")
                components[name] = statement[2]
            elif section == "PINS":
                use = "SIGNAL"
                if "USE" in statement:
                    use = statement[statement.index("USE") + 1]
                pins[name] = use
            else:
                found = connections(statement)
                if found is None:
                    fail(f"{path}:{number}: cannot read the connections of net {name}")
                net_members[name] = [member for member in found if member[0] != "PIN"]
                for owner, pin in found:
                    if owner == "PIN":
                        pin_nets[pin] = name
            statement = []
    for section, read in (("COMPONENTS", components), ("PINS", pins), ("NETS", net_members)):
        if section not in counts:
            fail(f"{path} has no {section} section")
        if counts[section] != len(read):
            fail(f"{path}: {section} announces {counts[section]} entries, {len(read)} were read")
    return components, pins, pin_nets, net_members


# DIODE JOINS
def read_joins(path):
    if not path.is_file():
        fail(f"{path} is missing")
    joins = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 3:
            fail(f"{path}:{number}: cannot read '{line}'")
        if words[0] in joins:
            fail(f"{path}:{number}: pin {words[0]} given twice")
        joins[words[0]] = (words[1], words[2])
    if not joins:
        fail(f"{path} lists no pin")
    return joins


# NET FIGURES
def net_figures(net, members, components, masters, diodes):
    gate = Decimal(0)
    diff = Decimal(0)
    gates = 0
    diffs = 0
    for instance, pin_name in members:
        if instance not in components:
            fail(f"net {net} names instance {instance}, which is not among the DEF's components")
        master = masters.get(components[instance])
        if master is None:
            fail(f"master {components[instance]} of {instance} is in none of the given LEFs")
        if master.problems:
            fail("\n".join(master.problems))
        pin = master.pins.get(pin_name)
        if pin is None:
            fail(f"master {master.name} ({master.path}) has no pin {pin_name}, used by {instance} on net {net}")
        if pin.use in SUPPLY_USES:
            fail(f"supply pin {master.name}/{pin_name} of {instance} is on signal net {net}")
        if pin.direction is None:
            fail(f"pin {master.name}/{pin_name} ({master.path}) has no DIRECTION")
        if pin.direction == "INPUT" and not pin.gate:
            if master.macro_class != DIODE_CLASS:
                fail(f"input pin {master.name}/{pin_name} ({master.path}) has no ANTENNAGATEAREA")
            diodes.add(master.name)

        # A pin with areas on several layers counts with its largest.
        if pin.gate:
            gate += max(pin.gate)
            gates += 1
        if pin.diff:
            diff += max(pin.diff)
            diffs += 1
    return gate, diff, gates, diffs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract", type=Path)
    parser.add_argument("--def", dest="def_path", required=True, type=Path)
    parser.add_argument("--lef", action="append", required=True, type=Path)
    parser.add_argument("--output", type=Path)
    parser.add_argument("--joins", type=Path)
    parser.add_argument("--top-layer", choices=ROUTING_LAYERS)
    options = parser.parse_args()
    output = options.output or options.abstract
    joins = {}
    if options.joins:
        if not options.top_layer:
            fail("--joins needs --top-layer")
        joins = read_joins(options.joins)

    masters = {}
    for path in options.lef:
        for name, macro in read_lef(path)[1].items():
            if name in masters:
                fail(f"MACRO {name} is in both {masters[name].path} and {path}")
            masters[name] = macro
    lines, abstracts = read_lef(options.abstract)
    if len(abstracts) != 1:
        fail(f"{options.abstract} holds {len(abstracts)} macros, not one")
    abstract = next(iter(abstracts.values()))
    if abstract.problems:
        fail("\n".join(abstract.problems))
    components, def_pins, pin_nets, net_members = read_def(options.def_path)

    # FIGURES PER PIN
    inserts = {}
    figures = {}
    diodes = set()
    raised = []
    for pin in abstract.pins.values():
        if pin.use in SUPPLY_USES:
            continue
        if pin.antenna_lines:
            fail(f"PIN {pin.name} of {options.abstract} already has '{pin.antenna_lines[0]}'")
        if pin.name not in def_pins:
            fail(f"PIN {pin.name} of {options.abstract} is not in {options.def_path}")
        if len(pin.layers) != 1 or pin.port_index is None:
            fail(f"PIN {pin.name} of {options.abstract} is on {len(pin.layers)} layers, not one")
        net = pin_nets.get(pin.name)
        if net is None:
            fail(f"PIN {pin.name} of {options.abstract} is on no net of {options.def_path}")
        gate, diff, gates, diffs = net_figures(net, net_members[net], components, masters, diodes)
        figures[pin.name] = Figures(pin.direction, net, gate, diff, gates, diffs)

        layer = pin.layers[0]
        diff_layers = [layer]
        if joins and pin.direction == "INPUT":
            if pin.name not in joins:
                fail(f"input PIN {pin.name} of {options.abstract} is not in {options.joins}")
            pin_layer, join_layer = joins.pop(pin.name)
            if pin_layer != layer:
                fail(f"{options.joins} puts PIN {pin.name} on {pin_layer}, {options.abstract} on {layer}")
            if join_layer == "none":
                fail(f"{options.joins}: the diode of PIN {pin.name} never joins the pin")
            if join_layer != layer:
                if layer not in ROUTING_LAYERS or join_layer not in ROUTING_LAYERS:
                    fail(f"PIN {pin.name}: {layer} or {join_layer} is not a routing layer")
                bottom = ROUTING_LAYERS.index(join_layer)
                top = ROUTING_LAYERS.index(options.top_layer)
                if bottom < ROUTING_LAYERS.index(layer) or bottom > top:
                    fail(f"PIN {pin.name} on {layer} joins its diode on {join_layer}, outside {layer}-{options.top_layer}")
                if not diffs:
                    fail(f"{options.joins} gives PIN {pin.name} a diode, but net {net} has no diffusion")
                diff_layers = list(ROUTING_LAYERS[bottom:top + 1])
                raised.append(pin.name)
        block = []
        if diffs:
            for diff_layer in diff_layers:
                block.append(f"    ANTENNADIFFAREA {text(diff)} LAYER {diff_layer} ;")
        if gates:
            block.append("    ANTENNAMODEL OXIDE1 ;")
            block.append(f"      ANTENNAGATEAREA {text(gate)} LAYER {layer} ;")
        inserts[pin.port_index] = block
    if joins:
        fail(f"{options.joins} lists pins that are not inputs of {options.abstract}: {', '.join(sorted(joins))}")

    # WRITE
    written = [f"# Antenna figures by flow/lef_antenna.py from {options.def_path}"]
    if raised:
        written.append(f"# Input pins whose diode joins above the pin layer carry diffusion from that layer up to {options.top_layer}")
    for index, line in enumerate(lines):
        written.extend(inserts.get(index, []))
        written.append(line)
    temporary = output.with_name(output.name + ".antenna")
    temporary.write_text("\n".join(written) + "\n")
    os.replace(temporary, output)

    # SUMMARY
    def listed(names):
        names = sorted(names)
        shown = ", ".join(names[:12])
        return shown + (f" and {len(names) - 12} more" if len(names) > 12 else "")

    inputs = [name for name, figure in figures.items() if figure.direction == "INPUT"]
    with_gate = [name for name, figure in figures.items() if figure.gates]
    with_diff = [name for name, figure in figures.items() if figure.diffs]
    bare_inputs = [name for name in inputs if not figures[name].diffs]
    bare_outputs = [name for name, figure in figures.items() if figure.direction != "INPUT" and not figure.diffs]
    print(f"lef_antenna: {abstract.name} from {options.def_path}, written to {output}")
    print(f"signal pins: {len(figures)} ({len(inputs)} input)")
    print(f"pins with gate area: {len(with_gate)}")
    print(f"pins with diffusion area: {len(with_diff)}")
    if with_gate:
        largest = max(with_gate, key=lambda name: (figures[name].gate, name))
        print(f"largest gate area: {text(figures[largest].gate)} um2 on {largest}")
    print(f"input pins without diffusion: {len(bare_inputs)}" + (f" ({listed(bare_inputs)})" if bare_inputs else ""))
    if bare_outputs:
        print(f"output pins without diffusion: {len(bare_outputs)} ({listed(bare_outputs)})")
    if options.joins:
        print(f"input pins with diffusion from the diode's join layer up: {len(raised)}"
              + (f" ({listed(raised)})" if raised else ""))
    if diodes:
        print(f"input pins without gate taken as diodes: {', '.join(sorted(diodes))} (CLASS {DIODE_CLASS})")


if __name__ == "__main__":
    main()
