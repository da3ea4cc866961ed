import argparse
import hashlib
import pathlib
import re
import sys

HELPER_SOURCE = re.compile(r"^\s*source\s+\S*/signoff/sdc\.tcl\s*$")
REFERENCE_SET = re.compile(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$")
HELPER_WORDS = re.compile(r"at_mean_arrival|mean_clock_arrival|clock_arrival::|/opt/signoff")
DELAY_COMMANDS = ("set_input_delay", "set_output_delay")
FLAGS = ("-max", "-min", "-rise", "-fall", "-add_delay")
CLOCK_LINE = re.compile(
    r"^clock (\S+) registers (\d+) unreached (\d+) mean (-?\d+\.\d+) reference (\S+) early (-?\d+\.\d+) late (-?\d+\.\d+)$")
FIELD_LINE = re.compile(r"^(corner|layout|parasitics|constraints) (\S+)$")
LIBRARIES = {"slow": "SS", "typical": "TT", "fast": "FF"}


class GenerateError(Exception):
    pass


def tcl_words(line):
    """Split one Tcl command into its words, keeping braces, brackets and quotes as written."""
    words = []
    index = 0
    while index < len(line):
        if line[index].isspace():
            index += 1
            continue
        if line[index] == "#" and not words:
            break
        start = index
        braces = brackets = 0
        quoted = False
        while index < len(line):
            char = line[index]
            if char == "\\":
                index += 2
                continue
            if char == '"' and not braces:
                quoted = not quoted
            elif char == "{" and not quoted:
                braces += 1
            elif char == "}" and not quoted:
                braces -= 1
            elif char == "[" and not braces:
                brackets += 1
            elif char == "]" and not braces:
                brackets -= 1
            elif char.isspace() and not (braces or brackets or quoted):
                break
            index += 1
        if braces or brackets or quoted:
            raise GenerateError(f"unbalanced word in: {line.strip()}")
        words.append(line[start:index])
    return words


def read_arrivals(path, corner):
    """The clock measurement's report: its fields and, for each clock, the reference arrivals."""
    if not path.is_file():
        raise GenerateError(f"{path}: no clock report")
    fields = {}
    clocks = {}
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line == "end":
            ended = True
            continue
        match = CLOCK_LINE.match(line)
        if match:
            name, registers, unreached, mean, reference, early, late = match.groups()
            if int(registers) == 0:
                raise GenerateError(f"{path}:{number}: clock {name} reaches no register")
            clocks[name] = {"registers": int(registers), "unreached": int(unreached), "mean": float(mean),
                            "reference": reference,
                            "early": float(early), "late": float(late)}
            continue
        match = FIELD_LINE.match(line)
        if match:
            fields[match.group(1)] = match.group(2)
            continue
        raise GenerateError(f"{path}:{number}: unparsed line: {line}")
    if not ended:
        raise GenerateError(f"{path}: the report has no end line, so the measurement did not finish")
    missing = [field for field in ("corner", "layout", "parasitics", "constraints") if field not in fields]
    if missing:
        raise GenerateError(f"{path}: no {', '.join(missing)} line")
    if not clocks:
        raise GenerateError(f"{path}: no clock measured")
    if fields["corner"] != corner:
        raise GenerateError(f"{path}: measured at the {fields['corner']} corner, not the {corner} corner")
    return fields, clocks


def digest(path):
    path = pathlib.Path(path)
    if not path.is_file():
        raise GenerateError(f"{path}: named by the clock report but not there")
    hasher = hashlib.sha1()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:12]


def offset(value, sign, variable):
    """The delay VALUE moved by a reference arrival, as Tcl text."""
    if re.fullmatch(r"0+(\.0*)?", value):
        return f"${variable}" if sign == "+" else f"[expr {{-${variable}}}]"
    if value.startswith("[expr {") and value.endswith("}]"):
        value = f"({value[7:-2]})"
    return f"[expr {{{value} {sign} ${variable}}}]"


def rewrite_delay(words, references, line):
    """set_input_delay or set_output_delay against a reference register, as delays from the clock's port."""
    command = words[0]
    spread = [word for word in words[1:] if word.startswith("{*}$")]
    name = spread[0][4:]
    if len(spread) != 1 or name not in references:
        raise GenerateError(f"no clock reference for: {line.strip()}")
    rest = [word for word in words[1:] if word != spread[0]]
    flags = [word for word in rest if word.startswith("-") and not re.fullmatch(r"-?\d+(\.\d*)?", word)]
    unknown = [flag for flag in flags if flag not in FLAGS]
    if unknown:
        raise GenerateError(f"option {' '.join(unknown)} is not handled in: {line.strip()}")
    operands = [word for word in rest if word not in flags]
    if len(operands) != 2:
        raise GenerateError(f"expected a delay and objects in: {line.strip()}")
    value, objects = operands
    kept = [flag for flag in flags if flag not in ("-max", "-min")]
    sides = [flag for flag in ("-max", "-min") if flag in flags] or ["-max", "-min"]
    clock = references[name]
    lines = []
    for side in sides:
        # An input launches at the reference register's arrival, and an output is captured there, so
        # the arrival adds to an input delay and comes off an output delay. The timer takes the late
        # arrival for setup and the early one for hold, without pessimism removal.
        variable = f"{name}_{'late' if side == '-max' else 'early'}"
        sign = "+" if command == "set_input_delay" else "-"
        lines.append(" ".join([command, "-clock", clock, side, *kept, offset(value, sign, variable), objects]))
    return lines


