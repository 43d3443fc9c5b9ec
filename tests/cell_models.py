import re
import sys

FLAVOURS = ("R", "L", "SL")


def untimed(text):
    # the timing checks are what drive each delayed_ copy of an input, so the copies become plain assigns
    modules = []
    for module in re.split(r"(?m)^(?=module )", text):
        timing = " ".join(re.findall(r"(?s)\bspecify\b.*?\bendspecify\b", module))
        delayed = sorted(set(re.findall(r"\bdelayed_(\w+)", timing)))
        assigns = "".join(f"\tassign delayed_{name} = {name};\n" for name in delayed)
        module = re.sub(r"(?s)// Additional timing wires.*?\bendspecify\b", assigns, module)
        module = re.sub(r"(?s)\bspecify\b.*?\bendspecify\b", assigns, module)

        # with zero delays a flop behind a clock gate sees its edge some delta cycles late and can take the new
        # value of the flop ahead of it, so flop outputs change 100 ps after the edge
        if re.search(r"\baltos_dff", module):
            module = re.sub(r"\bbuf \(", "buf #0.1 (", module)
        modules.append(module)
    return "".join(modules)


def main():
    output, sources = sys.argv[1], sys.argv[2:]
    text = untimed("".join(open(source).read() for source in sources))
    with open(output, "w") as models:
        for flavour in FLAVOURS:
            models.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
