#!/usr/bin/env python3
import argparse
import os
import re
import sys


def escaped(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description="Copies a DEF with one instance pin taken off its net and put on "
                                     "another net, whose wires and parasitics stay as they were.")
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--pin", required=True, help="'INSTANCE PIN', the instance as the netlist names it")
    parser.add_argument("--onto", required=True, help="name of the net that takes the pin")
    args = parser.parse_args()

    instance, separator, pin = args.pin.strip().rpartition(" ")
    if not separator:
        parser.error("--pin takes 'INSTANCE PIN'")
    connection = re.compile(r"\s*\(\s*" + re.escape(escaped(instance)) + r"\s+" + re.escape(pin) + r"\s*\)")
    net_start = re.compile(r"^(\s*- )(\S+)(.*)$")

    with open(args.source) as stream:
        lines = stream.readlines()

    # A net's connections stand before its first '+' or ';'
    taken, given, in_nets, in_connections = [], [], False, False
    for number, line in enumerate(lines):
        if line.startswith("NETS "):
            in_nets = True
            continue
        if line.startswith("END NETS"):
            break
        if not in_nets:
            continue
        start = net_start.match(line)
        if start:
            in_connections = True
            if start.group(2) == args.onto:
                given.append(number)
        if in_connections:
            head = re.split(r"[+;]", line, maxsplit=1)[0]
            if connection.search(head):
                taken.append(number)
                lines[number] = connection.sub("", head, count=1) + line[len(head):]
            if "+" in line or ";" in line:
                in_connections = False

    if len(taken) != 1 or len(given) != 1:
        print(f"found {instance} {pin} on {len(taken)} nets and net {args.onto} {len(given)} times, not once each")
        return 1
    start = net_start.match(lines[given[0]])
    lines[given[0]] = f"{start.group(1)}{start.group(2)} ( {escaped(instance)} {pin} ){start.group(3)}\n"

    os.makedirs(os.path.dirname(args.output) or ".", exist_ok=True)
    with open(args.output, "w") as stream:
        stream.writelines(lines)
    print(f"{instance} {pin} moved from line {taken[0] + 1} onto net {args.onto} at line {given[0] + 1}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
