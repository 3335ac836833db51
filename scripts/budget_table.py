#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CONSTRAINTS = os.path.join(ROOT, "constraints")
PARTITIONS = (("zsic_basis", "Basis unit"), ("zsic_lane", "Antenna lane"))
DELAY_COMMANDS = ("set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay")

# die ports whose budget a partition group is written against
DIE_PORTS = {
    ("tx_", "in"): ("tx_valid", "in"),
    ("tx_", "out"): ("tx_ready", "out"),
    ("bt_", "out"): ("bt_valid", "out"),
    ("bt_", "in"): ("bt_ready", "in"),
    ("cl_", "out"): ("cl_valid", "out"),
    ("cl_", "in"): ("cl_ready", "in"),
}

RESET_BASIS = ("``rst_n`` is the register after the top's core reset synchronizer (``core_rst_n``), which "
               "drives every partition and the top's own registers: up to 40 ps of clock after the mean, "
               "about 75 ps of clock to output and five buffer stages across the die. Flat timing of release "
               "1.1's routed top after its second ECO round measured 375 ps at SS to this partition against "
               "the 300 ps then given. Inside, ``rst_n`` reaches the flush unit's clock gates, whose enable "
               "takes 82 ps of setup; {value} ps leave it the rest.")
RESET_LANE = ("``rst_n`` is the register after the top's core reset synchronizer (``core_rst_n``), which "
              "drives every partition and the top's own registers. Flat timing of release 1.1's routed top "
              "after its second ECO round measured 301 ps at SS to lane 3, the latest lane, against the 300 "
              "ps then given; {value} ps leave room for a new placement.")
SCAN_IN = ("``scan_en`` is wired straight from the die port, and "
           "mode ``func`` holds it at 0, so the {value} ps binds only in the flow. ``scan_in`` is wired "
           "straight from the die's ``scan_in``, which the top holds constant in mode ``func``.")
SCAN_OUT = ("Wired straight to the die's ``scan_out``, which the top does not time in mode ``func``. The "
            "budget limits the path from the last flop of each chain to the pin.")
CREDIT = ("Captured by the credit register of the admission unit in the top. The top's part is the wire "
          "and that register's setup, and no split of the {value} ps is written.")
READ_DATA = ("Captured by the solver link's read data register in the top, which is clocked in the cycle "
             "that the data is due. No split of the {value} ps is written (the SDC comment reads \"solver "
             "port\").")

