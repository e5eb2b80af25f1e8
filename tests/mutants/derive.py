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


def declaration_line(lines, name):
    pattern = re.compile(rf"^\s*(?:(?:input|output)\s+)?(logic\b[^;,]*?)\s+{name}\s*(\[[^;,]*\])?"
                         r"\s*[;,]?\s*(//.*)?$")
    found = [(number, match) for number, match in enumerate(map(pattern.match, lines)) if match]
    if len(found) != 1:
        raise DeriveError(f"{len(found)} declarations of {name}, expected exactly 1")
    return found[0]


def declaration(lines, name, direction):
    match = declaration_line(lines, name)[1]
    unpacked = f" {match.group(2)}" if match.group(2) else ""
    direction = f"{direction} " if direction else ""
    return f"  {direction}{match.group(1)} {name}{unpacked}"


def enclosing_block(lines, number):
    # An assign is a block of its own, and any other line must lie in an always block.
    if re.match(r"^\s*assign\b.*;\s*$", lines[number]):
        return number, number
    for start in range(number, -1, -1):
        opening = re.match(r"^(\s*)always_(comb|ff @\(posedge \w+\)) begin\s*$", lines[start])
        if opening:
            break
    else:
        raise DeriveError("the line is not inside an always block")
    closing = f"{opening.group(1)}end"
    for end in range(start + 1, len(lines)):
        if lines[end].rstrip("\n") == closing:
            if end < number:
                raise DeriveError("the line is not inside an always block")
            return start, end
    raise DeriveError("the always block has no end")


def localparams(lines):
    # Module-level constants, each copied up to the semicolon that ends it.
    copied = []
    inside = False
    for line in lines:
        inside = inside or line.startswith("  localparam ")
        if inside:
            copied.append(line)
            inside = ";" not in line.split("//")[0]
    return copied


def invert_else(lines, block, number, signal, mask):
    # Inverts bits of the value that the if statement on the line gives the signal when its
    # condition is false, as a mutant of the multiplexer's A input does. The signal keeps its
    # value through that branch unless a branch assigns it.
    start, end = block
    opening = re.match(r"^(\s*)if \((.*)\) begin\s*$", lines[number])
    if not opening or number != start + 1:
        raise DeriveError("the line is not an if statement that opens its always block")
    indent = opening.group(1)
    if lines[end - 1].rstrip("\n") != f"{indent}end":
        raise DeriveError("the if statement is not the whole always block")
    for line in lines[number + 1:end - 1]:
        if line.startswith(indent) and not line[len(indent)].isspace():
            if not re.match(r"^\s*end else (if \(.*\) )?begin\s*$", line):
                raise DeriveError("the if statement is not the whole always block")
    value = f"{signal}_else"
    kind = declaration_line(lines, signal)[1].group(1)
    assignment = re.compile(rf"^(\s*){signal} <= ")
    body = [assignment.sub(rf"\g<1>{value} = ", line) for line in lines[number:end]]
    if body == lines[number:end]:
        raise DeriveError(f"the if statement does not assign {signal}")
    return ([lines[start], f"{indent}{kind} {value};\n", f"{indent}{value} = {signal};\n"]
            + body
            + [f"{indent}{signal} <= ({opening.group(2)}) ? {value} : {value} ^ {mask};\n",
               lines[end]])


def check_confined(lines, copied, signal, allowed):
    # Every other line that names the signal may only hold it inside one of the allowed texts.
    skipped = set(copied) | {declaration_line(lines, signal)[0]}
    for number, line in enumerate(lines):
        if number in skipped:
            continue
        code = line.split("//")[0]
        for text in allowed:
            code = code.replace(text, "")
        if re.search(rf"\b{signal}\b", code):
            raise DeriveError(f"{signal} is read on line {number + 1}, outside the copied blocks")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("--module", required=True, help="module name to write")
    parser.add_argument("--line", required=True, help="whole RTL line to replace")
    parser.add_argument("--replace", help="line written instead, none for an unchanged copy")
    parser.add_argument("--enables", action="store_true", help="model clock gates as enables")
    parser.add_argument("--block-inputs", help="write only the always block that holds the line")
    parser.add_argument("--block-outputs")
    parser.add_argument("--block-locals", help="nets declared inside the written module")
    parser.add_argument("--within", help="a line of the block, when the line is not unique")
    parser.add_argument("--also", action="append", default=[], help="a line of another block")
    parser.add_argument("--localparams", action="store_true", help="copy the module's constants")
    parser.add_argument("--invert-else", help="SIGNAL:MASK, bits inverted when the if is false")
    parser.add_argument("--confined", help="signal named nowhere else but in --allow texts")
    parser.add_argument("--allow", action="append", default=[])
    options = parser.parse_args()

    with open(options.source) as source:
        lines = source.readlines()
    try:
        if options.within:
            block = enclosing_block(lines, find_once(lines, options.within))
            number = block[0] + find_once(lines[block[0]:block[1] + 1], options.line)
        else:
            number = find_once(lines, options.line)
            block = enclosing_block(lines, number) if options.block_inputs else None

        if options.block_inputs:
            blocks = sorted({block} | {enclosing_block(lines, find_once(lines, line))
                                       for line in options.also})
            copied = [index for first, last in blocks for index in range(first, last + 1)]
            if options.confined:
                check_confined(lines, copied, options.confined, options.allow)
            if options.replace is not None:
                lines[number] = options.replace + "\n"

            ports = [declaration(lines, name, "input") for name in options.block_inputs.split(",")]
            ports += [declaration(lines, name, "output")
                      for name in options.block_outputs.split(",")]
            header = f"module {options.module} ("
            body = []
            if options.localparams:
                imports = [line for line in lines if re.match(r"^\s*import \w+::\*;\s*$", line)]
                header = f"module {options.module}\n" + "".join(imports) + "("
                body += localparams(lines) + ["\n"]
            if options.block_locals:
                body += [declaration(lines, name, None) + ";\n"
                         for name in options.block_locals.split(",")] + ["\n"]
            for first, last in blocks:
                if (first, last) == block and options.invert_else:
                    signal, mask = options.invert_else.split(":")
                    body += invert_else(lines, block, number, signal, mask)
                else:
                    body += lines[first:last + 1]
                body.append("\n")
            text = f"{header}\n" + ",\n".join(ports) + "\n);\n\n" + "".join(body) + "endmodule\n"
        else:
            if options.replace is not None:
                lines[number] = options.replace + "\n"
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
