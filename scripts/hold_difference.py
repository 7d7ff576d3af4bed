#!/usr/bin/env python3
import argparse
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"hold_difference: FAIL unreadable line {number} of {path}")
            pin, slack = fields[0], float(fields[1])
            slacks[pin] = min(slack, slacks.get(pin, slack))
    if not slacks:
        sys.exit(f"hold_difference: FAIL no endpoint in {path}")
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", required=True, help="endpoint slacks of the flow stage")
    parser.add_argument("--reference", required=True, help="endpoint slacks of the later or reference view")
    parser.add_argument("--below", type=float, default=0.3, help="flow slack under which an endpoint counts")
    parser.add_argument("--label", default="stage")
    arguments = parser.parse_args()

    flow = read_slacks(arguments.flow)
    reference = read_slacks(arguments.reference)
    shared = [pin for pin in flow if pin in reference and flow[pin] < arguments.below]
    if len(shared) < 100:
        sys.exit(f"hold_difference: FAIL only {len(shared)} endpoints under {arguments.below} ns in both views")

    # Positive where the reference view reads less hold slack than the flow stage
    losses = [flow[pin] - reference[pin] for pin in shared]
    worst = max(shared, key=lambda pin: flow[pin] - reference[pin])
    print(f"hold_difference: {arguments.label}: {len(shared)} endpoints under {arguments.below} ns in the flow's view")
    print(f"hold_difference: {arguments.label}: loss mean {sum(losses) / len(losses):+.3f} ns, "
          f"95% {percentile(losses, 0.95):+.3f}, 99% {percentile(losses, 0.99):+.3f}, "
          f"largest {max(losses):+.3f} ns at {worst} ({flow[worst]:+.3f} against {reference[worst]:+.3f})")
    print(f"hold_difference: {arguments.label}: worst flow {min(flow.values()):+.3f} ns, "
          f"worst reference {min(reference.values()):+.3f} ns")


if __name__ == "__main__":
    main()
