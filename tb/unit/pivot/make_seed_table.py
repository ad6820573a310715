#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_seed_table.py     Writes the reciprocal square root seed table
# -----------------------------------------------------------------------------

"""Writes rtl/pivot_seed.sv: for i = 16 ... 63 the seed
Y0 = round(2^14 / sqrt((i + 0.5) / 64)), rounded half up, its square
S = floor(Y0^2 / 2^14), and S * i modulo 2^16."""

import argparse
import math
import os

FIRST = 16
LAST = 63


def seed(i):
    """Largest Y with (2Y - 1)^2 (2i + 1) <= 2^37, which is Y0 rounded half up."""
    odd = 2 * i + 1
    y = math.isqrt((1 << 37) // odd) // 2 + 1
    while (2 * y - 1) ** 2 * odd > (1 << 37):
        y -= 1
    while (2 * y + 1) ** 2 * odd <= (1 << 37):
        y += 1
    return y


HEADER = """\
// -----------------------------------------------------------------------------
// pivot_seed.sv           Seed table of the reciprocal square root
// -----------------------------------------------------------------------------

// Written by tb/unit/pivot/make_seed_table.py; change the script, not this file.
// For i = 16 ... 63: seed Y0 = round(2^14 / sqrt((i + 0.5) / 64)) half up,
// square S = floor(Y0^2 / 2^14), and S * i modulo 2^16.

module pivot_seed (
  input  logic [5:0]  index,
  output logic [14:0] seed,
  output logic [15:0] square,
  output logic [15:0] square_index
);

  always_comb begin
    case (index)
"""

FOOTER = """\
      default: {seed, square, square_index} = '0;
    endcase
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    root = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..")
    parser.add_argument("--out", default=os.path.normpath(os.path.join(root, "rtl", "pivot_seed.sv")))
    args = parser.parse_args()

    lines = [HEADER]
    for i in range(FIRST, LAST + 1):
        y0 = seed(i)
        assert abs(y0 - (2 ** 14 / math.sqrt((i + 0.5) / 64) + 0.5)) < 1
        square = (y0 * y0) >> 14
        assert y0 < 1 << 15 and square < 1 << 16
        lines.append(f"      6'd{i:<2}: {{seed, square, square_index}} = "
                     f"{{15'd{y0:<5}, 16'd{square:<5}, 16'd{(square * i) & 0xFFFF:<5}}};\n")
    lines.append(FOOTER)
    with open(args.out, "w") as out:
        out.write("".join(lines))


if __name__ == "__main__":
    main()
