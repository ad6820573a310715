#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# witness_inputs.py       Inputs of an equivalence witness as hex frames
# ------------------------------------------------------------------------------
# Usage: witness_inputs.py WITNESS.vcd OUT.hex NAME:WIDTH,...
# One line a frame of the golden design, the named inputs concatenated with
# the first name in the top bits. An input that the witness leaves unknown
# is written as 0.

import re
import sys

vcd_path, out_path, spec = sys.argv[1:4]
ports = [(item.split(':')[0], int(item.split(':')[1])) for item in spec.split(',')]
wanted = {name for name, _ in ports}

# Identifier to (port, bit), golden scope only
bits_of = {}
scope = None
with open(vcd_path) as vcd:
    for line in vcd:
        if line.startswith('$scope'):
            scope = line.split()[2]
        elif line.startswith('$var') and scope == 'golden':
            fields = line.split()
            match = re.match(r'(.*)\[(\d+)\]$', fields[4])
            name, bit = (match.group(1), int(match.group(2))) if match else (fields[4], 0)
            if name in wanted:
                bits_of.setdefault(fields[3], []).append((name, bit))
        elif line.startswith('$enddefinitions'):
            break

    values = {name: {} for name in wanted}
    frames = []

    def frame_word():
        word = 0
        for name, width in ports:
            value = 0
            for bit, level in values[name].items():
                if level == '1' and bit < width:
                    value |= 1 << bit
            word = (word << width) | value
        return word

    started = False
    for line in vcd:
        line = line.strip()
        if not line:
            continue
        if line[0] == '#':
            if started:
                frames.append(frame_word())
            started = True
        elif line[0] in '01xz':
            for name, bit in bits_of.get(line[1:], []):
                values[name][bit] = line[0]
    frames.append(frame_word())

missing = [name for name in wanted if not values[name]]
if missing:
    sys.exit('witness_inputs: no values for ' + ', '.join(missing))

digits = (sum(width for _, width in ports) + 3) // 4
with open(out_path, 'w') as out:
    for word in frames:
        out.write('%0*x\n' % (digits, word))
print('witness_inputs: %d frames, %d bits a frame' % (len(frames), sum(w for _, w in ports)))
