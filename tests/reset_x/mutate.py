#!/usr/bin/env python3
"""Write a copy of a gate-level netlist with one reset fault in it."""

import re
import sys

# fault: path pattern of the flop, pin, new connection
# "Q" ties D back to the flop's own Q, so that it keeps its power-up value, and "reset" connects the core
# reset of the block, which gives a port register an asynchronous reset
FAULTS = {
    "core_sync": (r"core_reset_sync.*[/\\]synced\$", "RESET_B", "1'b1"),
    "core_stuck": (r"core_reset_sync.*[/\\]meta\$", "D", "1'b0"),
    "ring_sync": (r"ring_reset_sync.*[/\\]synced\$", "RESET_B", "1'b1"),
    "ready_async": (r"(pixel_in|tdp_pixel_in).*[/\\]pixel_in_ready\$", "RESET_B", "reset"),
    "result_valid": (r"(result_stage|tdp_output).*[/\\]result_valid\$", "D", "Q"),
    "result_stage": (r"(result_stage|tdp_output).*[/\\]stage_valid\[4\]\$", "RESET_B", "1'b1"),
}

MODULE = re.compile(r"(?:^|\n)\s*module\s+(\\\S+|\w+)")
INSTANCE = re.compile(r"^\s*(sg13g2_\w*df\w*)\s+(\\\S+|\w+)\s*\(", re.S)
ATTRIBUTE = re.compile(r"\(\*.*?\*\)", re.S)


def pin(statement, name):
    match = re.search(r"\.%s\s*\(\s*(.*?)\s*\)\s*[,)]" % name, statement, re.S)
    return match


def main():
    if len(sys.argv) != 4 or sys.argv[2] not in FAULTS:
        sys.exit("usage: mutate.py NETLIST {%s} OUTPUT" % ",".join(FAULTS))
    source, fault, target = sys.argv[1:]
    pattern, pin_name, connection = FAULTS[fault]

    with open(source) as netlist:
        statements = netlist.read().split(";")

    module = ""
    hits = []
    for index, statement in enumerate(statements):
        body = ATTRIBUTE.sub("", statement)
        match = MODULE.search(body)
        if match:
            module = match.group(1)
            continue
        match = INSTANCE.match(body)
        if not match or not re.search(pattern, module + "/" + match.group(2)):
            continue
        old = pin(statement, pin_name)
        if not old:
            sys.exit("%s has no pin %s" % (match.group(2), pin_name))
        new = connection
        if connection == "Q":
            new = pin(statement, "Q").group(1)
        if connection == "reset":
            new = "core_rst_n" if module == "neuquen_tdp" else "rst_n"
        statements[index] = statement[:old.start(1)] + new + " " + statement[old.end(1):]
        hits.append("%s %s: .%s(%s) -> .%s(%s)" % (module, match.group(2), pin_name, old.group(1), pin_name, new))

    # exactly one flop, or the fault is not the one intended
    if len(hits) != 1:
        sys.exit("fault %s matched %d flops" % (fault, len(hits)))
    with open(target, "w") as netlist:
        netlist.write(";".join(statements))
    print(hits[0])


if __name__ == "__main__":
    main()
