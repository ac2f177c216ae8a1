#!/usr/bin/env python3
"""chain_table.py ORDER.json : the chain table of the production test
description (doc/test.rst, section 2.2), from the chain order file that
`make handoff-views` writes (lce_scan_order.json). Chains with the same
length, lockup count and output polarity share a row. Stops with an error
on a file without 16 chains or with a chain whose length does not match
its elements."""
import json
import sys


def main():
    with open(sys.argv[1]) as f:
        d = json.load(f)
    order = d["order"]
    if d.get("chains") != 16 or len(order) != 16:
        sys.exit("chain_table: %d chains, expected 16" % len(order))
    groups = {}
    flops = latches = 0
    for c in order:
        n_flop = sum(1 for e in c["elements"] if e["kind"] == "flop")
        n_lock = sum(1 for e in c["elements"] if e["kind"] == "lockup")
        if n_flop != c["length"] or n_lock != len(c["lockups"]):
            sys.exit("chain_table: chain %d lists %d flops and %d lockups in its elements, "
                     "%d and %d in its header" % (c["chain"], n_flop, n_lock, c["length"], len(c["lockups"])))
        flops += n_flop
        latches += n_lock
        key = (c["length"], n_lock, c["inverted"])
        groups.setdefault(key, []).append(c["chain"])
    rows = []
    for (length, n_lock, inv), chains in sorted(groups.items(), key=lambda kv: (kv[0][2], kv[0][1] > 0, kv[1][0])):
        rows.append((", ".join(str(c) for c in sorted(chains)), "{:,}".format(length),
                     "%d each" % n_lock if n_lock and len(chains) > 1 else (str(n_lock) if n_lock else "none"),
                     "inverted" if inv else "as shifted in"))
    w = [max(len(r[i]) for r in rows + [("chains", "flops", "lockup latches", "bit at ``scan_out``")])
         for i in range(4)]
    line = "  ".join("=" * x for x in w)
    print(line)
    print("  ".join(h.ljust(x) for h, x in zip(("chains", "flops", "lockup latches", "bit at ``scan_out``"), w)).rstrip())
    print(line)
    for r in rows:
        print("  ".join(v.ljust(x) for v, x in zip(r, w)).rstrip())
    print(line)
    print()
    print("%s flops and %d lockup latches in 16 chains, %d to %d flops a chain" %
          ("{:,}".format(flops), latches, d["shortest"], d["longest"]))


if __name__ == "__main__":
    main()
