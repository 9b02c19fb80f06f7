#!/usr/bin/env python3
"""Hold slack of the registers behind the ring and local stream inputs, the flow's reading against sign-off's."""
import argparse
import re
import sys

INPUT_PORT = re.compile(r"^(ring_[ab]_rx_data|loc_in_\w+|loc_out_ready)(\[\d+\])?$")


def signoff_slacks(path):
    slacks = {}
    try:
        with open(path) as handle:
            for line in handle:
                fields = line.rstrip("\n").split("\t")
                if fields[:3] == ["slack", "min", "hold"] and len(fields) >= 7:
                    endpoint, startpoint = fields[5], fields[6]
                    if INPUT_PORT.match(startpoint) and endpoint.endswith("/D"):
                        slack = float(fields[4])
                        slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    except (OSError, ValueError) as error:
        sys.exit(f"ring_input_offset: cannot read {path}: {error}")
    if not slacks:
        sys.exit(f"ring_input_offset: {path} holds no hold slack from a ring or local input")
    return slacks


def flow_slacks(path):
    slacks = {}
    errors = []
    reference = []
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("RING SLACK "):
                    words = line.split()
                    slacks[words[2]] = float(words[3])
                elif line.startswith("RING ERROR"):
                    errors.append(line.strip())
                elif line.startswith("RING REFERENCE "):
                    reference.append(line.split(None, 2)[2].strip())
    except (OSError, ValueError) as error:
        sys.exit(f"ring_input_offset: cannot read {path}: {error}")
    if errors:
        sys.exit("ring_input_offset: the flow's timing stopped: " + "; ".join(errors))
    return slacks, reference


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="sign-off's fast-corner timing table (sta.tsv) of one mode")
    parser.add_argument("--pins", help="write the endpoints here and stop")
    parser.add_argument("--flow", help="the log of scripts/ring_input_hold.tcl on those endpoints")
    parser.add_argument("--limit", type=float, default=0.005, help="largest offset in ns")
    args = parser.parse_args()

    signoff = signoff_slacks(args.signoff)
    if args.pins:
        with open(args.pins, "w") as handle:
            handle.write("".join(f"{pin}\n" for pin in sorted(signoff)))
        return 0
    if not args.flow:
        parser.error("--flow or --pins")
    flow, reference = flow_slacks(args.flow)
    missing = sorted(set(signoff) - set(flow))
    if missing:
        print(f"ring_input_offset: FAIL, {len(missing)} endpoints have no slack in the flow's log, such as {missing[0]}")
        return 1

    print(f"flow's input delay reference: {', '.join(reference) or 'none recorded'}")
    failed = 0
    for name, pattern in (("ring input registers", r"^u_rx_[ab]\.rx_port"), ("local stream registers", r"^(?!u_rx_[ab]\.rx_port)")):
        pins = [pin for pin in signoff if re.match(pattern, pin)]
        if not pins:
            continue
        offsets = [flow[pin] - signoff[pin] for pin in pins]
        worst_signoff = min(pins, key=lambda pin: signoff[pin])
        worst_flow = min(pins, key=lambda pin: flow[pin])
        # the ring inputs are judged; the local stream registers are timed through other logic and only reported
        verdict = "within" if max(abs(offset) for offset in offsets) <= args.limit else "OVER"
        if name.startswith("ring") and verdict == "OVER":
            failed += 1
        if not name.startswith("ring"):
            verdict = "reported against"
        print(f"{name}: {len(pins)}, flow less sign-off {min(offsets):+.4f} to {max(offsets):+.4f} ns, {verdict} "
              f"{args.limit:.3f} ns; worst at sign-off {signoff[worst_signoff]:+.4f} ns ({worst_signoff}), "
              f"in the flow {flow[worst_flow]:+.4f} ns ({worst_flow})")
    print("ring_input_offset: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