DERIVATIONS = {
    ("zsic_basis", "rst_", "in"): RESET_BASIS,
    ("zsic_basis", "scan_", "in"): SCAN_IN,
    ("zsic_basis", "scan_", "out"): SCAN_OUT,
    ("zsic_basis", "tx_", "in"):
        "Launched by the top's transmit-sample register slice (``u_tx_slice``) at the die's west-edge "
        "pins, about 97 um of top wiring away across the history region. The slice's read index selects "
        "one of its two entries ahead of the wire. Flat timing of release 1.1's routed top after its "
        "second ECO round measured 370 ps at SS against the 300 ps then given; {value} ps leave room "
        "for a new placement.",
    ("zsic_basis", "tx_", "out"):
        "Ends at the top's transmit-sample slice at the west edge, whose occupancy and registered ready "
        "it updates. The {value} ps are those of release 1.0, when this pin reached the die port through "
        "an AND with ``core_rst_n``; the SDC gives no new split.",
    ("zsic_basis", "bt_", "out"):
        "Ends at the top's basis-term output bank (``u_bt_slice``) at the die's west-edge pins, about "
        "97 um of top wiring away: ``bt_data`` and ``bt_first`` at its registers, ``bt_valid`` at its "
        "occupancy logic. The {value} ps are those of release 1.0; the SDC gives no new split.",
    ("zsic_basis", "bt_", "in"):
        "Driven by the output bank's registered ready at the west edge, across the history region. "
        "{value} ps, as for the other inputs that a top register launches.",
    ("zsic_basis", "bv_", "in"):
        "Launched by the basis unit's own copy of the second broadcast register, placed in the top's "
        "channel beside the pins (Zealandia-SIC specification, Derived sizes and margins). The lanes get "
        "{other} ps for the same structure, and no reason for the difference is written.",
    ("zsic_basis", "bv_", "out"): CREDIT,
    ("zsic_basis", "sv_", "in"):
        "Launched by the solver link's basis-side registers in the top (read, bank and address), which "
        "lie between the solver's fence in the east strip and this partition in the west. Flat timing "
        "of release 1.1's routed top after its second ECO round measured 386 ps at SS to ``sv_read`` "
        "against the 250 ps then given; {value} ps leave room for a new placement.",
    ("zsic_basis", "sv_", "out"): READ_DATA,
    ("zsic_lane", "rst_", "in"): RESET_LANE,
    ("zsic_lane", "scan_", "in"): SCAN_IN,
    ("zsic_lane", "scan_", "out"): SCAN_OUT,
    ("zsic_lane", "y_", "in"):
        "Launched by the lane's own ``y_`` register in the top's channel, one copy per lane "
        "(Zealandia-SIC specification, Derived sizes and margins). No split of the {value} ps is written.",
    ("zsic_lane", "bv_", "in"):
        "Launched by the lane's own copy of the second broadcast register in the top's channel. The basis "
        "unit gets {other} ps for the same structure, and no reason for the difference is written.",
    ("zsic_lane", "bv_", "out"): CREDIT,
    ("zsic_lane", "cl_", "out"):
        "``cl_valid`` meets the AND of the four lanes into the south-edge output buffer (``u_cleaned``) "
        "and the admission unit's pop ahead of the receive slice's registered ready; ``cl_data`` meets "
        "the buffer's registers. Flat timing of release 1.1's routed top after its second ECO round "
        "measured 763 ps at SS from lane 1's ``cl_valid`` against the 700 ps then given, while the lane "
        "used 190 ps of its own. {value} ps split the period between the two.",
    ("zsic_lane", "cl_", "in"):
        "Driven by the south-edge buffer's registered ready, no longer by the die port. Flat timing of "
        "release 1.1's routed top after its second ECO round measured 336 ps at SS to lane 0; the lane's "
        "path from the pin fans out to its output registers and takes hold cells, so the top gets "
        "{value} ps and the lane the rest.",
    ("zsic_lane", "sv_", "in"):
        "Launched by the solver link's registers in the top. Read, write, bank, coefficient bank and "
        "address are held once per lane, and one write data register drives all four lanes. Flat timing "
        "of release 1.1's routed top after its second ECO round measured 259 ps at SS to lane 0's "
        "``sv_read`` against the 250 ps then given.",
    ("zsic_lane", "sv_", "out"): READ_DATA,
}


class Failure(Exception):
    pass


def read_parameters():
    path = os.path.join(ROOT, "rtl", "zsic_pkg.sv")
    values = {}
    for name, expression in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", open(path).read()):
        values[name] = evaluate(expression, values)
    return values


def evaluate(expression, values):
    text = re.sub(r"[A-Za-z_]\w*", lambda word: str(values[word.group()]) if word.group() in values else "?",
                  expression)
    if not re.fullmatch(r"[\d\s+\-*/()]+", text):
        raise Failure("cannot evaluate %s" % expression)
    return int(eval(text.replace("/", "//")))


def read_ports(level, parameters):
    path = os.path.join(ROOT, "rtl", level + ".sv")
    text = open(path).read()
    header = re.search(r"module\s+%s\b.*?\((.*?)\);" % level, text, re.S)
    if header is None:
        raise Failure("no module header in %s" % path)
    ports = {}
    for line in header.group(1).splitlines():
        line = line.strip().rstrip(",")
        if not line or line.startswith("//"):
            continue
        match = re.fullmatch(r"(input|output)\s+logic\s*(?:\[([^:\]]+):0\])?\s*(\w+)", line)
        if match is None:
            raise Failure("unparsed port in %s: %s" % (path, line))
        width = evaluate(match.group(2), parameters) + 1 if match.group(2) else 0
        ports[match.group(3)] = ("in" if match.group(1) == "input" else "out", width)
    return ports


def words(text):
    # Tcl words, with braces and brackets kept whole
    result = []
    current = ""
    depth = 0
    for character in text:
        if character in "{[":
            depth += 1
        elif character in "}]":
            depth -= 1
        if character.isspace() and depth == 0:
            if current:
                result.append(current)
            current = ""
        else:
            current += character
    if depth != 0:
        raise Failure("unbalanced braces")
    if current:
        result.append(current)
    return result


def read_lines(path):
    lines = []
    pending = ""
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        line = pending + line
        pending = ""
        stripped = line.strip()
        if stripped and not stripped.startswith("#"):
            lines.append((number, stripped))
    return lines


