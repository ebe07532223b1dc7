#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import re
import sys

TOKEN = re.compile(r'[ \t\r\f]+|\n|/\*.*?\*/|//[^\n]*|\\\r?\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
          "rise_constraint", "fall_constraint", "retaining_rise", "retaining_fall")
KEYS = ("related_pin", "timing_type", "timing_sense", "when", "sdf_cond")


class LibertyError(Exception):
    pass


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        token = match.group()
        if token[0] in " \t\r\f" or token.startswith(("/*", "//", "\\")):
            continue
        yield token
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise LibertyError(f"line {line}: cannot read {text[position:position + 20]!r}")


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


def parse(text):
    """Nested groups as (kind, arguments, attributes, children)."""
    words = list(tokens(text))
    root = ("", [], {}, [])
    stack = [root]
    at = 0

    def ahead():
        while at < len(words) and words[at] == "\n":
            skip()
        return words[at] if at < len(words) else None

    def skip():
        nonlocal at
        at += 1

    while ahead() is not None:
        token = words[at]
        skip()
        if token == "}":
            if len(stack) == 1:
                raise LibertyError("unbalanced }")
            stack.pop()
            continue
        if token == ";":
            continue
        if token in ("{", "(", ")", ":", ","):
            raise LibertyError(f"unexpected {token!r}")
        name = token
        following = ahead()
        skip()

        # Simple attribute, which may end at the line break
        if following == ":":
            value = []
            while at < len(words) and words[at] not in (";", "}") and not (words[at] == "\n" and value):
                if words[at] == "{":
                    raise LibertyError(f"attribute {name} is followed by a group")
                if words[at] != "\n":
                    value.append(words[at])
                skip()
            if not value:
                raise LibertyError(f"attribute {name} without a value")
            stack[-1][2][name] = unquote(" ".join(value))
            continue

        # Group or complex attribute
        if following is None:
            break
        if following != "(":
            raise LibertyError(f"{name} is followed by {following!r}")
        arguments = []
        while ahead() not in (")", None):
            if words[at] in ("{", "}", ";", ":", "("):
                raise LibertyError(f"unclosed ( after {name}")
            if words[at] != ",":
                arguments.append(unquote(words[at]))
            skip()
        if ahead() is None:
            raise LibertyError(f"unclosed ( after {name}")
        skip()
        line_break = at < len(words) and words[at] == "\n"
        if ahead() == "{":
            skip()
            group = (name, arguments, {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif ahead() in (";", "}") or line_break:
            stack[-1][2].setdefault(name, arguments)
        else:
            raise LibertyError(f"{name} (...) is followed by {ahead()!r}")
    if len(stack) != 1:
        raise LibertyError("file ends inside a group")
    libraries = [group for group in root[3] if group[0] == "library"]
    if len(libraries) != 1:
        raise LibertyError("no library group")
    return libraries[0]


def read_library(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            library = parse(handle.read())
    except (OSError, EOFError, UnicodeDecodeError, LibertyError) as error:
        raise LibertyError(f"{path}: {error}") from None
    cells = {}
    for cell in library[3]:
        if cell[0] == "cell" and cell[1]:
            cells[cell[1][0]] = cell
    if not cells:
        raise LibertyError(f"{path}: no cells")
    return library[1][0] if library[1] else "", cells


def pins(group):
    for child in group[3]:
        if child[0] in ("pin", "bus", "bundle"):
            yield child
            yield from pins(child)


def arcs(cell):
    """Each timing group of a cell as (pin, key attributes) -> table kinds."""
    found = {}
    for pin in pins(cell):
        for timing in pin[3]:
            if timing[0] != "timing":
                continue
            attributes = timing[2]
            key = (pin[1][0],) + tuple(" ".join(attributes.get(name, "").split()) for name in KEYS)
            kinds = tuple(sorted(child[0] for child in timing[3] if child[0] in TABLES))
            found.setdefault(key, []).append(kinds)
    return found


def describe(key, kinds):
    pin, related, timing_type, sense, when, sdf_cond = key
    text = f"{related} -> {pin} {timing_type or 'combinational'} {sense or '-'}"
    text += f" when={when or '-'} sdf_cond={sdf_cond or '-'}"
    return text + " [" + " ".join(kinds) + "]"


def main():
    parser = argparse.ArgumentParser(description="Timing groups present in one Liberty file and not the other.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("cells", nargs="*", help="cell names or patterns (every common cell if none)")
    args = parser.parse_args()

    try:
        first_name, first = read_library(args.first)
        second_name, second = read_library(args.second)
    except LibertyError as error:
        print(f"error: {error}", file=sys.stderr)
        return 1

    # Cell selection
    missing = []
    if args.cells:
        selected = []
        for pattern in args.cells:
            for library, cells in ((args.first, first), (args.second, second)):
                if not fnmatch.filter(cells, pattern):
                    missing.append(f"{library}: no cell {pattern}")
            selected += [name for name in fnmatch.filter(first, pattern) if name in second and name not in selected]
    else:
        selected = sorted(set(first) & set(second))
        for library, cells, others in ((args.first, first, second), (args.second, second, first)):
            alone = sorted(set(cells) - set(others))
            if alone:
                print(f"only in {library}: {' '.join(alone)}")
    for message in missing:
        print(f"error: {message}", file=sys.stderr)

    # Arc comparison
    print(f"first  {first_name} ({args.first})")
    print(f"second {second_name} ({args.second})")
    differing = 0
    for name in selected:
        first_arcs, second_arcs = arcs(first[name]), arcs(second[name])
        lines = []
        for key in sorted(set(first_arcs) | set(second_arcs)):
            one, other = first_arcs.get(key, []), list(second_arcs.get(key, []))
            for kinds in one:
                if kinds in other:
                    other.remove(kinds)
                else:
                    lines.append(f"  first only   {describe(key, kinds)}")
            for kinds in other:
                lines.append(f"  second only  {describe(key, kinds)}")
        status = f"{len(lines)} differ" if lines else "same"
        print(f"{name}: {sum(map(len, first_arcs.values()))} and "
              f"{sum(map(len, second_arcs.values()))} timing groups, {status}")
        for line in lines:
            print(line)
        differing += bool(lines)
    print(f"{len(selected)} cells compared, {differing} with differing timing groups")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
