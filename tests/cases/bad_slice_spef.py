#!/usr/bin/env python3
# ============================================================================
# bad_slice_spef.py : a slice SPEF with one boundary net left out
# ============================================================================
"""Bad input for scripts/flat_timing.tcl, whose parasitic item must fail on it.

Copies the slice's SPEF for one corner and drops the *D_NET section of one
net (default result_data[0], an output of the slice that reaches the top's
result FIFO), so that in every slice of the flat design that net's driver is
loaded and has no parasitics. Run from the repository:

    python3 tests/cases/bad_slice_spef.py SRC.spef OUT.spef [NET]

then, with OUT named by FLAT_SLICE_SPEF (CORNER in the name stands for the
corner), for example:

    FLAT_SLICE_SPEF=/tmp/bad_slice_CORNER.spef FLAT_MODES=func FLAT_CORNERS=SS \\
      FLAT_WORK=/tmp/flat_bad sta -no_init -no_splash -exit scripts/flat_timing.tcl

The script exits 1 when the net or its section is not found.
"""

import sys


def main() -> int:
    if len(sys.argv) not in (3, 4):
        print(__doc__)
        return 2
    source, target = sys.argv[1], sys.argv[2]
    net = sys.argv[3] if len(sys.argv) == 4 else "result_data[0]"

    with open(source) as handle:
        lines = handle.readlines()

    # the net's name-map index, if the SPEF maps names
    key = net
    for line in lines:
        fields = line.split()
        if len(fields) == 2 and fields[0].startswith("*") and fields[1] == net:
            key = fields[0]
            break
        if line.startswith("*D_NET"):
            break

    out = []
    dropping = False
    dropped = 0
    for line in lines:
        fields = line.split()
        if not dropping and len(fields) >= 2 and fields[0] == "*D_NET" and fields[1] == key:
            dropping = True
            dropped += 1
            continue
        if dropping:
            if line.startswith("*END"):
                dropping = False
            continue
        out.append(line)

    if dropped != 1 or dropping:
        print(f"FAIL net {net} ({key}): {dropped} D_NET sections found, section closed: {not dropping}")
        return 1
    with open(target, "w") as handle:
        handle.writelines(out)
    print(f"wrote {target}: {source} without the D_NET section of {net} ({key})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
