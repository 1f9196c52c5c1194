# ======================================================================
# eco1_frozen.py    frozen-layout exceptions of ECO 1
# ======================================================================
"""Compare the exception list of the ECO's sign-off configuration with the
lists that the ECO stage writes, or write it with --write. Fillers are
left out, since the frozen check does not count them."""

import argparse
import pathlib
import sys

BEGIN = "    # BEGIN ECO LISTS"
END = "    # END ECO LISTS"
LISTS = [
    ("removed_cells.txt", "gates left without a load, removed"),
    ("added_flops.txt", "new flops on clock leaves"),
]


def expected(stage_dir):
    lines = []
    for file_name, title in LISTS:
        path = stage_dir / file_name
        if not path.exists():
            raise SystemExit(f"eco1_frozen: no {path}")
        names = [line.strip() for line in path.read_text().splitlines() if line.strip()]
        lines.append(f"    # {title}: {len(names)}")
        for name in names:
            quoted = name.replace("\\", "\\\\")
            lines.append(f'    "{quoted}",')
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", type=pathlib.Path)
    parser.add_argument("stage_dir", type=pathlib.Path)
    parser.add_argument("--write", action="store_true")
    arguments = parser.parse_args()

    text = arguments.config.read_text().splitlines()
    if BEGIN not in text or END not in text:
        raise SystemExit(f"eco1_frozen: no ECO list markers in {arguments.config}")
    start = text.index(BEGIN) + 1
    end = text.index(END)
    lines = expected(arguments.stage_dir)
    if arguments.write:
        text[start:end] = lines
        arguments.config.write_text("\n".join(text) + "\n")
        print(f"eco1_frozen: wrote {len(lines) - len(LISTS)} names into {arguments.config}")
        return 0
    if text[start:end] != lines:
        print(f"eco1_frozen: FAIL, the exceptions in {arguments.config} differ from the ECO's lists"
              f" ({end - start} lines against {len(lines)})")
        return 1
    print(f"eco1_frozen: PASS, {len(lines) - len(LISTS)} names match the ECO's lists")
    return 0


if __name__ == "__main__":
    sys.exit(main())
