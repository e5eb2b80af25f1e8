import argparse
import re
import sys


class DeriveError(Exception):
    pass


def find_once(lines, text):
    matches = [number for number, line in enumerate(lines) if line.rstrip("\n") == text]
    if len(matches) != 1:
        raise DeriveError(f"{len(matches)} lines match {text.strip()!r}, expected exactly 1")
    return matches[0]


def connections(body):
    ports = {}
    for match in re.finditer(r"\.(\w+)\s*\(", body):
        depth = 1
        index = match.end()
        while depth:
            depth += {"(": 1, ")": -1}.get(body[index], 0)
            index += 1
        ports[match.group(1)] = body[match.end():index - 1].strip()
    return ports


def model_gates_as_enables(text):
    # An integrated clock gate latches its enable while the clock is low, so a flop behind it
    # takes its D on exactly those rising edges where enable, reset or test enable was high.
    gated = {}

    def replace(match):
        ports = connections(match.group(1))
        if set(ports) != {"clk", "enable", "test_enable", "reset", "gated_clk"}:
            raise DeriveError(f"clock gate with ports {sorted(ports)}")
        gated[ports["gated_clk"]] = ports["clk"]
        return (f"assign {ports['gated_clk']} = ({ports['enable']}) | ({ports['reset']})"
                f" | ({ports['test_enable']});")

    text = re.sub(r"\bprach_clock_gate\s+\w+\s*\((.*?)\);", replace, text, flags=re.S)
    for net, clock in gated.items():
        event = f"@(posedge {net})"
        if event not in text:
            raise DeriveError(f"no flop is clocked by {net}")
        text = text.replace(event, f"@(posedge {clock}) if ({net})")
    if re.search(r"@\(posedge (?!clk\))", text):
        raise DeriveError("a flop is left on a clock other than clk")
    return text


def rename_module(text, old, new):
    pattern = rf"^module {re.escape(old)}\b"
    if len(re.findall(pattern, text, flags=re.M)) != 1:
        raise DeriveError(f"module {old} not found exactly once")
    return re.sub(pattern, f"module {new}", text, flags=re.M)


def declaration(lines, name, direction):
    pattern = re.compile(rf"^\s*(logic\b[^;]*?)\s+{name}\s*(\[[^;]*\])?\s*;")
    found = [match for match in map(pattern.match, lines) if match]
    if len(found) != 1:
        raise DeriveError(f"{len(found)} declarations of {name}, expected exactly 1")
    unpacked = f" {found[0].group(2)}" if found[0].group(2) else ""
    return f"  {direction} {found[0].group(1)} {name}{unpacked}"


def enclosing_block(lines, number):
    for start in range(number, -1, -1):
        opening = re.match(r"^(\s*)always_comb begin\s*$", lines[start])
        if opening:
            break
    else:
        raise DeriveError("the line is not inside an always_comb block")
    closing = f"{opening.group(1)}end"
    for end in range(number, len(lines)):
        if lines[end].rstrip("\n") == closing:
            return lines[start:end + 1]
    raise DeriveError("the always_comb block has no end")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--module", required=True, help="module name to write")
    parser.add_argument("--line", required=True, help="whole RTL line to replace")
    parser.add_argument("--replace", help="line written instead, none for an unchanged copy")
    parser.add_argument("--enables", action="store_true", help="model clock gates as enables")
    parser.add_argument("--block-inputs", help="write only the enclosing always_comb block")
    parser.add_argument("--block-outputs")
    options = parser.parse_args()

    with open(options.source) as source:
        lines = source.readlines()
    try:
        number = find_once(lines, options.line)
        if options.replace is not None:
            lines[number] = options.replace + "\n"

        if options.block_inputs:
            ports = [declaration(lines, name, "input") for name in options.block_inputs.split(",")]
            ports += [declaration(lines, name, "output")
                      for name in options.block_outputs.split(",")]
            text = (f"module {options.module} (\n" + ",\n".join(ports) + "\n);\n\n"
                    + "".join(enclosing_block(lines, number)) + "\nendmodule\n")
        else:
            text = "".join(lines)
            original = re.search(r"^module (\w+)", text, flags=re.M).group(1)
            text = rename_module(text, original, options.module)
            if options.enables:
                text = model_gates_as_enables(text)
    except DeriveError as error:
        sys.exit(f"{options.source}: {error}")

    with open(options.output, "w") as output:
        output.write(text)


if __name__ == "__main__":
    main()