class Constraints:
    def __init__(self, ports):
        self.ports = ports
        self.variables = {}
        self.delays = {}
        self.clocks = {}
        self.uncertainty = {}

    def objects(self, word, where):
        if word.startswith("$"):
            if word[1:] not in self.variables:
                raise Failure("%s: unknown variable %s" % (where, word))
            word = self.variables[word[1:]]
        if word == "[all_outputs]":
            return [name for name, (direction, _) in self.ports.items() if direction == "out"]
        if word == "[all_inputs]":
            return [name for name, (direction, _) in self.ports.items() if direction == "in"]
        match = re.fullmatch(r"\[get_ports\s+(?:\{([^}]*)\}|(\S+))\]", word)
        if match is None:
            return None
        found = []
        for pattern in (match.group(1) or match.group(2)).split():
            base = pattern[:-3] if pattern.endswith("[*]") else pattern
            names = [name for name in self.ports if fnmatch.fnmatchcase(name, base)]
            if not names:
                raise Failure("%s: %s matches no port" % (where, pattern))
            found += names
        return found

    def reference(self, word, where):
        match = re.fullmatch(r"\{\*\}(?:\$(\w+)|(\[at_mean_arrival \w+\]))", word)
        if match is None:
            return None
        text = self.variables.get(match.group(1)) if match.group(1) else match.group(2)
        found = re.fullmatch(r"\[at_mean_arrival (\w+)\]", text or "")
        if found is None:
            raise Failure("%s: %s is not a mean arrival reference" % (where, word))
        return found.group(1)

    def read(self, path):
        for number, line in read_lines(path):
            where = "%s:%d" % (os.path.relpath(path, ROOT), number)
            try:
                items = words(line)
            except Failure as error:
                raise Failure("%s: %s" % (where, error))
            command = items[0]
            if command not in DELAY_COMMANDS and re.search(r"\b(%s)\b" % "|".join(DELAY_COMMANDS), line):
                raise Failure("%s: delay inside another command: %s" % (where, line))
            if command == "set" and len(items) == 3:
                self.variables[items[1]] = items[2]
            elif command == "create_clock":
                match = re.search(r"-name (\w+) -period ([\d.]+)", line)
                if match is None:
                    raise Failure("%s: unparsed clock: %s" % (where, line))
                self.clocks[match.group(1)] = float(match.group(2))
            elif command == "set_clock_uncertainty":
                match = re.fullmatch(r"set_clock_uncertainty -(setup|hold) ([\d.]+) \[get_clocks (\w+)\]", line)
                if match is None:
                    raise Failure("%s: unparsed uncertainty: %s" % (where, line))
                self.uncertainty[(match.group(3), match.group(1))] = float(match.group(2))
            elif command in ("set_input_delay", "set_output_delay"):
                self.port_delay(command, items[1:], where, line)
            elif command in ("set_max_delay", "set_min_delay"):
                self.path_delay(items[1:], where, line)

    def port_delay(self, command, items, where, line):
        side = value = clock = targets = None
        index = 0
        while index < len(items):
            item = items[index]
            index += 1
            if item in ("-max", "-min") and index < len(items) and re.fullmatch(r"-?[\d.]+", items[index]):
                side, value = item[1:], float(items[index])
                index += 1
                continue
            if item == "-add_delay":
                continue
            reference = self.reference(item, where)
            ports = self.objects(item, where) if reference is None else None
            if reference is not None and clock is None:
                clock = reference
            elif ports is not None and targets is None:
                targets = ports
            else:
                raise Failure("%s: unparsed delay: %s" % (where, line))
        if side is None or clock is None or targets is None:
            raise Failure("%s: unparsed delay: %s" % (where, line))
        direction = "in" if command == "set_input_delay" else "out"
        for name in targets:
            if self.ports[name][0] != direction:
                raise Failure("%s: %s is not an %sput" % (where, name, direction))
            self.delays[(name, side)] = (value, clock)

    def path_delay(self, items, where, line):
        # path limits are not budgets, but every line that sets a delay must still read cleanly
        if not items or not re.fullmatch(r"[\d.]+", items[0]):
            raise Failure("%s: unparsed delay: %s" % (where, line))
        index = 1
        while index < len(items):
            if items[index] == "-ignore_clock_latency":
                index += 1
            elif items[index] in ("-from", "-to", "-through") and index + 1 < len(items) and \
                    re.fullmatch(r"\$\w+|\[get_(ports|pins|clocks|cells) [^\]]+\]", items[index + 1]):
                index += 2
            else:
                raise Failure("%s: unparsed delay: %s" % (where, line))


