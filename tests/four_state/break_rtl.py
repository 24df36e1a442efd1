#!/usr/bin/env python3
"""Copy the RTL with one reset taken away, for the four-state check's own failing runs."""

import argparse
import glob
import os
import re
import shutil
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--rtl', default='rtl')
    parser.add_argument('--out', required=True)
    parser.add_argument('--damage', choices=('reset', 'gate', 'pending'), required=True,
                        help='reset: the packer\'s last flag loses its core reset, so out_last has none; '
                             'gate: the first clock gate\'s enable is no longer forced on in reset; '
                             'pending: the register block\'s drop_pending loses its clear in core reset')
    args = parser.parse_args()

    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    sources = sorted(glob.glob(os.path.join(args.rtl, '*.v')))
    texts = {}
    for path in sources:
        with open(path) as handle:
            texts[os.path.basename(path)] = handle.read()

    changed = None
    if args.damage == 'reset':
        text = texts.get('output_packer.v', '')
        match = re.search(r'if \(core_reset\) begin(.*?)\n(\s*last_pending <= 1\'b0;\n)', text, re.S)
        if match:
            texts['output_packer.v'] = text[:match.start(2)] + text[match.end(2):]
            changed = 'output_packer.v: last_pending keeps no core reset'
    elif args.damage == 'pending':
        text = texts.get('register_block.v', '')
        match = re.search(r'\n(\s*if \(core_reset_seen\)\n\s*drop_pending <= 1\'b0;\n\s*else\n)', text)
        if match:
            texts['register_block.v'] = text[:match.start(1)] + text[match.end(1):]
            changed = 'register_block.v: drop_pending keeps no clear in core reset'
    else:
        for name in sorted(texts):
            match = re.search(r'(\.enable\([^;]*?)\s*\|\s*core_reset\s*\)', texts[name], re.S)
            if match:
                texts[name] = texts[name][:match.start()] + match.group(1) + ')' + texts[name][match.end():]
                line = texts[name].count('\n', 0, match.start()) + 1
                changed = f'{name} line {line}: a clock gate enable without core_reset'
                break

    if changed is None:
        print(f'no place for the {args.damage} damage in {args.rtl}')
        return 1
    for name, text in texts.items():
        with open(os.path.join(args.out, name), 'w') as handle:
            handle.write(text)
    print(f'damaged copy: {changed}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
