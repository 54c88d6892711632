#!/usr/bin/env python3
"""Copy of an RTL source set with its modules renamed"""

import argparse
import re
import sys
from pathlib import Path

# Kit cell and SRAM models keep their names, since one model serves both copies
KIT_NAMES = re.compile(r"^(sg13g2_|RM_IHPSG13_)")

TOKEN = re.compile(
    r'(?P<comment>//[^\n]*|/\*.*?\*/)'
    r'|(?P<string>"(?:\\.|[^"\\])*")'
    r'|(?P<escaped>\\\S+)'
    r'|(?P<directive>`[A-Za-z_]\w*)'
    r'|(?P<word>[A-Za-z_][\w$]*)'
    r'|(?P<space>\s+)'
    r'|(?P<other>.)',
    re.S,
)

KEYWORDS = {"module", "macromodule", "endmodule"}


def tokens(text):
    return [(match.lastgroup, match.group(), match.start()) for match in TOKEN.finditer(text)]


def significant(items, index, step):
    """Index of the next token that is neither space nor comment."""
    index += step
    while 0 <= index < len(items) and items[index][0] in ("space", "comment"):
        index += step
    return index


def declared_modules(texts):
    """File that declares each module."""
    names = {}
    for path, items in texts.items():
        for index, (kind, value, _) in enumerate(items):
            if kind == "word" and value in ("module", "macromodule"):
                following = significant(items, index, 1)
                if following < len(items) and items[following][0] == "word":
                    names[items[following][1]] = path
    return names


def line_of(text, offset):
    return text.count("\n", 0, offset) + 1


def rename(path, text, items, names, prefix):
    """Text with every use of a design module's name prefixed, or an error for an unclear use."""
    pieces = []
    count = 0
    for index, (kind, value, offset) in enumerate(items):
        if kind == "word" and value in names:
            before = significant(items, index, -1)
            after = significant(items, index, 1)
            previous = items[before][1] if before >= 0 else ""
            following = items[after] if after < len(items) else ("other", "", 0)

            # Accept a declaration, an end label or an instantiation, and refuse the rest
            declared = previous in KEYWORDS or (previous == ":" and items[significant(items, before, -1)][1] == "endmodule")
            instance = following[0] in ("word", "escaped") or following[1] == "#"
            if previous in (".", "`", "::") or not (declared or instance):
                raise SystemExit(f"prefix_modules: FAIL, {path}:{line_of(text, offset)} uses {value} other than as a module")
            value = prefix + value
            count += 1
        pieces.append(value)
    return "".join(pieces), count


def top_ports(items, top):
    """Direction, packed range and name of each port of the top, in order."""
    for index, (kind, value, _) in enumerate(items):
        if kind == "word" and value == "module" and items[significant(items, index, 1)][1] == top:
            break
    else:
        return None

    # Collect the words of the port list, up to the closing parenthesis
    text = []
    depth = 0
    started = False
    index = significant(items, index, 1)
    while index < len(items):
        kind, value, _ = items[index]
        if value == "#" and not started:
            index = significant(items, index, 1)
            level = 0
            while index < len(items):
                level += items[index][1] == "("
                level -= items[index][1] == ")"
                if level == 0:
                    break
                index += 1
        elif value == "(":
            depth += 1
            started = True
            if depth > 1:
                text.append(value)
        elif value == ")":
            depth -= 1
            if depth == 0 and started:
                break
            text.append(value)
        elif kind != "comment" and started:
            text.append(value)
        index += 1

    ports = []
    direction = packed = None
    for declaration in "".join(text).split(","):
        words = declaration.split()
        if words and words[0] in ("input", "output", "inout"):
            direction = words[0]
            packed = "".join(re.findall(r"\[[^\]]*\]", declaration))
        name = re.sub(r"\[[^\]]*\]", " ", declaration).split()[-1]
        ports.append(f"{direction} {packed or '-'} {name}")
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--prefix", help="prefix of every design module, such as ref_")
    parser.add_argument("--out", type=Path, help="folder for the renamed files")
    parser.add_argument("--top", default="xeng", help="top module, whose port list is written")
    parser.add_argument("--label", default=None, help="source folder named on each file's first line")
    parser.add_argument("--ports", action="store_true", help="only print the port list of the top")
    parser.add_argument("files", nargs="+", type=Path)
    options = parser.parse_args()
    if not options.ports and not (options.prefix and options.out):
        parser.error("--prefix and --out are needed unless --ports is given")

    texts = {}
    sources = {}
    for path in options.files:
        if not path.is_file():
            raise SystemExit(f"prefix_modules: FAIL, no file {path}")
        sources[path] = path.read_text()
        texts[path] = tokens(sources[path])

    declared = declared_modules(texts)
    if options.top not in declared:
        raise SystemExit(f"prefix_modules: FAIL, no module {options.top} in the sources")
    ports = top_ports(texts[declared[options.top]], options.top)
    if not ports:
        raise SystemExit(f"prefix_modules: FAIL, no ports read from {options.top}")
    if options.ports:
        print("\n".join(ports))
        return 0
    names = {name for name in declared if not KIT_NAMES.match(name)}

    # Write each file with its generated-file line first
    options.out.mkdir(parents=True, exist_ok=True)
    for stale in options.out.glob("*.sv"):
        stale.unlink()
    label = options.label or str(Path(options.files[0]).parent)
    total = 0
    for path, items in texts.items():
        text, count = rename(path, sources[path], items, names, options.prefix)
        total += count
        header = f"// Generated by scripts/prefix_modules.py from {label}/{path.name} with prefix {options.prefix}\n"
        (options.out / path.name).write_text(header + text)

    (options.out / "ports.txt").write_text("\n".join(ports) + "\n")

    print(f"prefix_modules: {len(names)} modules renamed {options.prefix}NAME in {len(texts)} files "
          f"({total} names), {len(ports)} ports of {options.top} in {options.out / 'ports.txt'}")


if __name__ == "__main__":
    sys.exit(main())