def read_level(level, files, parameters):
    constraints = Constraints(read_ports(level, parameters))
    for name in files:
        path = os.path.join(CONSTRAINTS, level, name)
        if not os.path.exists(path):
            raise Failure("%s does not exist" % path)
        constraints.read(path)
    return constraints


def check_all_delay_lines(level, parameters):
    # every file of the level, so that a delay in flow.sdc cannot hide an unparsed line
    folder = os.path.join(CONSTRAINTS, level)
    for name in sorted(os.listdir(folder)):
        if name.endswith(".sdc"):
            constraints = Constraints(read_ports(level, parameters))
            if name in ("func.sdc", "flow.sdc"):
                constraints.read(os.path.join(folder, "core.sdc"))
            constraints.read(os.path.join(folder, name))


def group_of(name):
    return name.split("_")[0] + "_"


def port_label(name, ports):
    width = ports[name][1]
    return "``%s[%d:0]``" % (name, width - 1) if width else "``%s``" % name


def rows_of(constraints, by_group=True):
    rows = []
    for name, (direction, _) in constraints.ports.items():
        if (name, "max") not in constraints.delays:
            continue
        top, clock = constraints.delays[(name, "max")]
        bottom = constraints.delays.get((name, "min"), (None, None))[0]
        key = (group_of(name) if by_group else None, direction, top, bottom, clock)
        for row in rows:
            if row[0] == key:
                row[1].append(name)
                break
        else:
            rows.append((key, [name]))
    return rows


def number(value):
    return "%g" % value if value is not None else "--"


def table(rows, ports, constraints, derivation):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: %s" % ("28 7 8 8 9 14 26" if derivation else
                                                                        "40 10 12 12 12 14"), ""]
    header = ["Ports", "Dir", "Max (ps)", "Min (ps)", "Inside (ps)", "Reference"]
    if derivation:
        header.append("Derivation")
    lines.append("   * - " + header[0])
    lines += ["     - " + cell for cell in header[1:]]
    for (group, direction, top, bottom, clock), names in rows:
        period = constraints.clocks[clock]
        inside = period - top - constraints.uncertainty.get((clock, "setup"), 0.0)
        cells = [", ".join(port_label(name, ports) for name in names), direction, number(top), number(bottom),
                 number(inside), "``%s`` on ``clk``, mean arrival" % clock]
        if derivation:
            cells.append(derivation(group, direction, top))
        for index, cell in enumerate(cells):
            lines += textwrap.wrap(cell, 100, initial_indent="   * - " if index == 0 else "     - ",
                                   subsequent_indent="       ", break_on_hyphens=False)
    return lines


