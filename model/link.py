import argparse
import sys

from model import qoc
from model.casefiles import CaseError, read_row_file


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.link",
                                     description="Print the link frames of one half's row file, one frame a line.")
    parser.add_argument("rows")
    args = parser.parse_args(argv)
    try:
        queries = read_row_file(args.rows)
    except (CaseError, OSError) as error:
        print(f"link: {error}", file=sys.stderr)
        return 2
    for words in qoc.half_link_frames(queries):
        print(" ".join(f"{word:08x}" for word in words))
    return 0


if __name__ == "__main__":
    sys.exit(main())
