#!/usr/bin/env python3
"""Copy of a clone-stage DEF with one scan link broken the way trial layout run 20 broke chain 2.

Usage: break_def_chain.py DEF CHAINS OUT_DEF

The first register of CHAINS that has clones keeps them in the chain record, but the scan input of the
flop listed behind its last clone moves to the register's own output, as when a link counted as a load
went to the wrong copy. check_floorplan.py must then report that chain broken at that flop.
"""
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    def_path, chains_path, out_path = sys.argv[1:]
    flops = [line for line in open(chains_path).read().splitlines() if line and not line.startswith(("#", "chain "))]
    register = after = None
    for index, name in enumerate(flops):
        if name.endswith("_clone1"):
            register = name[: -len("_clone1")]
            last = index
            while last + 1 < len(flops) and flops[last + 1].startswith(register + "_clone"):
                last += 1
            if last + 1 < len(flops):
                after = flops[last + 1]
                break
    if after is None:
        sys.exit("break_def_chain.py: no register with clones and a flop behind them in " + chains_path)

    scan_pin = f"( {after} SI )"
    own_pin = f"( {register} QN )"
    text = open(def_path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    nets = text[start:end]
    moved, added = nets.count(scan_pin), nets.count(own_pin)
    if moved != 1 or added != 1:
        sys.exit(f"break_def_chain.py: found {scan_pin} {moved} times and {own_pin} {added} times; once each expected")
    nets = nets.replace(" " + scan_pin, "", 1).replace(own_pin, own_pin + " " + scan_pin, 1)
    open(out_path, "w").write(text[:start] + nets + text[end:])
    print(f"{after.replace(chr(92), '')} SI moved from the last clone to {register.replace(chr(92), '')} QN")


if __name__ == "__main__":
    main()