def main():
    global CONSTRAINTS
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default=os.path.join(ROOT, "doc", "budgets.rst"))
    parser.add_argument("--constraints", default=CONSTRAINTS)
    arguments = parser.parse_args()
    CONSTRAINTS = os.path.abspath(arguments.constraints)

    parameters = read_parameters()
    for level in ("zsic", "zsic_basis", "zsic_lane"):
        check_all_delay_lines(level, parameters)
    die = read_level("zsic", ["core.sdc", "func.sdc"], parameters)
    die_shift = read_level("zsic", ["shift.sdc"], parameters)
    func = {level: read_level(level, ["core.sdc", "func.sdc"], parameters) for level, _ in PARTITIONS}
    shift = {level: read_level(level, ["shift.sdc"], parameters) for level, _ in PARTITIONS}

    def budget(constraints, name):
        if (name, "max") not in constraints.delays:
            raise Failure("no budget for %s" % name)
        return constraints.delays[(name, "max")][0]

    out = [
        ".. Generated by scripts/budget_table.py from the constraints of the partitions and the top.",
        ".. Edit the constraints or the script and run it again, not this file.",
        "",
        "Zealandia-SIC partition budgets",
        "===============================",
        "",
        "Each partition port carries an input or output delay in its own constraints. The delay is the "
        "time used outside the partition, counted from the mean arrival of the partition's clock at its "
        "own registers. The constraints write it with ``at_mean_arrival``, which gives the clock and a "
        "reference pin at the register whose arrival lies nearest that mean at every corner. Before the "
        "clock tree is built the clock is ideal and the delay stands on the ideal edge. The top's tree "
        "balances its own registers and the partitions' registers to the same mean arrival, so a budget "
        "and the top's path to the pin share one reference, and flat timing across both levels checks the "
        "two against each other.",
        "",
        "The inside column is what is left to the partition's own path, the period less the budget and "
        "the setup uncertainty of the clock. Every port but ``clk`` carries a budget in mode ``func``, and "
        "every port but ``clk`` and ``scan_en`` in mode ``shift``.",
        "",
        "The minimums, in both modes, come from the top's tree, which holds each sink group within 40 ps "
        "of its target arrival (Zealandia-SIC specification, Clocking). A top register that captures a "
        "partition's output may be clocked up to 40 ps after the partition's mean arrival and hold 10 ps "
        "more, so every output has -50 ps: the partition keeps it until 50 ps after its mean. A top "
        "register that launches an input may be clocked up to 40 ps before the mean, and at least 15 ps "
        "of clock to output follow at FF, so every input has -25 ps. Until release 1.1's second ECO round "
        "every minimum was 0 ps, which gave the top none of that window: flat timing then measured the "
        "top's paths up to 37.7 ps short of it at SS (``bt_data`` into ``u_bt_slice``, an output) and "
        "14.6 ps at FF (``y_data`` into lane 2, an input) while every flat hold check passed. A first "
        "build with -50 ps on the inputs too put four hold cells on the lanes' ``cl_ready`` and missed "
        "setup there by 62.8 ps at global route.",
        "",
    ]

    for level, title in PARTITIONS:
        constraints = func[level]
        unbudgeted = [name for name in constraints.ports if name != "clk" and (name, "max") not in constraints.delays]
        unbudgeted += [name for name in shift[level].ports if name != "clk" and name != "scan_en"
                       and (name, "max") not in shift[level].delays]
        if unbudgeted:
            raise Failure("%s: no budget for %s" % (level, ", ".join(sorted(set(unbudgeted)))))
        other_level = "zsic_lane" if level == "zsic_basis" else "zsic_basis"

        def derivation(group, direction, top, level=level, other_level=other_level):
            key = (level, group, direction)
            if key not in DERIVATIONS:
                raise Failure("no derivation written for %s %s %sputs" % (level, group, direction))
            fields = {"value": number(top)}
            if (group, direction) in DIE_PORTS:
                port, _ = DIE_PORTS[(group, direction)]
                fields["die"] = number(budget(die, port))
                fields["extra"] = number(top - budget(die, port))
            if group == "bv_":
                fields["other"] = number(budget(func[other_level], "bv_valid"))
            return DERIVATIONS[key].format(**fields)

        heading = "%s (``%s``)" % (title, level)
        out += [heading, "-" * len(heading), ""]
        clock = func[level].delays[("tx_valid" if level == "zsic_basis" else "y_valid", "max")][1]
        out += ["Mode ``func``", "~~~~~~~~~~~~~", ""]
        out += ["The constraints are ``core.sdc`` and ``func.sdc``, with ``%s`` of %g ps on ``clk``, %g ps of "
                "setup uncertainty and ``scan_en`` held at 0." % (
                    clock, constraints.clocks[clock], constraints.uncertainty[(clock, "setup")]), ""]
        out += table(rows_of(constraints), constraints.ports, constraints, derivation)
        out += [""]

        scan = shift[level]
        shift_clock = next(iter(scan.clocks))
        out += ["Mode ``shift``", "~~~~~~~~~~~~~~", ""]
        scan_die = budget(die_shift, "scan_in")
        out += ["The constraints are ``shift.sdc``, with ``%s`` of %g ps on ``clk`` and ``scan_en`` held at 1. "
                "The die's scan ports are budgeted at %g ps, and ``scan_in`` and ``scan_out`` are wired straight between the "
                "die's east edge and the partition's pins, so the partition's scan ports get 1000 ps more for "
                "that wire and its buffers (465 ps at SS in flat timing of release 1.1's routed top after its "
                "second ECO round, when they had the die's 4000 ps)."
                % (shift_clock, scan.clocks[shift_clock], scan_die), ""]
        out += table(rows_of(scan, by_group=False), scan.ports, scan, None)
        out += [""]

    # prose paragraphs wrapped like the other documents, tables as built
    wrapped = []
    for line in out:
        if len(line) > 100 and not line.startswith((" ", "..")):
            wrapped += textwrap.wrap(line, 100, break_on_hyphens=False)
        else:
            wrapped.append(line)
    text = "\n".join(wrapped).rstrip("\n") + "\n"
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print("budget_table: wrote %s" % os.path.relpath(arguments.output, ROOT))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Failure, OSError, KeyError) as error:
        print("budget_table: FAIL %s" % error)
        sys.exit(1)
