import argparse
import pathlib
import re
import sys

# The kit ships Verilog for its RVT cells only. LVT and SLVT cells share their
# functions, so each module is written once per threshold under its own suffix.
THRESHOLDS = ("R", "L", "SL")
GROUPS = ("INVBUF", "SIMPLE", "AO", "OA", "SEQ")
MODULE = re.compile(r"^(module\s+\w+_ASAP7_75t_)R\b", re.MULTILINE)


def model_files(directory):
    files = []
    for group in GROUPS:
        found = sorted(directory.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if len(found) != 1:
            sys.exit(f"expected one {group} model in {directory}, found {len(found)}")
        files.append(found[0])
    return files


def main():
    parser = argparse.ArgumentParser(description="Write ASAP7 cell models for every threshold.")
    parser.add_argument("--models", required=True, type=pathlib.Path,
                        help="the kit's folder of RVT Verilog models")
    parser.add_argument("--output", required=True, type=pathlib.Path)
    arguments = parser.parse_args()

    parts = []
    modules = 0
    for path in model_files(arguments.models):
        text = path.read_text()
        for threshold in THRESHOLDS:
            renamed, count = MODULE.subn(rf"\g<1>{threshold}", text)
            parts.append(f"// {path.name}, {threshold}\n{renamed}\n")
            modules += count

    # UDPs sit behind include guards, so the copies define each only once
    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("".join(parts))
    print(f"{modules} cell models written to {arguments.output}")


if __name__ == "__main__":
    main()