def generate(source, arrivals, script):
    text = source.read_text()
    lines = text.splitlines()
    if arrivals is None:
        fields, measured = None, None
    else:
        fields, measured = arrivals
        if pathlib.Path(fields["constraints"]).name != source.name:
            raise GenerateError(f"the clock report measured {fields['constraints']}, not {source}")
    references = {}
    body = []
    sourced = False
    for number, line in enumerate(lines, 1):
        if line.rstrip().endswith("\\"):
            raise GenerateError(f"{source}:{number}: a continued line is not handled")
        if HELPER_SOURCE.match(line):
            sourced = True
            continue
        match = REFERENCE_SET.match(line)
        if match:
            name, clock = match.groups()
            references[name] = clock
            if measured is None:
                body += [f"set {name}_early 0.0", f"set {name}_late 0.0"]
            else:
                if clock not in measured:
                    raise GenerateError(f"{source}: clock {clock} was not measured")
                found = measured[clock]
                body += [f"# {clock} at {found['reference']}",
                         f"set {name}_early {found['early']:.3f}",
                         f"set {name}_late {found['late']:.3f}"]
            continue
        words = tcl_words(line)
        if words and words[0] in DELAY_COMMANDS and any(word.startswith("{*}$") for word in words):
            body += rewrite_delay(words, references, line)
            continue
        body.append(line)
    if not sourced or not references:
        raise GenerateError(f"{source}: no helper source or no at_mean_arrival reference to replace")
    while body and not body[0].strip():
        body.pop(0)
    leftover = [line for line in body if HELPER_WORDS.search(line)]
    if leftover:
        raise GenerateError(f"{source}: the helper is still named in: {leftover[0].strip()}")

    if measured is None:
        head = [f"# Generated by {script} from {source}, with every clock reference at 0 ps. It serves",
                "# the clock measurement alone and is never handed off."]
    else:
        clocks = sorted(set(references.values()))
        layout = fields["layout"]
        corner = fields["corner"]
        head = [f"# Generated by {script} from {source}. Do not edit.",
                "#",
                f"# Corner: {corner} ({LIBRARIES[corner]} libraries and {corner} parasitics)",
                "# The clock arrivals below hold at this corner alone, and every other corner has a file",
                "# of its own.",
                "#",
                "# Port delays count from the clock's port. The source constraints counted them from the",
                "# register nearest the mean clock arrival, and that register's arrivals are added here as",
                f"# numbers. They were measured at the {corner} corner on the final layout {layout}",
                f"# (sha1 {digest(layout)}) with {fields['parasitics']} (sha1 {digest(fields['parasitics'])}),",
                "# clocks propagated. On another layout they must be measured again.",
                "#"]
        for clock in clocks:
            found = measured[clock]
            head.append(f"# {clock}: mean of {found['registers']} registers {found['mean']:.3f} ps, "
                        f"reference early {found['early']:.3f} ps, late {found['late']:.3f} ps")
            if found["unreached"]:
                head.append(f"# ({found['unreached']} registers behind held clock gates have no arrival and are left out)")
    return "\n".join(head + [""] + body) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write a hand-off SDC with the clock references as numbers.")
    parser.add_argument("sdc", type=pathlib.Path, help="source constraints, which use at_mean_arrival")
    parser.add_argument("--arrivals", type=pathlib.Path, help="the clock measurement's report")
    parser.add_argument("--corner", choices=sorted(LIBRARIES), help="the corner that the clock report must be for")
    parser.add_argument("--ideal", action="store_true", help="every reference at 0 ps, for the measurement")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    if args.ideal == (args.arrivals is not None):
        parser.error("give exactly one of --arrivals and --ideal")
    if (args.arrivals is None) != (args.corner is None):
        parser.error("--arrivals and --corner go together")
    try:
        if not args.sdc.is_file():
            raise GenerateError(f"{args.sdc}: no such constraints")
        arrivals = None if args.ideal else read_arrivals(args.arrivals, args.corner)
        text = generate(args.sdc, arrivals, "scripts/handoff_sdc.py")
    except GenerateError as error:
        print(f"handoff_sdc: {error}", file=sys.stderr)
        return 1
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
