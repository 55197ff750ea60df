# =============================================================================
# __main__.py : command line of the reference model
# =============================================================================

import argparse
import os
import sys

from . import selftest, vectors

DEFAULT_CASES = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")

parser = argparse.ArgumentParser(prog="python3 -m model.vcat_model")
commands = parser.add_subparsers(dest="command", required=True)
commands.add_parser("selftest", help="check known values and round trips")
writer = commands.add_parser("vectors", help="write test vectors")
writer.add_argument("--out", default=os.path.normpath(DEFAULT_CASES))
arguments = parser.parse_args()

if arguments.command == "selftest":
    sys.exit(selftest.main())
sys.exit(vectors.main(arguments.out))
