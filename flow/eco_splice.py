#!/usr/bin/env python3
"""Puts the routes of the changed nets from the scratch session into the patched DEF.

Every other part of the patched DEF must equal release 3.1's final DEF: the same header, cells, pins and
supply wiring, and the same entry, wires included, for each net that the change does not touch.
"""
import argparse
import re
import sys

ENTRY = re.compile(r"^    - (\S+)")


def sections(path):
    """The DEF as text before NETS, the NETS entries by name in order, and the text after END NETS."""
    head, entries, order, tail = [], {}, [], []
    part = head
    current = None
    with open(path) as stream:
        for line in stream:
            if part is head and line.startswith("NETS "):
                head.append(line)
                part = entries
                continue
            if part is entries:
                if line.startswith("END NETS"):
                    part = tail
                    tail.append(line)
                    continue
                match = ENTRY.match(line)
                if match:
                    current = match.group(1)
                    if current in entries:
                        sys.exit(f"{path}: net {current} is written twice")
                    entries[current] = [line]
                    order.append(current)
                elif current is None:
                    sys.exit(f"{path}: unread line in NETS: {line.rstrip()}")
                else:
                    entries[current].append(line)
                continue
            part.append(line)
    if part is not tail:
        sys.exit(f"{path}: no END NETS")
    return head, entries, order, tail


def pins(entry):
    """The connections of a net entry, ahead of its wiring."""
    text = "".join(entry)
    text = re.split(r"\+ (ROUTED|FIXED|COVER|NOSHIELD|USE)", text, maxsplit=1)[0]
    return sorted(re.findall(r"\( (\S+ \S+) \)", text))


def wired(entry):
    return any(re.search(r"\+ (ROUTED|FIXED|COVER)", line) for line in entry)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release")
    parser.add_argument("patched")
    parser.add_argument("scratch")
    parser.add_argument("nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    changed = {line.strip().replace("[", "\\[").replace("]", "\\]").replace("\\\\", "\\")
               for line in open(args.nets) if line.strip()}
    release_head, release_nets, _, release_tail = sections(args.release)
    patched_head, patched_nets, patched_order, patched_tail = sections(args.patched)
    _, scratch_nets, _, _ = sections(args.scratch)

    # Only the NETS count may differ ahead of the nets, and nothing after them.
    def without_count(lines):
        return [line for line in lines if not line.startswith("NETS ")]
    if without_count(release_head) != without_count(patched_head):
        sys.exit("the patched DEF differs from release 3.1's ahead of its nets")
    if release_tail != patched_tail:
        sys.exit("the patched DEF differs from release 3.1's after its nets")

    missing = changed - set(patched_nets)
    if missing:
        sys.exit(f"changed nets missing from the patched DEF: {' '.join(sorted(missing))}")
    for name, entry in release_nets.items():
        if name in changed:
            continue
        if patched_nets.get(name) != entry:
            sys.exit(f"net {name} is not changed by the list, yet differs from release 3.1's")
    added = [name for name in patched_nets if name not in release_nets]
    if set(added) - changed:
        sys.exit(f"new nets outside the list: {' '.join(sorted(set(added) - changed))}")

    with open(args.out, "w") as out:
        out.writelines(patched_head)
        for name in patched_order:
            entry = patched_nets[name]
            if name in changed:
                routed = scratch_nets.get(name)
                if routed is None or not wired(routed):
                    sys.exit(f"net {name} has no route in the scratch DEF")
                if pins(routed) != pins(entry):
                    sys.exit(f"net {name} joins other pins in the scratch DEF")
                entry = routed
            out.writelines(entry)
        out.writelines(patched_tail)
    print(f"eco splice: {len(changed)} nets routed anew, {len(patched_nets) - len(changed)} as in release 3.1")


if __name__ == "__main__":
    main()
