#!/usr/bin/env python3
"""The gate cells of the libraries that the spare plan lacks, one a line."""
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import PatchError, load_library, read_spare_cells  # noqa: E402


def main(arguments=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--plan', required=True)
    parser.add_argument('--liberty', action='append', required=True)
    options = parser.parse_args(arguments)

    try:
        library = load_library(options.liberty)
        spares = read_spare_cells(options.plan, library)
    except (OSError, PatchError) as error:
        print(f'spare_cells: error: {error}', file=sys.stderr)
        return 1

    # Registers keep the flow's own cells, since a new register takes a spare flop whatever its cell. Tie cells
    # stay too, because synthesis needs both constants and the plan's ties serve only the spares' own inputs.
    missing = sorted(name for name, cell in library.items() if cell.kind == 'logic' and name not in spares)
    print('\n'.join(missing))
    return 0


if __name__ == '__main__':
    sys.exit(main())
